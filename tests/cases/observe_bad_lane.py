#!/usr/bin/env python3
import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(HERE)), "scripts"))
import check_scan  # noqa: E402

MACRO_INPUTS = ("A_DIN", "A_ADDR", "A_MEN", "A_WEN", "A_REN")


def flop_name(wrapper, group):
    return f"{wrapper}.u_observe.parity_held[{group}]$_DFF_P_"


def net_text(module, bit):
    match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
    if match and match.group(1) in module.vectors:
        return f"{check_scan.escape(match.group(1))}[{match.group(2)}]"
    return check_scan.escape(bit)


# Reconnects one pin of one instance in the netlist text
def reconnect(text, instance, pin, net):
    name = re.escape(check_scan.escape(instance)) if not instance.isidentifier() else re.escape(instance) + r"\b"
    match = re.search(r"\s" + name + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"{instance} not found in the netlist text")
    body, count = re.subn(r"\." + re.escape(pin) + r"\s*\((?:\\\S+\s|[^)]*)\)", lambda found: f".{pin}({net})",
                          match.group(1))
    if count != 1:
        sys.exit(f"{instance} connects {pin} {count} times")
    return text[:match.start(1)] + body + text[match.end(1):]


# Macro input pin of every net on the macro's functional inputs
def macro_pins(instances, wrapper):
    macro = instances.get(f"{wrapper}.u_macro")
    if macro is None:
        sys.exit(f"no macro {wrapper}.u_macro in the lane")
    pins = {}
    for pin in MACRO_INPUTS:
        bits = macro[1].get(pin, [])
        for position, bit in enumerate(bits):
            label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
            pins.setdefault(bit, label)
    return pins


# Tree inputs of a flop's D: (instance, pin, net) where the walk back through
# combinational cells meets a macro input net
def tree_inputs(instances, cell_types, drivers, macro, flop):
    found = []
    stack = [instances[flop][1]["D"][0]]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            sys.exit(f"{flop}: net {net} of its parity tree has no driver")
        instance = drivers[net]
        cell, pins = instances[instance]
        cell_type = cell_types.get(cell)
        if cell_type is None or cell_type.kind in ("flop", "latch", "gate") or cell.startswith("RM_"):
            sys.exit(f"{flop}: its parity tree reaches {cell} {instance}")
        for pin, bits in pins.items():
            if cell_type.directions.get(pin) != "input":
                continue
            for bit in bits:
                if bit in macro:
                    found.append((instance, pin, bit))
                else:
                    stack.append(bit)
    return sorted(found, key=lambda item: item[0] + "/" + item[1])


def main():
    parser = argparse.ArgumentParser(
        description="Writes a copy of the observed lane netlist with one parity flip-flop broken, "
                    "for the capture simulation's failure demonstration.")
    parser.add_argument("--lane", required=True, help="the observed lane's netlist")
    parser.add_argument("--out", required=True, help="the broken copy")
    parser.add_argument("--fault", required=True, choices=("wrong-group", "moved-input"))
    parser.add_argument("--wrapper", default="u_w1")
    parser.add_argument("--group", type=int, default=1)
    arguments = parser.parse_args()

    text = open(arguments.lane).read()
    modules = check_scan.parse_verilog(arguments.lane)
    if "trk_lane" not in modules:
        sys.exit(f"{arguments.lane} holds no trk_lane")
    module = modules["trk_lane"]
    instances = {instance: (cell, pins) for cell, instance, pins in module.instances}
    # A lane synthesized with the observe logic, as in the 133 MHz grade,
    # keeps the module's level in the name: u_w1.u_observe/parity_held.
    names = []
    for group in (arguments.group, arguments.group + 1):
        name = flop_name(arguments.wrapper, group)
        if name not in instances:
            name = name.replace(".u_observe.", ".u_observe/")
        if name not in instances:
            sys.exit(f"no flip-flop {flop_name(arguments.wrapper, group)} in {arguments.lane}")
        names.append(name)
    victim, other = names

    # WRONG GROUP
    # The flip-flop takes the next group's tree output on D.
    if arguments.fault == "wrong-group":
        net = instances[other][1]["D"][0]
        text = reconnect(text, victim, "D", net_text(module, net))
        note = f"{victim} D on {net}, the tree output of {other}"

    # MOVED INPUT
    # The first tree input of the group moves to a macro pin of the next group.
    else:
        root = os.environ.get("PDK_ROOT")
        if not root:
            sys.exit("PDK_ROOT is not set")
        cell_types = {}
        for path in check_scan.DEFAULT_LIBERTY:
            for cell, group in check_scan.parse_liberty(os.path.join(root, check_scan.KIT, path)).items():
                cell_types[cell] = check_scan.CellType(cell, group)
        drivers = {}
        for instance, (cell, pins) in instances.items():
            cell_type = cell_types.get(cell)
            for pin, bits in pins.items():
                if cell_type and cell_type.directions.get(pin) == "output":
                    for bit in bits:
                        drivers[bit] = instance
        macro = macro_pins(instances, arguments.wrapper)

        # A tree synthesized with the rest, as in the 133 MHz grade, taps a
        # macro input's net ahead of the buffers and inverter pairs that layout
        # put before the pin.
        frontier = [(net, label, False) for net, label in macro.items()]
        inverted = set()
        while frontier:
            net, label, odd = frontier.pop()
            driver = drivers.get(net)
            if not driver or not re.match(r"sg13g2_(buf|dlygate|inv)_", instances[driver][0]):
                continue
            flip = instances[driver][0].startswith("sg13g2_inv_") != odd
            for bit in instances[driver][1].get("A", []):
                if bit in macro or bit in inverted:
                    continue
                if flip:
                    inverted.add(bit)
                else:
                    macro[bit] = label
                frontier.append((bit, label, flip))
        mine = tree_inputs(instances, cell_types, drivers, macro, victim)
        theirs = tree_inputs(instances, cell_types, drivers, macro, other)
        if not mine or not theirs:
            sys.exit(f"no tree input of {victim} or {other} on a pin of {arguments.wrapper}.u_macro")
        instance, pin, old = mine[0]
        new = theirs[0][2]
        text = reconnect(text, instance, pin, net_text(module, new))
        note = f"{instance}/{pin} of the tree of {victim} moved from {macro[old]} ({old}) to {macro[new]} ({new})"

    with open(arguments.out, "w") as handle:
        handle.write(f"// Generated by tests/cases/observe_bad_lane.py --fault {arguments.fault}: {note}\n")
        handle.write(text)
    print(f"bad lane {arguments.fault}: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
