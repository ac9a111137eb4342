#!/usr/bin/env python3
import argparse
import os
import re
import sys
from decimal import Decimal

TRACK_UNITS = 480  # one Metal2 track, 0.48 um at 1000 units
TRACK_MICRONS = Decimal("0.48")


def stop(message):
    sys.exit(f"dropin cases: {message}")


# TOP
# The pin moves along the die edge that it sits on, so it stays on the edge.
def move_top_pin(text, name):
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^\s*PINS\s+\d+\s*;.*?^\s*END\s+PINS\b", text, re.M | re.S)
    if not die or not section:
        stop("the top DEF has no DIEAREA or no PINS section")
    x0, y0, x1, y1 = (int(value) for value in die.groups())

    entry = re.compile(r"^(\s*-\s+" + re.escape(name) + r"\s+\+.*?)(\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)",
                       re.M | re.S)
    match = entry.search(text, section.start(), section.end())
    if not match or ";" in match.group(1):
        stop(f"no placed signal pin {name} in the top DEF")
    if re.search(r"\+\s+USE\s+(?:POWER|GROUND)", match.group(1)):
        stop(f"{name} is a supply pin")
    x, y = int(match.group(3)), int(match.group(5))
    if min(y - y0, y1 - y) <= min(x - x0, x1 - x):
        x += TRACK_UNITS
    else:
        y += TRACK_UNITS
    moved = match.group(1) + match.group(2) + str(x) + match.group(4) + str(y)
    return text[:match.start()] + moved + text[match.end():], (x, y)


# LANE
# The first RECT of the pin moves along the macro edge nearest to it.
def move_lane_pin(text, name):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    block = re.search(r"^\s*PIN\s+" + re.escape(name) + r"\s*\n.*?^\s*END\s+" + re.escape(name) + r"\s*$",
                      text, re.M | re.S)
    if not size or not block:
        stop(f"the lane LEF has no SIZE or no pin {name}")
    if re.search(r"^\s*USE\s+(?:POWER|GROUND)\s*;", block.group(0), re.M):
        stop(f"{name} is a supply pin")
    width, height = Decimal(size.group(1)), Decimal(size.group(2))

    rect = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;)", re.M)
    match = rect.search(text, block.start(), block.end())
    if not match:
        stop(f"pin {name} has no RECT")
    left, bottom, right, top = (Decimal(value) for value in match.group(2, 3, 4, 5))
    if min(bottom, height - top) <= min(left, width - right):
        left, right = left + TRACK_MICRONS, right + TRACK_MICRONS
    else:
        bottom, top = bottom + TRACK_MICRONS, top + TRACK_MICRONS
    corners = " ".join(format(value.normalize(), "f") for value in (left, bottom, right, top))
    moved = match.group(1) + corners + match.group(6)
    return text[:match.start()] + moved + text[match.end():], corners


def main():
    parser = argparse.ArgumentParser(description="Drop-in cases with one pin moved by one track")
    parser.add_argument("--top", required=True, help="the grade's top DEF")
    parser.add_argument("--lef", required=True, help="the grade's lane abstract")
    parser.add_argument("--top-pin", required=True, help="signal pin of the top to move")
    parser.add_argument("--lane-pin", required=True, help="signal pin of the lane to move")
    parser.add_argument("--out", required=True, help="folder for top_moved.def and lane_moved.lef")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    with open(args.top) as source:
        text = source.read()
    moved, point = move_top_pin(text, args.top_pin)
    with open(os.path.join(args.out, "top_moved.def"), "w") as out:
        out.write(moved)
    print(f"dropin cases: top pin {args.top_pin} placed at ( {point[0]} {point[1]} ) in {args.out}/top_moved.def")

    with open(args.lef) as source:
        text = source.read()
    moved, corners = move_lane_pin(text, args.lane_pin)
    with open(os.path.join(args.out, "lane_moved.lef"), "w") as out:
        out.write(moved)
    print(f"dropin cases: lane pin {args.lane_pin} has RECT {corners} in {args.out}/lane_moved.lef")


if __name__ == "__main__":
    main()
