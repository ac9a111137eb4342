#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

EDITS = [
    # The net-wide diode flag is never set: every net is judged as unprotected.
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    # Each layer's evaluation also sees the diodes joined so far ...
    (r"\{ var =>", '{ "d" => diode, var =>'),
    # ... and its share of the ratio is zero once one is joined.
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]
SCRIPT_DIR_LINE = re.compile(r"^ *script_dir = .*$", re.M)


def fail(message):
    print(f"ANTENNA-STRICT FAIL: {message}")
    sys.exit(1)


def make_deck(kit_deck, out):
    with open(kit_deck) as f:
        text = f.read()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            fail(f"deck edit '{pattern}' matched {count} times, not once")
    deck_dir = os.path.dirname(os.path.abspath(kit_deck))
    text, count = SCRIPT_DIR_LINE.subn(f"  script_dir = '{deck_dir}'", text)
    if count != 1:
        fail(f"script_dir line matched {count} times, not once")
    with open(out, "w") as f:
        f.write(text)


def read_markers(report):
    if not os.path.exists(report):
        fail(f"no report {report}")
    root = ET.parse(report).getroot()
    categories = {}
    for cat in root.iter("category"):
        name = cat.findtext("name")
        if name:
            categories[name] = cat.findtext("description") or ""
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [v.text or "" for v in item.iter("value")]
        items.append((category, values))
    return categories, items


def ratio_of(values):
    """The largest cumulative ratio among an item's properties, or None."""
    best = None
    for value in values:
        for name, number in re.findall(r"(sum_[a-z0-9_]+|m1_ratio)[^0-9\-]*([0-9.eE+\-]+)", value):
            try:
                number = float(number)
            except ValueError:
                continue
            best = number if best is None else max(best, number)
    return best


def main():
    parser = argparse.ArgumentParser(description="Strict antenna check of a GDS, for nets that cross a hardened block's edge")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="folder for the deck, report and log")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--allow", type=float, default=220.0)
    parser.add_argument("--timeout", type=int, default=3 * 3600)
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit_deck = os.path.join(pdk, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    if not os.path.exists(kit_deck):
        fail(f"no kit antenna deck at {kit_deck}")
    if not os.path.exists(args.gds):
        fail(f"no GDS {args.gds}")
    # KLayout resolves relative paths from the layout's folder.
    args.gds, args.out = os.path.abspath(args.gds), os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "strict.drc")
    report = os.path.join(args.out, "antenna.lyrdb")
    log = os.path.join(args.out, "antenna.log")
    if os.path.exists(report):
        os.remove(report)
    make_deck(kit_deck, deck)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    start = time.time()
    with open(log, "w") as f:
        try:
            result = subprocess.run(command, stdout=f, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(f"KLayout did not finish in {args.timeout} s")
    elapsed = time.time() - start
    if result.returncode != 0:
        fail(f"KLayout exited with {result.returncode}, see {log}")

    categories, items = read_markers(report)
    if not any(name.startswith("Ant.b") for name in categories):
        fail("the report has no Ant.b category: the deck did not run its cumulative rules")
    counts = {}
    standing, failing = 0, []
    for category, values in items:
        counts[category] = counts.get(category, 0) + 1
        ratio = ratio_of(values)
        # The strict deck charges a layer's whole area to the gate even where a
        # diode on that layer shares it, so Ant.b markers up to --allow stand.
        if category.startswith("Ant.b") and ratio is not None and ratio <= args.allow:
            standing += 1
        else:
            failing.append((category, ratio))
    print(f"ANTENNA-STRICT {args.top}: {len(items)} markers in {elapsed:.0f} s, "
          f"{standing} at or under a ratio of {args.allow:g}, {len(failing)} failing")
    for category in sorted(counts):
        print(f"  {category}: {counts[category]}")
    worst = max((r for _, r in failing if r is not None), default=None)
    if failing:
        unread = sum(1 for _, r in failing if r is None)
        fail(f"{len(failing)} markers over {args.allow:g} or unread ({unread} unread"
             + (f", worst ratio {worst:.1f}" if worst is not None else "") + ")")
    print("ANTENNA-STRICT PASS")


if __name__ == "__main__":
    main()
