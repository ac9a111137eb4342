#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

WRAPPERS = ["u_w0", "u_w1", "u_w2", "u_t", "u_p"]
LANE_PINS = 363
FUNCTIONAL_PINS = ("A_ADDR", "A_DIN", "A_MEN", "A_WEN", "A_REN")


# EDGE ORDER
# The functional inputs of each macro in their order along its edge, LSB
# first, and the number of parity groups cut from them.
def edge_order(data_bits, address_bits):
    low = data_bits // 2
    middle = ["A_ADDR[6]", "A_ADDR[7]", "A_MEN", "A_ADDR[1]", "A_ADDR[0]", "A_WEN", "A_REN",
              "A_ADDR[3]", "A_ADDR[2]", "A_ADDR[5]", "A_ADDR[4]"]
    if address_bits == 9:
        middle.append("A_ADDR[8]")
    return ([f"A_DIN[{bit}]" for bit in range(low)] + middle
            + [f"A_DIN[{bit}]" for bit in range(low, data_bits)])


MACROS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": {"data": 64, "address": 9, "groups": 4, "width": 76},
    "RM_IHPSG13_1P_256x48_c2_bm_bist": {"data": 48, "address": 8, "groups": 3, "width": 59},
}


class NetlistError(Exception):
    pass


# NETLIST READER
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:#=]|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}        # net or port name -> (msb, lsb)
        self.instances = {}     # instance name -> (master, {pin: tokens})


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    tokens = tokens_of(text)
    modules = {}
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise NetlistError(f"{path}: expected '{token}' but found '{tokens[position]}' "
                               f"near '{' '.join(tokens[max(0, position - 6):position + 3])}'")
        position += 1

    def skip_to(token):
        nonlocal position
        while tokens[position] != token:
            position += 1
        position += 1

    def balanced(opening, closing):
        nonlocal position
        start = position
        depth = 0
        while True:
            if tokens[position] == opening:
                depth += 1
            elif tokens[position] == closing:
                depth -= 1
                if depth == 0:
                    position += 1
                    return tokens[start + 1:position - 1]
            position += 1

    try:
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            position += 1
            module = Module(plain(tokens[position]))
            modules[module.name] = module
            position += 1
            if tokens[position] == "#":
                position += 1
                balanced("(", ")")
            if tokens[position] == "(":
                balanced("(", ")")
            expect(";")
            while tokens[position] != "endmodule":
                word = tokens[position]
                if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                    position += 1
                    while tokens[position] in ("wire", "reg", "logic", "signed"):
                        position += 1
                    bounds = None
                    if tokens[position] == "[":
                        msb, colon, lsb, closing = tokens[position + 1:position + 5]
                        if colon != ":" or closing != "]":
                            raise NetlistError(f"{path}: unread range in module {module.name}")
                        bounds = (int(msb), int(lsb))
                        position += 5
                    while True:
                        name = plain(tokens[position])
                        if bounds or name not in module.ranges:
                            module.ranges[name] = bounds
                        position += 1
                        if tokens[position] == "=":
                            skip_to(";")
                            break
                        if tokens[position] == ";":
                            position += 1
                            break
                        expect(",")
                elif word == "assign":
                    skip_to(";")
                elif word in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
                    raise NetlistError(f"{path}: module {module.name} holds '{word}', which this reader "
                                       "does not follow in a structural netlist")
                else:
                    master = plain(word)
                    position += 1
                    if tokens[position] == "#":
                        position += 1
                        balanced("(", ")")
                    name = plain(tokens[position])
                    position += 1
                    connections = {}
                    body = balanced("(", ")")
                    index = 0
                    while index < len(body):
                        if body[index] == ",":
                            index += 1
                            continue
                        if body[index] != ".":
                            raise NetlistError(f"{path}: instance {name} is connected by order, not by name")
                        pin = plain(body[index + 1])
                        if body[index + 2] != "(":
                            raise NetlistError(f"{path}: instance {name} pin {pin} has no connection")
                        depth = 0
                        end = index + 2
                        while True:
                            if body[end] == "(":
                                depth += 1
                            elif body[end] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            end += 1
                        connections[pin] = body[index + 3:end]
                        index = end + 1
                    expect(";")
                    module.instances[name] = (master, connections)
            position += 1
    except IndexError:
        raise NetlistError(f"{path}: the netlist ends inside a statement")
    if not modules:
        raise NetlistError(f"{path}: no module found")
    return modules


# Bits of a connection, MSB first, as (name, index) with index None for a
# scalar net, or None for a constant bit.
def expand(module, expression, where):
    bits = []
    position = 0

    def term():
        nonlocal position
        token = expression[position]
        if token == "{":
            position += 1
            while True:
                term()
                if expression[position] == ",":
                    position += 1
                    continue
                if expression[position] == "}":
                    position += 1
                    return
                raise NetlistError(f"{where}: unread concatenation near '{expression[position]}'")
        if "'" in token:
            width = int(token.split("'")[0] or 32)
            bits.extend([None] * width)
            position += 1
            return
        if token[0].isdigit():
            raise NetlistError(f"{where}: unread term '{token}'")
        name = plain(token)
        position += 1
        if position < len(expression) and expression[position] == "[":
            if expression[position + 2] == "]":
                bits.append((name, int(expression[position + 1])))
                position += 3
                return
            msb, lsb = int(expression[position + 1]), int(expression[position + 3])
            position += 5
        else:
            if name not in module.ranges:
                raise NetlistError(f"{where}: net {name} is not declared in {module.name}")
            bounds = module.ranges[name]
            if bounds is None:
                bits.append((name, None))
                return
            msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        bits.extend((name, index) for index in range(msb, lsb + step, step))

    if not expression:
        return []
    term()
    if position != len(expression):
        raise NetlistError(f"{where}: unread text after the connection")
    return bits


def reference(bit):
    name, index = bit
    escaped = name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "
    return escaped if index is None else f"{escaped}[{index}]"


def label(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


# FLIP-FLOPS
# A flat netlist names each flip-flop in full; a hierarchical one keeps the
# flip-flop inside the observe module's instance.
def flip_flop_path(modules, top, wrapper, group):
    flat = f"{wrapper}.u_observe.parity_held[{group}]$_DFF_P_"
    if flat in top.instances:
        return reference((flat, None))

    # Synthesized with the rest and flattened by layout, as in the 133 MHz
    # grade, the name keeps the module's level: u_w0.u_observe/parity_held.
    flattened = f"{wrapper}.u_observe/parity_held[{group}]$_DFF_P_"
    if flattened in top.instances:
        return reference((flattened, None))
    holder = f"{wrapper}.u_observe"
    if holder in top.instances:
        master = top.instances[holder][0]
        inner = f"parity_held[{group}]$_DFF_P_"
        if master in modules and inner in modules[master].instances:
            return reference((holder, None)) + "." + reference((inner, None))
    raise NetlistError(f"flip-flop {flat} is missing from the netlist")


def collect(path, top_name):
    modules = read_netlist(path)
    if top_name not in modules:
        raise NetlistError(f"{path}: no module {top_name}")
    top = modules[top_name]
    entries = []
    flops = []
    for wrapper in WRAPPERS:
        instance = f"{wrapper}.u_macro"
        if instance not in top.instances:
            raise NetlistError(f"{path}: macro {instance} is missing")
        master, connections = top.instances[instance]
        if master not in MACROS:
            raise NetlistError(f"{path}: {instance} is a {master}, not one of the lane's macros")
        shape = MACROS[master]
        pins = {}
        for port, width in (("A_ADDR", shape["address"]), ("A_DIN", shape["data"]),
                            ("A_MEN", 1), ("A_WEN", 1), ("A_REN", 1)):
            if port not in connections:
                raise NetlistError(f"{path}: {instance} pin {port} is not connected")
            bits = expand(top, connections[port], f"{instance}.{port}")
            if len(bits) != width:
                raise NetlistError(f"{path}: {instance} pin {port} has {len(bits)} bits, not {width}")
            for offset, bit in enumerate(bits):
                pin = port if width == 1 else f"{port}[{width - 1 - offset}]"
                pins[pin] = bit
        order = edge_order(shape["data"], shape["address"])
        if len(order) != shape["width"] or sorted(order) != sorted(pins):
            raise NetlistError(f"{master}: the edge order does not cover its {shape['width']} pins")
        size = -(-shape["width"] // shape["groups"])
        first_flop = len(flops)
        for group in range(shape["groups"]):
            flops.append((f"{wrapper}.u_observe.parity_held[{group}]$_DFF_P_",
                          flip_flop_path(modules, top, wrapper, group)))
        for position, pin in enumerate(order):
            bit = pins[pin]
            if bit is None:
                raise NetlistError(f"{path}: {instance} pin {pin} has no net (a constant)")
            entries.append({"wrapper": wrapper, "pin": pin, "position": position, "group": position // size,
                            "flop": first_flop + position // size, "net": bit})
    return entries, flops, repeated(top)


# EXPECTED FLIPS
# A forced net also moves every net that it drives through buffers, inverters
# and delay cells, so an entry expects a change in each group that it reaches
# at an odd number of macro pins.
REPEATER = re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$")


def repeated(top):
    driven = defaultdict(list)
    for name, (master, connections) in top.instances.items():
        if not REPEATER.match(master):
            continue
        output = connections.get("X", connections.get("Y"))
        if "A" not in connections or output is None:
            raise NetlistError(f"repeater {name} ({master}) lacks its input or output")
        source = expand(top, connections["A"], f"{name}.A")
        target = expand(top, output, f"{name} output")
        if len(source) == 1 and len(target) == 1 and None not in source + target:
            driven[source[0]].append(target[0])
    return driven


def reach(entries, driven):
    on_net = defaultdict(list)
    for index, entry in enumerate(entries):
        on_net[entry["net"]].append(index)
    masks = []
    pins = []
    for entry in entries:
        reached = set()
        pending = [entry["net"]]
        while pending:
            net = pending.pop()
            if net not in reached:
                reached.add(net)
                pending.extend(driven.get(net, []))
        mask = 0
        moved = 0
        for net in reached:
            for index in on_net.get(net, []):
                mask ^= 1 << entries[index]["flop"]
                moved |= 1 << index
        masks.append(mask)
        pins.append(moved)
    return masks, pins


def write_table(path, entries, expected, flops):
    with open(path, "w") as handle:
        handle.write("entry wrapper pin position group flip-flop expected-flips net\n")
        for index, entry in enumerate(entries):
            flips = ",".join(str(flop) for flop in range(len(flops)) if expected[index] >> flop & 1)
            handle.write(f"{index} {entry['wrapper']} {entry['pin']} {entry['position']} {entry['group']} "
                         f"{flops[entry['flop']][0]} {flips} {label(entry['net'])}\n")


def write_steps(path, netlist, entries, expected, reached, flops):
    count = len(entries)
    width = len(flops)
    lines = [f"// Written by scripts/observe_force_nets.py from {netlist}", ""]
    lines.append(f"localparam int ENTRIES = {count};")
    lines.append(f"localparam int FLOPS = {width};")
    lines.append("")
    lines.append("string entry_name [ENTRIES] = '{")
    lines.append(",\n".join(f'  "{entry["wrapper"]} {entry["pin"]} net {label(entry["net"])}"'
                            for entry in entries))
    lines.append("};")
    lines.append("int entry_flop [ENTRIES] = '{" + ", ".join(str(entry["flop"]) for entry in entries) + "};")
    lines.append(f"logic [FLOPS-1:0] entry_flips [ENTRIES] = '{{"
                 + ", ".join(f"{width}'h{mask:x}" for mask in expected) + "};")
    lines.append(f"logic [ENTRIES-1:0] entry_reach [ENTRIES] = '{{"
                 + ", ".join(f"{count}'h{mask:x}" for mask in reached) + "};")
    lines.append("string flop_name [FLOPS] = '{" + ", ".join(f'"{name}"' for name, _ in flops) + "};")
    lines.append("")
    lines.append("function automatic logic [FLOPS-1:0] observed();")
    lines.append("  logic [FLOPS-1:0] value;")
    for index, (_, path_name) in enumerate(flops):
        lines.append(f"  value[{index}] = dut.{path_name}.Q;")
    lines.append("  return value;")
    lines.append("endfunction")
    lines.append("")
    lines.append("function automatic logic [ENTRIES-1:0] pin_values();")
    lines.append("  logic [ENTRIES-1:0] value;")
    for index, entry in enumerate(entries):
        lines.append(f"  value[{index}] = dut.{reference(entry['net'])};")
    lines.append("  return value;")
    lines.append("endfunction")
    lines.append("")
    lines.append("task automatic force_entry(input int entry, input bit value);")
    lines.append("  case (entry)")
    for index, entry in enumerate(entries):
        net = "dut." + reference(entry["net"])
        lines.append(f"    {index}: if (value) force {net} = 1'b1; else force {net} = 1'b0;")
    lines.append('    default: $fatal(1, "no entry %0d", entry);')
    lines.append("  endcase")
    lines.append("endtask")
    lines.append("")
    lines.append("task automatic release_entry(input int entry);")
    lines.append("  case (entry)")
    for index, entry in enumerate(entries):
        lines.append(f"    {index}: release dut.{reference(entry['net'])};")
    lines.append('    default: $fatal(1, "no entry %0d", entry);')
    lines.append("  endcase")
    lines.append("endtask")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Macro-pin nets of the observe trees in a lane netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="trk_lane")
    parser.add_argument("--table", required=True, help="table of entries")
    parser.add_argument("--steps", required=True, help="testbench include with the forces")
    arguments = parser.parse_args()

    try:
        entries, flops, driven = collect(arguments.netlist, arguments.top)
    except NetlistError as error:
        print(f"OBSERVE NETS FAIL: {error}")
        return 1

    # COUNTS
    wrong = []
    for wrapper in WRAPPERS:
        count = sum(1 for entry in entries if entry["wrapper"] == wrapper)
        planned = 59 if wrapper == "u_p" else 76
        if count != planned:
            wrong.append(f"{wrapper} has {count} pins, not {planned}")
    if len(entries) != LANE_PINS:
        wrong.append(f"the lane has {len(entries)} pins, not {LANE_PINS}")
    if len(flops) != 19:
        wrong.append(f"the lane has {len(flops)} observe flip-flops, not 19")
    if wrong:
        print("OBSERVE NETS FAIL: " + "; ".join(wrong))
        return 1

    expected, reached = reach(entries, driven)
    write_table(arguments.table, entries, expected, flops)
    write_steps(arguments.steps, arguments.netlist, entries, expected, reached, flops)
    nets = len({entry["net"] for entry in entries})
    shared = sum(1 for mask, entry in zip(expected, entries) if mask != 1 << entry["flop"])
    unseen = [f"{entry['wrapper']} {entry['pin']}" for mask, entry in zip(expected, entries)
              if not mask >> entry["flop"] & 1]
    print(f"observe nets: {len(entries)} macro pins on {nets} nets, {len(flops)} flip-flops, "
          f"{shared} pins whose net also reaches other macro pins")
    if unseen:
        print("OBSERVE NETS FAIL: a net enters its own group twice at " + ", ".join(unseen))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
