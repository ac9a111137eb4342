#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

# METAL1 PIN GRID IN THE KIT SRAMS
# The top's DRC reads the kit SRAMs inside each hardened lane flat, while the
# lane's own run treats them as black boxes. This check shows that every
# metal1_pin_Offgrid marker of the top comes from the kit's own SRAM layouts:
# the count must equal the off-grid pin shapes of one macro of each kind times
# its instances, and every marker must lie inside an SRAM instance.

GRID_NM = 5
METAL1_PIN = (8, 2)

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="the top's merged GDS")
parser.add_argument("--markers", required=True, help="the DRC report (lyrdb)")
parser.add_argument("--lanes", type=int, default=4)
args = parser.parse_args()

sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/gds")
macros = {"RM_IHPSG13_1P_512x64_c2_bm_bist": 4, "RM_IHPSG13_1P_256x48_c2_bm_bist": 1}

# OFF-GRID PINS OF ONE MACRO
expected = 0
for name, per_lane in macros.items():
    layout = db.Layout()
    layout.read(os.path.join(sram, name + ".gds"))
    pins = db.Region(layout.cell(name).begin_shapes_rec(layout.find_layer(*METAL1_PIN)))
    count = pins.grid_check(GRID_NM, GRID_NM).count()
    print(f"{name}: {count} off-grid metal1 pin edges, {per_lane} a lane")
    expected += count * per_lane * args.lanes

# MARKERS OF THE TOP
report = open(args.markers).read()
points = [(float(x), float(y)) for x, y in
          re.findall(r"<category>'?metal1_pin_Offgrid'?</category>.*?edge-pair: \(([\d.-]+),([\d.-]+);", report, re.S)]

# SRAM OUTLINES IN THE TOP
top = db.Layout()
top.read(args.gds)
outlines = []
for instance in top.top_cell().begin_instances_rec():
    if instance.inst_cell().name in macros:
        outlines.append(instance.inst_cell().dbbox().transformed(instance.dtrans() * instance.inst_dtrans()))

outside = [p for p in points if not any(b.contains(db.DPoint(*p)) for b in outlines)]
print(f"markers {len(points)}, expected from the kit layouts {expected}, "
      f"SRAM instances {len(outlines)}, markers outside them {len(outside)}")

if not points or len(points) != expected or outside:
    print("SRAM OFFGRID: FAIL")
    sys.exit(1)
print("SRAM OFFGRID: pass")
