#!/usr/bin/env python3
"""Reads the layout antenna check's report and fails on any marker.

The report must hold every rule of the deck as a category, and the deck's log
must reach its last rule; anything else is a failed check. Each marker is a
gate whose net, up to some layer, reaches the limit. Markers are grouped by
gate, and each gate is named, where DEF files are given, by the instance that
holds it (inside a block instance, by the block's own DEF).
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{rule}_{metal}" for rule in "be" for metal in METALS]
         + [f"Ant.{rule}_{via}" for rule in "df" for via in VIAS])
# The cumulative ratio that each layer's rule judges
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
        "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
LAST_RULE = "Executing rule Ant.i"


class ReportError(Exception):
    pass


# LAYOUT NAMES
# Components of a DEF with their placed boxes, from the masters' sizes.
ORIENT_SWAP = {"N": False, "S": False, "FN": False, "FS": False,
               "E": True, "W": True, "FE": True, "FW": True}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


class Def:
    def __init__(self, path, sizes):
        text = open(path).read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise ReportError(f"{path}: no UNITS")
        scale = float(units.group(1))
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise ReportError(f"{path}: no COMPONENTS")
        self.components = []
        pattern = re.compile(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
        for match in pattern.finditer(section.group(1)):
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                raise ReportError(f"{path}: no size for master {master}")
            width, height = sizes[master]
            if ORIENT_SWAP[orient]:
                width, height = height, width
            x0, y0 = int(x) / scale, int(y) / scale
            self.components.append((name.replace("\\", ""), master, orient, x0, y0, x0 + width, y0 + height))
        if not self.components:
            raise ReportError(f"{path}: no placed components")

    def find(self, x, y):
        return [c for c in self.components if c[3] <= x <= c[5] and c[4] <= y <= c[6]]


def to_block(component, x, y):
    """A point in the parent, in the block's own coordinates (N, FS, FN, S)."""
    _, _, orient, x0, y0, x1, y1 = component
    u, v = x - x0, y - y0
    width, height = x1 - x0, y1 - y0
    if orient == "N":
        return u, v
    if orient == "FS":
        return u, height - v
    if orient == "FN":
        return width - u, v
    if orient == "S":
        return width - u, height - v
    raise ReportError(f"block {component[0]} in orientation {orient}")


def name_point(top, blocks, x, y):
    found = top.find(x, y)
    names = []
    for component in found:
        name, master = component[0], component[1]
        if master in blocks:
            bx, by = to_block(component, x, y)
            inner = [f"{name}/{c[0]} ({c[1]})" for c in blocks[master].find(bx, by)
                     if not c[1].startswith(("sg13g2_fill", "sg13g2_decap"))]
            names += inner or [f"{name} ({master})"]
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            names.append(f"{name} ({master})")
    return ", ".join(names) or "no instance"


# THE REPORT
def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise ReportError(f"{path}: no categories or items")
    names = {category.findtext("name") for category in categories}
    missing = [rule for rule in RULES if rule not in names]
    if missing:
        raise ReportError(f"{path}: rules missing from the report: {' '.join(missing)}")
    unknown = sorted(names - set(RULES))
    if unknown:
        raise ReportError(f"{path}: categories not known to this check: {' '.join(unknown)}")
    markers = []
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        if category not in RULES:
            raise ReportError(f"{path}: marker of unknown category {category!r}")
        values = {}
        polygon = None
        for value in item.find("values"):
            text = value.text or ""
            match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif text.startswith(("polygon: ", "box: ")):
                polygon = [tuple(float(v) for v in point.split(","))
                           for point in re.sub(r"^\w+: \(|\)$", "", text).split(";")]
            else:
                raise ReportError(f"{path}: marker value not read: {text!r}")
        if polygon is None:
            raise ReportError(f"{path}: a {category} marker without a shape")
        markers.append((category, polygon, values))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lyrdb", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="top_def", help="the top cell's DEF, to name the markers")
    parser.add_argument("--block", action="append", default=[], help="MASTER=DEF of a block instance in it")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the masters' sizes")
    args = parser.parse_args()

    try:
        log = open(args.log).read()
    except OSError as error:
        print(f"CHECK FAILED: antenna_gds: cannot read the deck's log: {error}")
        return 1
    if LAST_RULE not in log:
        print(f"CHECK FAILED: antenna_gds: the deck's log does not reach its last rule ({args.log})")
        return 1
    try:
        markers = read_report(args.lyrdb)
        top = blocks = None
        if args.top_def:
            sizes = read_sizes(args.lef)
            top = Def(args.top_def, sizes)
            blocks = {}
            for entry in args.block:
                master, path = entry.split("=", 1)
                blocks[master] = Def(path, sizes)
    except ReportError as error:
        print(f"CHECK FAILED: antenna_gds: {error}")
        return 1

    # One line per gate: its first failing layer, and the largest ratio
    gates = defaultdict(list)
    for category, polygon, values in markers:
        gates[tuple(polygon)].append((category, values))
    print(f"antenna_gds: {args.top}: {len(RULES)} rules read, {len(markers)} markers on {len(gates)} gates")
    order = {rule: index for index, rule in enumerate(RULES)}
    for polygon, found in sorted(gates.items()):
        found.sort(key=lambda entry: order[entry[0]])
        category, values = found[0]
        layer = category.split("_", 1)[1] if "_" in category else None
        ratio = values.get(SUMS.get(layer, ""), float("nan"))
        xs = [point[0] for point in polygon]
        ys = [point[1] for point in polygon]
        x, y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        where = f" in {name_point(top, blocks, x, y)}" if top else ""
        contributions = ", ".join(f"{key} {value:g}" for key, value in sorted(values.items())
                                  if value and key.endswith("_ratio"))
        print(f"  {category} {ratio:.1f} at ({x:.2f}, {y:.2f}){where}; {len(found)} rules; {contributions}")
    if markers:
        print(f"CHECK FAILED: antenna_gds: {args.top}: {len(gates)} gates over the limit")
        return 1
    print(f"CHECK antenna_gds: pass, {args.top}: no gate reaches a limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
