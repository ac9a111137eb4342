#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"CHECK FAILED: gds: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True, help="layer map of the kit's LEF and DEF layers")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of every cell and macro")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# CELL LAYOUTS
libraries = []
drawn = set()
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    drawn.update(cell.name for cell in library.each_cell())

# DEF WITH LEF
# Cells with a FOREIGN layout in the libraries come in as drawn; the others
# would be built from LEF shapes, which the check below refuses.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = args.map
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_layouts = libraries
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
layout = db.Layout()
layout.read(args.def_file, options)

top = layout.cell(args.top)
if top is None:
    fail(f"no cell {args.top} in {args.def_file}")

# CHECKS
# Every placed cell is the kit's own layout.
used = set()
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith("VIA"):
        used.add(name)
missing = sorted(used - drawn)
if missing:
    fail(f"{len(missing)} cells have no layout in the given GDS files: {' '.join(missing[:10])}")

# Every port has its pin shape and label, on the datatypes of the layer map.
with open(args.def_file) as source:
    found = re.search(r"^PINS (\d+) ;", source.read(), re.MULTILINE)
ports = int(found.group(1)) if found else 0
pin_layers = {}
label_layers = {}
with open(args.map) as mapping:
    for line in mapping:
        fields = line.split()
        if len(fields) == 4 and fields[1] == "PIN,LEFPIN":
            pin_layers[(int(fields[2]), int(fields[3]))] = fields[0]
        elif len(fields) == 4 and fields[0] == "NAME" and fields[1].endswith("/PIN"):
            label_layers[(int(fields[2]), int(fields[3]))] = fields[1]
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
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
top.write(args.out, save)
print(f"CHECK gds: pass, {len(used)} kit cells drawn, {ports} ports labelled, written to {args.out}")
