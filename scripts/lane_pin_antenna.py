import argparse
import os
import re
import sys
from collections import defaultdict

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
NAME = r"\S+"

# Statements the abstract may hold, one a line
STATEMENTS = [
    rf"VERSION {NUMBER} ;",
    r'BUSBITCHARS "\S+" ;',
    r'DIVIDERCHAR "\S+" ;',
    r"UNITS",
    rf"DATABASE MICRONS {NUMBER} ;",
    r"END UNITS",
    rf"MACRO {NAME}",
    rf"FOREIGN {NAME}(?: {NUMBER} {NUMBER})? ;",
    r"CLASS \w+(?: \w+)? ;",
    rf"ORIGIN {NUMBER} {NUMBER} ;",
    rf"SIZE {NUMBER} BY {NUMBER} ;",
    r"SYMMETRY [XY R90 ]+;",
    rf"SITE {NAME} ;",
    rf"PIN {NAME}",
    r"DIRECTION (?:INPUT|OUTPUT|INOUT|FEEDTHRU)(?: TRISTATE)? ;",
    r"USE (?:SIGNAL|POWER|GROUND|CLOCK|ANALOG|SCAN|RESET) ;",
    r"SHAPE (?:ABUTMENT|RING|FEEDTHRU) ;",
    rf"ANTENNA(?:PARTIALMETALAREA|PARTIALMETALSIDEAREA|PARTIALCUTAREA|DIFFAREA|GATEAREA"
    rf"|MAXAREACAR|MAXSIDEAREACAR|MAXCUTCAR) {NUMBER}(?: LAYER {NAME})? ;",
    r"ANTENNAMODEL OXIDE[1-4] ;",
    r"PORT",
    r"OBS",
    rf"LAYER {NAME} ;",
    rf"RECT(?: MASK \d+)?(?: {NUMBER}){{4}} ;",
    rf"POLYGON(?: MASK \d+)?(?: {NUMBER})+ ;",
    r"END",
    rf"END {NAME}",
    r"END LIBRARY",
    r'PROPERTY \w+ (?:"[^"]*"|\S+) ;',
]
STATEMENT = re.compile("|".join(f"(?:{pattern})" for pattern in STATEMENTS))


class LefError(Exception):
    pass


# KIT LEFS
# For every macro pin the largest gate and diffusion area it states, as
# OpenROAD's antenna checker takes them.
def read_kit_areas(paths):
    areas = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    areas[(macro, pin)] = {"gate": None, "diff": None}
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                    kind = "gate" if words[0] == "ANTENNAGATEAREA" else "diff"
                    value = float(words[1])
                    entry = areas[(macro, pin)]
                    entry[kind] = value if entry[kind] is None else max(entry[kind], value)
    if not areas:
        raise LefError(f"no macro pins in {' '.join(paths)}")
    return areas


# PIN TABLE
# One line for each cell or SRAM pin on a lane pin's net: lane pin, its
# direction, master and master pin. A pin whose net joins nothing inside has
# a line of two words.
def read_pin_table(path):
    pins = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split()
            if len(words) not in (2, 4):
                raise LefError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            name, direction = words[:2]
            if name in pins and pins[name]["direction"] != direction:
                raise LefError(f"{path}:{number}: pin {name} given two directions")
            pin = pins.setdefault(name, {"direction": direction, "joins": []})
            if len(words) == 4:
                pin["joins"].append((words[2], words[3]))
    if not pins:
        raise LefError(f"{path}: no pins")
    return pins


def pin_areas(pins, kit):
    areas = {}
    for name, pin in pins.items():
        gate = diff = 0.0
        for master, mterm in pin["joins"]:
            entry = kit.get((master, mterm))
            if entry is None:
                raise LefError(f"pin {name}: {master}/{mterm} is in none of the kit LEFs")
            if entry["gate"] is None and entry["diff"] is None:
                raise LefError(f"pin {name}: {master}/{mterm} has neither gate nor diffusion area in its LEF")
            gate += entry["gate"] or 0.0
            diff += entry["diff"] or 0.0
        areas[name] = (gate, diff)
    return areas


# ABSTRACT
# The file as a list of lines and pins. A pin is split at its first PORT into
# the head, which holds the antenna statements, and the rest. Every line must
# be a statement of the list above.
def read_abstract(path):
    with open(path) as lef:
        lines = lef.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    items, macro, pin, ended = [], None, None, False
    for number, line in enumerate(lines, 1):
        text = " ".join(line.split("#", 1)[0].split())
        if text and not STATEMENT.fullmatch(text):
            raise LefError(f"{path}:{number}: unparsed line '{line}'")
        words = text.split()
        if pin is not None:
            closing = words == ["END", pin["name"]]
            pin["rest" if pin["rest"] or words == ["PORT"] or closing else "head"].append(line)
            if closing:
                pin = None
            continue
        if words[:1] == ["MACRO"]:
            if macro is not None:
                raise LefError(f"{path}:{number}: a second macro")
            macro = words[1]
        elif words[:1] == ["PIN"]:
            if macro is None or ended:
                raise LefError(f"{path}:{number}: a pin outside the macro")
            pin = {"name": words[1], "head": [line], "rest": []}
            items.append(pin)
            continue
        elif macro is not None and words == ["END", macro]:
            ended = True
        items.append(line)
    if pin is not None:
        raise LefError(f"{path}: pin {pin['name']} has no END")
    if not ended:
        raise LefError(f"{path}: no complete MACRO")
    return macro, items


def pins_of(items):
    return [item for item in items if isinstance(item, dict)]


def head_word(head, keyword):
    for line in head:
        words = line.split()
        if words[:1] == [keyword]:
            return words[1]
    return None


def is_signal(head):
    return head_word(head, "USE") not in ("POWER", "GROUND")


def statement(line):
    return line.split()[0] if line.split() else ""


# Gate and diffusion go without a layer, since the top's checker takes the
# largest value of each whatever its layer. The writer's partial areas and
# cumulative ratios of the lane's own wiring stay, as the checker adds them to
# the top's wiring on the same layer.
def annotate_head(head, gate, diff):
    kept, partial, model = [], [], []
    indent = "    "
    for line in head[1:]:
        word = statement(line)
        if word in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            continue
        if word == "ANTENNAMODEL":
            if line.split()[1] != "OXIDE1":
                raise LefError(f"pin {head[0].split()[1]}: oxide model {line.split()[1]} is not handled")
            continue
        if word.startswith("ANTENNAPARTIAL"):
            partial.append(line)
        elif word.startswith("ANTENNAMAX"):
            model.append(line)
        else:
            kept.append(line)
    return [head[0]] + kept + partial + [
        f"{indent}ANTENNADIFFAREA {diff:.6f} ;",
        f"{indent}ANTENNAMODEL OXIDE1 ;",
        f"{indent}ANTENNAGATEAREA {gate:.6f} ;",
    ] + model


def write_annotated(abstract, table, kit_lefs, out):
    _, items = read_abstract(abstract)
    areas = pin_areas(read_pin_table(table), read_kit_areas(kit_lefs))
    lines = []
    for item in items:
        if isinstance(item, str):
            lines.append(item)
            continue
        head = item["head"]
        if is_signal(head):
            if item["name"] not in areas:
                raise LefError(f"pin {item['name']} of the abstract is not in {table}")
            head = annotate_head(head, *areas[item["name"]])
        lines.extend(head + item["rest"])
    partial = out + ".part"
    with open(partial, "w") as lef:
        lef.write("\n".join(lines) + "\n")
    check(partial, table, kit_lefs)
    os.replace(partial, out)


# CHECK
# Every signal pin of the macro has exactly one gate area and one diffusion
# area without a layer, equal to the sums from the pin table, and the macro
# and the table have the same pins.
def check(lef_path, table, kit_lefs):
    macro, items = read_abstract(lef_path)
    table_pins = read_pin_table(table)
    areas = pin_areas(table_pins, read_kit_areas(kit_lefs))
    faults = []
    signal_pins = {}
    for pin in pins_of(items):
        if is_signal(pin["head"]):
            signal_pins[pin["name"]] = pin["head"]
    for name in sorted(set(areas) - set(signal_pins)):
        faults.append(f"{name}: in the pin table, not a signal pin of {macro}")
    totals = defaultdict(float)
    counts = defaultdict(int)
    for name, head in signal_pins.items():
        if name not in areas:
            faults.append(f"{name}: not in the pin table")
            continue
        direction = head_word(head, "DIRECTION")
        if direction != table_pins[name]["direction"]:
            faults.append(f"{name}: {direction} in the LEF, {table_pins[name]['direction']} in the table")
        found = defaultdict(list)
        model = None
        for line in head[1:]:
            words = line.split()
            if words[:1] == ["ANTENNAMODEL"]:
                model = words[1]
            elif words[:1] in (["ANTENNAGATEAREA"], ["ANTENNADIFFAREA"]):
                if len(words) != 3:
                    faults.append(f"{name}: {words[0]} with a layer")
                if words[0] == "ANTENNAGATEAREA" and model != "OXIDE1":
                    faults.append(f"{name}: ANTENNAGATEAREA outside ANTENNAMODEL OXIDE1")
                found[words[0]].append(float(words[1]))
        for word, expected in zip(("ANTENNAGATEAREA", "ANTENNADIFFAREA"), areas[name]):
            values = found[word]
            if len(values) != 1:
                faults.append(f"{name}: {len(values)} {word} statements, expected one")
            elif abs(values[0] - expected) > 5e-7:
                faults.append(f"{name}: {word} {values[0]:.6f}, expected {expected:.6f}")
        counts[direction] += 1
        totals["gate"] += areas[name][0]
        totals["diff"] += areas[name][1]
        if areas[name][1] and direction == "INPUT":
            counts["inputs with diffusion"] += 1
    if not signal_pins:
        faults.append(f"{macro}: no signal pins")
    for fault in faults:
        print(f"LANE ANTENNA FAIL {fault}")
    if faults:
        raise LefError(f"{lef_path}: {len(faults)} faults")
    print(f"LANE ANTENNA pass: {len(signal_pins)} signal pins of {macro} ({counts['INPUT']} inputs, "
          f"{counts['OUTPUT']} outputs) carry the gate and diffusion areas of their nets, "
          f"{totals['gate']:.4f} um2 of gate and {totals['diff']:.4f} um2 of diffusion in all, "
          f"{counts['inputs with diffusion']} inputs with diffusion inside")


def main():
    parser = argparse.ArgumentParser(description="Antenna areas of the lane's abstract pins")
    parser.add_argument("action", choices=["annotate", "check"])
    parser.add_argument("--abstract", help="abstract as written by the router (annotate)")
    parser.add_argument("--lef", required=True, help="annotated abstract (annotate writes it, check reads it)")
    parser.add_argument("--pins", required=True, help="pin table of the views stage")
    parser.add_argument("--kit-lef", nargs="+", required=True, help="cell and SRAM LEFs")
    args = parser.parse_args()
    try:
        if args.action == "annotate":
            if not args.abstract:
                raise LefError("annotate needs --abstract")
            write_annotated(args.abstract, args.pins, args.kit_lef, args.lef)
        else:
            check(args.lef, args.pins, args.kit_lef)
    except (LefError, OSError, ValueError, IndexError) as error:
        print(f"LANE ANTENNA FAILED: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
