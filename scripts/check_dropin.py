#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

SUPPLY_USES = ("POWER", "GROUND")
LISTED = 8


class ReadError(Exception):
    pass


def number(text, where):
    try:
        return Decimal(text).normalize()
    except InvalidOperation:
        raise ReadError(f"{where}: '{text}' is no number")


def show(value):
    text = format(value.normalize(), "f")
    return "0" if text == "-0" else text


def show_point(point):
    return "( " + " ".join(show(value) for value in point) + " )"


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ReadError(f"cannot read {path}: {error}")


# DEF
# Coordinates are turned into microns with the file's own units, so that two
# DEFs written at other database units still compare.
def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise ReadError(f"{path}: no UNITS DISTANCE MICRONS statement")
    scale = Decimal(units.group(1))

    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not die:
        raise ReadError(f"{path}: no DIEAREA statement")
    corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))
    if len(corners) < 2:
        raise ReadError(f"{path}: DIEAREA has fewer than two points")
    outline = tuple((Decimal(x) / scale, Decimal(y) / scale) for x, y in corners)

    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.M | re.S)
    if not section:
        raise ReadError(f"{path}: no PINS section")
    entries = [entry for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != int(section.group(1)):
        raise ReadError(f"{path}: PINS {section.group(1)} announced, {len(entries)} entries found")
    pins = {}
    for entry in entries:
        pin = read_def_pin(entry.split(), scale, path)
        if pin["name"] in pins:
            raise ReadError(f"{path}: pin {pin['name']} is listed twice")
        pins[pin["name"]] = pin
    return outline, pins


def read_def_pin(words, scale, path):
    where = f"{path}: PINS entry '{' '.join(words)[:100]}'"
    if len(words) < 2 or words[0] != "-":
        raise ReadError(f"{where} is unparsed")
    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    index = 2

    def take(count):
        nonlocal index
        if index + count > len(words):
            raise ReadError(f"{where} ends early")
        values = words[index:index + count]
        index += count
        return values

    def take_point():
        opening, x, y, closing = take(4)
        if opening != "(" or closing != ")":
            raise ReadError(f"{where} has a malformed point")
        try:
            return Decimal(int(x)) / scale, Decimal(int(y)) / scale
        except ValueError:
            raise ReadError(f"{where} has a point that is not in whole units")

    while index < len(words):
        plus, keyword = take(2)
        if plus != "+":
            raise ReadError(f"{where} is unparsed at '{plus}'")
        if keyword == "NET":
            take(1)
        elif keyword == "SPECIAL":
            pass
        elif keyword == "DIRECTION":
            pin["direction"] = take(1)[0]
        elif keyword == "USE":
            pin["use"] = take(1)[0]
        elif keyword == "PORT":
            port = {"shapes": [], "point": None, "orient": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "PLACED", "FIXED", "COVER"):
            # A pin written without PORT has a single implicit one
            if port is None:
                port = {"shapes": [], "point": None, "orient": None}
                pin["ports"].append(port)
            if keyword == "LAYER":
                layer = take(1)[0]
                while index < len(words) and words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    take(2)
                low, high = take_point(), take_point()
                port["shapes"].append((layer, (min(low[0], high[0]), min(low[1], high[1]),
                                               max(low[0], high[0]), max(low[1], high[1]))))
            else:
                if port["point"] is not None:
                    raise ReadError(f"{where} places one port twice")
                port["point"] = take_point()
                port["orient"] = take(1)[0]
        else:
            raise ReadError(f"{where} is unparsed at '+ {keyword}'")

    if not pin["ports"]:
        raise ReadError(f"{where} has no shape")
    for port in pin["ports"]:
        if not port["shapes"] or port["point"] is None:
            raise ReadError(f"{where} has a port without a layer shape or a place")
    return pin


def def_ports(pin):
    return sorted((tuple(sorted(port["shapes"])), port["point"], port["orient"]) for port in pin["ports"])


def show_def_port(port):
    shapes, point, orient = port
    text = " ".join(f"{layer} {show_point(rect[:2])} {show_point(rect[2:])}" for layer, rect in shapes)
    return f"{text} at {show_point(point)} {orient}"


def compare_def_pins(reference, grade):
    differences = []
    for name in sorted(set(reference) - set(grade)):
        differences.append(f"{name}: missing")
    for name in sorted(set(grade) - set(reference)):
        differences.append(f"{name}: not in the reference")
    for name in sorted(set(reference) & set(grade)):
        old, new = reference[name], grade[name]
        if old["direction"] != new["direction"]:
            differences.append(f"{name}: direction {new['direction']}, reference {old['direction']}")
        if old["use"] != new["use"]:
            differences.append(f"{name}: use {new['use']}, reference {old['use']}")
        old_ports, new_ports = def_ports(old), def_ports(new)
        if old_ports != new_ports:
            differences.append(f"{name}: " + "; ".join(show_def_port(port) for port in new_ports)
                               + ", reference " + "; ".join(show_def_port(port) for port in old_ports))
    return differences


# LEF
# Statements are read word by word. Numbers are kept as decimals, so that
# 1305.5 and 1305.500 are the same coordinate.
def lef_statements(path):
    text = read_text(path)
    words = []
    for line_number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0]
        words += [(word, line_number) for word in line.replace(";", " ; ").split()]
    return words


class LefReader:
    def __init__(self, path):
        self.path = path
        self.words = lef_statements(path)
        self.index = 0

    def where(self):
        line = self.words[min(self.index, len(self.words) - 1)][1] if self.words else 0
        return f"{self.path}:{line}"

    def next(self):
        if self.index >= len(self.words):
            raise ReadError(f"{self.path}: ends early")
        word = self.words[self.index][0]
        self.index += 1
        return word

    def statement(self):
        values = []
        while True:
            word = self.next()
            if word == ";":
                return values
            values.append(word)

    def fail(self, what):
        raise ReadError(f"{self.where()}: {what}")


def read_lef(path):
    reader = LefReader(path)
    macros = {}
    while reader.index < len(reader.words):
        keyword = reader.next()
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement()
        elif keyword == "UNITS":
            while True:
                word = reader.next()
                if word == "END":
                    if reader.next() != "UNITS":
                        reader.fail("UNITS is not closed")
                    break
                reader.index -= 1
                reader.statement()
        elif keyword == "MACRO":
            macro = read_macro(reader, reader.next())
            macros[macro["name"]] = macro
        elif keyword == "END":
            if reader.next() != "LIBRARY":
                reader.fail("unparsed END")
        else:
            reader.fail(f"unparsed statement '{keyword}'")
    if len(macros) != 1:
        raise ReadError(f"{path}: {len(macros)} macros, one expected")
    return next(iter(macros.values()))


def read_macro(reader, name):
    macro = {"name": name, "class": None, "foreign": None, "origin": None, "size": None, "sites": [], "pins": {}}
    while True:
        keyword = reader.next()
        if keyword == "END":
            if reader.next() != name:
                reader.fail(f"MACRO {name} is not closed")
            return macro
        if keyword == "CLASS":
            macro["class"] = " ".join(reader.statement())
        elif keyword == "FOREIGN":
            macro["foreign"] = " ".join(reader.statement())
        elif keyword == "ORIGIN":
            values = reader.statement()
            if len(values) != 2:
                reader.fail("ORIGIN needs two numbers")
            macro["origin"] = tuple(number(value, reader.where()) for value in values)
        elif keyword == "SIZE":
            values = reader.statement()
            if len(values) != 3 or values[1] != "BY":
                reader.fail("SIZE is not 'x BY y'")
            macro["size"] = (number(values[0], reader.where()), number(values[2], reader.where()))
        elif keyword == "SITE":
            macro["sites"].append(" ".join(reader.statement()))
        elif keyword in ("SYMMETRY", "SOURCE", "EEQ", "LEQ", "PROPERTY", "FIXEDMASK"):
            reader.statement()
        elif keyword == "PIN":
            pin = read_pin(reader, reader.next())
            if pin["name"] in macro["pins"]:
                reader.fail(f"pin {pin['name']} is listed twice")
            macro["pins"][pin["name"]] = pin
        elif keyword == "OBS":
            skip_block(reader)
        else:
            reader.fail(f"unparsed statement '{keyword}' in MACRO {name}")


def read_pin(reader, name):
    pin = {"name": name, "direction": None, "use": None, "shape": None, "ports": [], "antenna": []}
    while True:
        keyword = reader.next()
        if keyword == "END":
            if reader.next() != name:
                reader.fail(f"PIN {name} is not closed")
            if not pin["ports"] or not all(shapes for _, shapes in pin["ports"]):
                reader.fail(f"PIN {name} has a PORT without shapes, or none")
            return pin
        if keyword == "DIRECTION":
            pin["direction"] = " ".join(reader.statement())
        elif keyword == "USE":
            pin["use"] = " ".join(reader.statement())
        elif keyword == "SHAPE":
            pin["shape"] = " ".join(reader.statement())
        elif keyword.startswith("ANTENNA"):
            values = reader.statement()
            pin["antenna"].append((keyword, tuple(normal_word(value) for value in values)))
        elif keyword in ("MUSTJOIN", "NETEXPR", "PROPERTY", "TAPERRULE", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            reader.statement()
        elif keyword == "PORT":
            pin["ports"].append(read_port(reader))
        else:
            reader.fail(f"unparsed statement '{keyword}' in PIN {name}")


def normal_word(word):
    try:
        return show(Decimal(word))
    except InvalidOperation:
        return word


def read_port(reader):
    shapes = []
    layer = None
    port_class = None
    while True:
        keyword = reader.next()
        if keyword == "END":
            return port_class, tuple(sorted(shapes))
        values = reader.statement()
        if keyword == "CLASS":
            port_class = " ".join(values)
        elif keyword == "LAYER":
            if not values:
                reader.fail("LAYER without a name")
            layer = " ".join(values)
        elif keyword in ("RECT", "POLYGON", "PATH", "VIA"):
            if layer is None and keyword != "VIA":
                reader.fail(f"{keyword} before any LAYER")
            if values[:1] == ["ITERATE"]:
                reader.fail(f"{keyword} ITERATE is not read")
            mask = ""
            if values[:1] == ["MASK"]:
                mask, values = values[1], values[2:]
            if keyword == "VIA":
                coordinates = tuple(number(value, reader.where()) for value in values[:2])
                shapes.append(("VIA", values[2] if len(values) > 2 else "", mask, coordinates))
                continue
            coordinates = tuple(number(value, reader.where()) for value in values)
            if keyword == "RECT":
                if len(coordinates) != 4:
                    reader.fail("RECT needs four numbers")
                x0, y0, x1, y1 = coordinates
                coordinates = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            shapes.append((layer, keyword, mask, coordinates))
        else:
            reader.fail(f"unparsed statement '{keyword}' in PORT")


def skip_block(reader):
    while True:
        word = reader.next()
        if word == "END":
            return
        reader.index -= 1
        reader.statement()


def show_shape(shape):
    layer, kind, mask, coordinates = shape
    mask = f" MASK {mask}" if mask else ""
    return f"{layer} {kind}{mask} " + " ".join(show(value) for value in coordinates)


def show_lef_ports(ports):
    return " | ".join(", ".join(show_shape(shape) for shape in shapes) for _, shapes in ports)


def port_order(port):
    return port[0] or "", port[1]


def compare_lef_pins(reference, grade):
    differences = []
    for name in sorted(set(reference) - set(grade)):
        differences.append(f"{name}: missing")
    for name in sorted(set(grade) - set(reference)):
        differences.append(f"{name}: not in the reference")
    for name in sorted(set(reference) & set(grade)):
        old, new = reference[name], grade[name]
        for field in ("direction", "use", "shape"):
            if old[field] != new[field]:
                differences.append(f"{name}: {field} {new[field]}, reference {old[field]}")
        old_ports, new_ports = sorted(old["ports"], key=port_order), sorted(new["ports"], key=port_order)
        if old_ports != new_ports:
            differences.append(f"{name}: {show_lef_ports(new_ports)}, reference {show_lef_ports(old_ports)}")
    return differences


# ITEMS
def split_supply(pins):
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in SUPPLY_USES}
    supply = {name: pin for name, pin in pins.items() if pin["use"] in SUPPLY_USES}
    return signal, supply


class Report:
    def __init__(self):
        self.failures = []

    def item(self, item, differences, passed):
        if differences:
            listed = "; ".join(differences[:LISTED])
            more = f"; and {len(differences) - LISTED} more" if len(differences) > LISTED else ""
            print(f"DROPIN {item}: FAIL, {listed}{more}")
            self.failures += [f"{item}: {difference}" for difference in differences]
        else:
            print(f"DROPIN {item}: pass, {passed}")

    def unread(self, item, error):
        print(f"DROPIN {item}: FAIL, {error}")
        self.failures.append(f"{item}: {error}")


def pin_item(report, item, reference, grade, compare, what, fields):
    if not reference or not grade:
        empty = "the reference" if not reference else "the grade"
        report.item(item, [f"{empty} has no {what}"], "")
        return
    report.item(item, compare(reference, grade), f"{len(reference)} {what} equal in {fields}")


def check_top(report, reference_path, grade_path):
    try:
        reference_outline, reference_pins = read_def(reference_path)
        grade_outline, grade_pins = read_def(grade_path)
    except ReadError as error:
        report.unread("top", error)
        return

    outline_differences = []
    if reference_outline != grade_outline:
        outline_differences.append("DIEAREA " + " ".join(show_point(point) for point in grade_outline)
                                   + ", reference " + " ".join(show_point(point) for point in reference_outline))
    report.item("top outline", outline_differences,
                "DIEAREA " + " ".join(show_point(point) for point in reference_outline) + " um")

    reference_signal, reference_supply = split_supply(reference_pins)
    grade_signal, grade_supply = split_supply(grade_pins)
    fields = "direction, layer, shape, place and orientation"
    pin_item(report, "top signal pins", reference_signal, grade_signal, compare_def_pins, "signal pins", fields)
    pin_item(report, "top supply pins", reference_supply, grade_supply, compare_def_pins, "supply pins", fields)


def check_lane(report, reference_path, grade_path):
    try:
        reference = read_lef(reference_path)
        grade = read_lef(grade_path)
    except ReadError as error:
        report.unread("lane", error)
        return

    # A macro without ORIGIN sits at 0 0
    zero = (Decimal(0), Decimal(0))
    macro_differences = []
    for field, label in (("name", "MACRO"), ("class", "CLASS"), ("foreign", "FOREIGN"), ("sites", "SITE")):
        if reference[field] != grade[field]:
            macro_differences.append(f"{label} {grade[field]}, reference {reference[field]}")
    if reference["size"] is None:
        macro_differences.append("the reference has no SIZE")
    elif reference["size"] != grade["size"]:
        size = "none" if grade["size"] is None else " BY ".join(show(value) for value in grade["size"])
        macro_differences.append(f"SIZE {size}, reference " + " BY ".join(show(value) for value in reference["size"]))
    if (reference["origin"] or zero) != (grade["origin"] or zero):
        macro_differences.append(f"ORIGIN {show_point(grade['origin'] or zero)}, "
                                 f"reference {show_point(reference['origin'] or zero)}")
    if not macro_differences:
        sites = ", ".join(reference["sites"]) or "none in either"
        size = " BY ".join(show(value) for value in reference["size"])
        passed = (f"MACRO {reference['name']}, CLASS {reference['class']}, SIZE {size}, "
                  f"ORIGIN {show_point(reference['origin'] or zero)}, SITE {sites}")
    else:
        passed = ""
    report.item("lane macro", macro_differences, passed)

    reference_signal, reference_supply = split_supply(reference["pins"])
    grade_signal, grade_supply = split_supply(grade["pins"])
    fields = "direction, use and port shapes"
    pin_item(report, "lane signal pins", reference_signal, grade_signal, compare_lef_pins, "signal pins", fields)
    pin_item(report, "lane supply pins", reference_supply, grade_supply, compare_lef_pins, "supply pins", fields)

    # Antenna figures and OBS follow the implementation and are only counted
    shared = set(reference["pins"]) & set(grade["pins"])
    differing = sum(1 for name in shared
                    if sorted(reference["pins"][name]["antenna"]) != sorted(grade["pins"][name]["antenna"]))
    print(f"DROPIN lane antenna: not compared, {differing} of {len(shared)} pins have other antenna figures")


def main():
    parser = argparse.ArgumentParser(description="Drop-in check of a top DEF and a lane abstract against a release")
    parser.add_argument("--top-ref", required=True, help="the release's top DEF")
    parser.add_argument("--top", required=True, help="the top DEF to check")
    parser.add_argument("--lef-ref", required=True, help="the release's lane abstract")
    parser.add_argument("--lef", required=True, help="the lane abstract to check")
    args = parser.parse_args()

    report = Report()
    try:
        check_top(report, args.top_ref, args.top)
        check_lane(report, args.lef_ref, args.lef)
    except Exception as error:
        report.unread("check", f"stopped on {type(error).__name__}: {error}")
    if report.failures:
        for failure in report.failures:
            print(f"DROPIN FAILED: {failure}")
        sys.exit(1)
    print("DROPIN: every item equal")


if __name__ == "__main__":
    main()
