#!/usr/bin/env python3
"""Writes the free area of the lane's edge band on the given layers as
keep-out boxes, one Tcl line a box, so that an ECO routes no new wire where
the lane's abstract shows free tracks to the top."""

import argparse
import sys

import klayout.db as db


def fail(message):
    print(f"EDGE KEEPOUT FAILED: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--size", nargs=2, type=float, required=True)
    parser.add_argument("--band", type=float, default=10.0)
    parser.add_argument("--clearance", type=float, default=0.3)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = arguments.lef
    config.produce_cell_outlines = True
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()
    if top is None:
        fail(f"nothing read from {arguments.def_file}")
    dbu = layout.dbu

    width, height = arguments.size
    outline = db.Region(db.Box(0, 0, int(round(width / dbu)), int(round(height / dbu))))
    inner = outline.sized(-int(round(arguments.band / dbu)))
    band = outline - inner
    clearance = int(round(arguments.clearance / dbu))

    lines = []
    for name in arguments.layers:
        shapes = db.Region()
        found = False
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            # The reader names wires, vias, pins and blockages NAME, NAME.PIN
            # and so on; every purpose counts as occupied.
            if info.name == name or info.name.startswith(name + "."):
                shapes += db.Region(top.begin_shapes_rec(index))
                found = True
        if not found:
            fail(f"no shapes of layer {name} in {arguments.def_file}")
        free = (band - shapes.sized(clearance)).merged()
        for box in free.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
            bbox = box.bbox()
            if bbox.width() < 2 * clearance or bbox.height() < 2 * clearance:
                continue
            lines.append(f"  {{{name} {bbox.left * dbu:.3f} {bbox.bottom * dbu:.3f} {bbox.right * dbu:.3f} {bbox.top * dbu:.3f}}}")
    with open(arguments.out, "w") as output:
        output.write(f"# Written by scripts/lane_edge_keepout.py from {arguments.def_file}\n")
        output.write("set edge_keepout {\n")
        output.write("\n".join(lines) + "\n")
        output.write("}\n")
    print(f"EDGE KEEPOUT: {len(lines)} boxes of free {arguments.band} um edge band on {' '.join(arguments.layers)}")


if __name__ == "__main__":
    main()
