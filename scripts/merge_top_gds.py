#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tempfile

import klayout.db as db


def fail(message):
    print(f"CHECK FAILED: gds: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Stream a routed top DEF to GDS with its hardened blocks' layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True, help="layer map of the kit's LEF and DEF layers")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and blocks")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the kit's cells")
parser.add_argument("--block", nargs="+", required=True, metavar="NAME=GDS", help="hardened blocks and their layouts")
parser.add_argument("--out", required=True)
args = parser.parse_args()

blocks = dict(item.split("=", 1) for item in args.block)

# KIT CELLS
kit = []
drawn = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    kit.append(library)
    drawn.update(cell.name for cell in library.each_cell())

# TOP FROM DEF
# The reader takes relative LEF paths from the DEF's folder and only warns
# when a file is missing, so every path goes in absolute. The blocks come in
# as their abstracts and are replaced below.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.abspath(args.map)
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_layouts = kit
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
top_layout = db.Layout()
top_layout.read(args.def_file, options)
if top_layout.cell(args.top) is None:
    fail(f"no cell {args.top} in {args.def_file}")

# BLOCKS
# Each block's own GDS is the base, so that its cells keep their names. The
# top is read into it after, and a cell that both hold keeps the block's
# copy: the kit cells are the same in both, and the block's abstract gives
# way to its layout.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
with tempfile.TemporaryDirectory() as folder:
    streamed = os.path.join(folder, "top.gds")
    top_layout.write(streamed, save)
    layout = db.Layout()
    for path in blocks.values():
        layout.read(path)
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(streamed, merge)

top = layout.cell(args.top)

# CHECKS
# Every placed cell is drawn, by the kit or by its block's own layout, and
# every block cell keeps the size of its layout's top cell.
used = set()
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("VIA"):
        used.add(name)
missing = sorted(name for name in used - drawn - set(blocks))
if missing:
    fail(f"{len(missing)} cells have no layout in the given GDS files: {' '.join(missing[:10])}")
for name, path in blocks.items():
    reference = db.Layout()
    reference.read(path)
    expected = reference.cell(name)
    merged = layout.cell(name)
    if expected is None or merged is None:
        fail(f"no cell {name} in {path} or in the merged layout")
    if merged.dbbox() != expected.dbbox() or merged.child_cells() != expected.child_cells():
        fail(f"{name} in the merged layout is not the layout of {path}")
    if merged.child_cells() == 0:
        fail(f"{name} in {path} places no cells")

# Every port has its pin shape and label, on the datatypes of the layer map.
with open(args.def_file) as source:
    found = re.search(r"^PINS (\d+) ;", source.read(), re.MULTILINE)
ports = int(found.group(1)) if found else 0
pin_layers = set()
label_layers = set()
with open(args.map) as mapping:
    for line in mapping:
        fields = line.split()
        if len(fields) == 4 and fields[1] == "PIN,LEFPIN":
            pin_layers.add((int(fields[2]), int(fields[3])))
        elif len(fields) == 4 and fields[0] == "NAME" and fields[1].endswith("/PIN"):
            label_layers.add((int(fields[2]), int(fields[3])))
labels = set()
pin_shapes = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = (info.layer, info.datatype)
    for shape in top.shapes(index).each():
        if key in label_layers and shape.is_text():
            labels.add(shape.text_string)
        elif key in pin_layers and not shape.is_text():
            pin_shapes += 1
if len(labels) < ports or pin_shapes < ports:
    fail(f"{ports} ports in the DEF, but {len(labels)} labelled and {pin_shapes} pin shapes in the GDS")

# WRITE
top.write(args.out, save)
print(f"CHECK gds: pass, {len(used - set(blocks))} kit cells and {len(blocks)} blocks drawn, "
      f"{ports} ports labelled, written to {args.out}")
