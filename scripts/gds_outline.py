import argparse
import re
import sys

import klayout.db as db


def outline(lef, macro):
    with open(lef) as handle:
        text = handle.read()
    found = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not found:
        raise ValueError(f"no macro {macro} in {lef}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", found.group(1), re.M)
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", found.group(1), re.M)
    if not size:
        raise ValueError(f"no SIZE for {macro} in {lef}")
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        raise ValueError(f"{macro} has an ORIGIN other than 0 0 in {lef}")
    return float(size.group(1)), float(size.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    try:
        width, height = outline(args.lef, args.top)
        layout = db.Layout()
        layout.read(args.gds)
        cell = layout.cell(args.top)
        if cell is None:
            raise ValueError(f"no cell {args.top} in {args.gds}")
        box = cell.dbbox()
    except (OSError, ValueError, RuntimeError) as error:
        print(f"GDS OUTLINE FAILED: {error}")
        return 1
    beyond = max(-box.left, -box.bottom, box.right - width, box.top - height)
    summary = (f"{args.top}: shapes span ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
               f"outline {width:.2f} x {height:.2f} um")
    if beyond > 1e-6:
        print(f"GDS OUTLINE FAILED: {summary}, {beyond:.3f} um beyond it")
        return 1
    print(f"GDS OUTLINE pass: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
