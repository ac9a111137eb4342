#!/usr/bin/env python3
"""Writes the top's wires and vias that lie over the lanes as keep-out boxes in
the lane's own coordinates, one Tcl line a box, for the ECO's routing."""

import argparse
import re
import sys

ORIENTS = ("N", "S", "FN", "FS")


def fail(message):
    print(f"TOP KEEPOUT FAILED: {message}")
    sys.exit(1)


def lef_layers(paths):
    """Routing layer widths and via shapes by layer, from the LEF files."""
    widths = {}
    vias = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.M)
            if re.search(r"TYPE\s+ROUTING", match.group(2)) and width:
                widths[match.group(1)] = float(width.group(1))
        for match in re.finditer(r"^VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1", text, re.S | re.M | re.I):
            shapes = []
            layer = None
            for line in match.group(2).splitlines():
                found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
                if found:
                    layer = found.group(1)
                found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
                if found and layer:
                    shapes.append((layer, *map(float, found.groups())))
            vias[match.group(1)] = shapes
    return widths, vias


def segments(net_text, widths, vias, units):
    """Boxes of one net's routing, in microns, as (layer, x0, y0, x1, y1)."""
    boxes = []
    for line in net_text.splitlines():
        found = re.search(r"(?:ROUTED|NEW)\s+(\S+)(.*)", line)
        if not found:
            continue
        layer, rest = found.groups()
        rest = re.sub(r"RECT\s*\([^)]*\)", "", rest)
        points = []
        last = None
        for x, y, extension in re.findall(r"\(\s*(\S+)\s+(\S+)\s*(\S*)\s*\)", rest):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append((x / units, y / units))
        half = widths.get(layer, 0.0) / 2
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            boxes.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
        via = re.search(r"\)\s+(\S+)\s*;?\s*$", rest)
        if via and via.group(1) in vias and points:
            x, y = points[-1]
            for via_layer, a, b, c, d in vias[via.group(1)]:
                boxes.append((via_layer, x + a, y + b, x + c, y + d))
    return boxes


def block_pins(path, block):
    """The block's pin boxes, by layer, from its abstract."""
    text = open(path).read()
    macro = re.search(r"^MACRO " + block + r"\s*\n(.*?)^END " + block, text, re.S | re.M)
    if not macro:
        fail(f"no MACRO {block} in {path}")
    pins = []
    for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", macro.group(1), re.S | re.M):
        layer = None
        for line in pin.group(2).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found and layer:
                pins.append((layer, *map(float, found.groups())))
    if not pins:
        fail(f"no pin shapes of {block} in {path}")
    return pins


def to_lane(box, origin, orient, width, height):
    layer, x0, y0, x1, y1 = box
    ox, oy = origin
    x0, x1 = x0 - ox, x1 - ox
    y0, y1 = y0 - oy, y1 - oy
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return layer, x0, y0, x1, y1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", default="trk_lane")
    parser.add_argument("--block-lef", required=True)
    parser.add_argument("--pin-margin", type=float, default=0.5)
    parser.add_argument("--size", nargs=2, type=float, required=True)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    widths, vias = lef_layers(arguments.lef)
    pins = block_pins(arguments.block_lef, arguments.block)
    margin = arguments.pin_margin
    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width, height = arguments.size
    lanes = []
    for name, x, y, orient in re.findall(r"^\s*- (\S+) " + arguments.block + r" \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", text, re.M):
        if orient not in ORIENTS:
            fail(f"{name} stands in {orient}")
        lanes.append((name, (int(x) / units, int(y) / units), orient))
    if not lanes:
        fail(f"no instance of {arguments.block} in {arguments.def_file}")

    start = text.find("\nNETS ")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        fail("no NETS section")
    kept = set()
    count = 0
    for net_text in re.split(r"\n\s*- ", text[start:end])[1:]:
        for box in segments(net_text, widths, vias, units):
            if box[0] not in arguments.layers:
                continue
            count += 1
            for name, origin, orient in lanes:
                ox, oy = origin
                if box[3] <= ox or box[1] >= ox + width or box[4] <= oy or box[2] >= oy + height:
                    continue
                layer, x0, y0, x1, y1 = to_lane(box, origin, orient, width, height)
                x0, y0, x1, y1 = max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height)
                # The top's wires that reach a lane pin stay out: the lane's own
                # wire meets the pin from inside.
                at_pin = any(x0 < px1 + margin and px0 - margin < x1 and y0 < py1 + margin and py0 - margin < y1
                             for _, px0, py0, px1, py1 in pins)
                if x1 > x0 and y1 > y0 and not at_pin:
                    kept.add((layer, round(x0, 3), round(y0, 3), round(x1, 3), round(y1, 3)))
    with open(arguments.out, "w") as output:
        output.write(f"# Written by scripts/top_keepout.py from {arguments.def_file}\n")
        output.write("set top_keepout {\n")
        for layer, x0, y0, x1, y1 in sorted(kept):
            output.write(f"  {{{layer} {x0} {y0} {x1} {y1}}}\n")
        output.write("}\n")
    print(f"TOP KEEPOUT: {len(kept)} boxes of the top's routing over {len(lanes)} lanes, of {count} shapes on {' '.join(arguments.layers)}")


if __name__ == "__main__":
    main()
