#!/usr/bin/env python3
"""Signal pin places of a routed level, from its DEF, for a later floorplan."""
import argparse
import re
import sys


def pin_places(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"pin places: no PINS section in {path}")
    places = []
    for entry in section.group(1).split(";"):
        if "+ USE POWER" in entry or "+ USE GROUND" in entry or not entry.strip():
            continue
        name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        point = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not (name and shape and point):
            sys.exit(f"pin places: unread pin entry in {path}: {entry.strip()[:80]}")
        if point.group(3) != "N":
            sys.exit(f"pin places: pin {name.group(1)} is turned ({point.group(3)})")
        layer = shape.group(1)
        x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
        x, y = (int(value) for value in point.groups()[:2])
        places.append((name.group(1), layer, (x + (x0 + x1) / 2) / units, (y + (y0 + y1) / 2) / units,
                       (x1 - x0) / units, (y1 - y0) / units))
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    places = pin_places(args.def_file)
    if not places:
        sys.exit(f"pin places: no signal pins in {args.def_file}")
    with open(args.out, "w") as out:
        out.write(f"# Signal pins of {args.def_file}, written by scripts/pin_places.py:\n")
        out.write("# name, layer, centre x and y, width and height, in um\n")
        for place in places:
            out.write("%s %s %.3f %.3f %.3f %.3f\n" % place)
    print(f"pin places: {len(places)} signal pins written to {args.out}")


if __name__ == "__main__":
    main()
