#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from observe_force_nets import REPEATER, NetlistError, collect, expand, label, read_netlist  # noqa: E402

TREE_CELL = re.compile(r"sg13g2_x(n)?or2_\d+$")
INPUTS = {"A", "B"}


def statement(text, master, instance):
    name = re.escape(instance) + r"\b" if re.fullmatch(r"[A-Za-z_][\w$]*", instance) else re.escape("\\" + instance) + r"\s"
    match = re.search(r"(?<![\w$\\])" + re.escape(master) + r"\s+" + name + r"\s*\(", text)
    if not match:
        raise NetlistError(f"instance {instance} ({master}) not found in the text")
    end = text.index(");", match.end())
    return match.end(), end


# FLAT NETLIST
# The tree cell whose input is on the net, directly or through buffers, and
# whose output reaches the group's flip-flop through the tree alone.
def cut_flat(text, top, net, flop):
    loads = defaultdict(list)
    outputs = {}
    for name, (master, connections) in top.instances.items():
        for pin, expression in connections.items():
            bits = expand(top, expression, f"{name}.{pin}")
            if len(bits) != 1 or bits[0] is None:
                continue
            if (TREE_CELL.match(master) or REPEATER.match(master)) and pin in ("X", "Y"):
                outputs[name] = bits[0]
            else:
                loads[bits[0]].append((name, master, pin))

    def reaches_flop(start):
        seen = set()
        pending = [start]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for name, master, pin in loads[current]:
                if name == flop and pin == "D":
                    return True
                if (TREE_CELL.match(master) or REPEATER.match(master)) and name in outputs:
                    pending.append(outputs[name])
        return False

    pending = [net]
    seen = set()
    while pending:
        current = pending.pop(0)
        if current in seen:
            continue
        seen.add(current)
        for name, master, pin in sorted(loads[current]):
            if TREE_CELL.match(master) and pin in INPUTS and name in outputs and reaches_flop(outputs[name]):
                start, end = statement(text, master, name)
                body = text[start:end]
                connection = re.search(r"\." + pin + r"\s*\([^()]*\)", body)
                if not connection:
                    raise NetlistError(f"pin {pin} of {name} not found in the text")
                body = body[:connection.start()] + f".{pin}(1'b0)" + body[connection.end():]
                return text[:start] + body + text[end:], f"{name} ({master}) pin {pin} tied low"
            if REPEATER.match(master) and pin == "A" and name in outputs:
                pending.append(outputs[name])
    raise NetlistError(f"no tree cell of {flop} is tapped on net {label(net)}")


# HIERARCHICAL NETLIST
# The observe module's pins bus at the wrapper's instance loses the net.
def cut_hierarchical(text, top, net, wrapper):
    holder = f"{wrapper}.u_observe"
    if holder not in top.instances:
        raise NetlistError(f"no instance {holder}")
    master, connections = top.instances[holder]
    bits = expand(top, connections.get("pins", []), f"{holder}.pins")
    if net not in bits:
        raise NetlistError(f"{holder} does not take net {label(net)}")
    index = bits.index(net)
    start, end = statement(text, master, holder)
    body = text[start:end]
    connection = re.search(r"\.pins\s*\(\s*\{(.*?)\}\s*\)", body, re.S)
    if not connection:
        raise NetlistError(f"{holder} has no concatenation on its pins")
    elements = connection.group(1).split(",")
    if len(elements) != len(bits):
        raise NetlistError(f"{holder} pins: {len(elements)} terms for {len(bits)} bits")
    elements[index] = " 1'b0 "
    body = body[:connection.start(1)] + ",".join(elements) + body[connection.end(1):]
    return text[:start] + body + text[end:], f"{holder} pins[{len(bits) - 1 - index}] tied low"


def main():
    parser = argparse.ArgumentParser(description="A lane netlist with one observe tree input cut off its macro pin.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--pin", default="u_p A_ADDR[2]", help="wrapper and macro pin, as 'u_p A_ADDR[2]'")
    parser.add_argument("--record", help="file that takes the cut net's name")
    parser.add_argument("--top", default="trk_lane")
    arguments = parser.parse_args()

    try:
        entries, flops, _ = collect(arguments.netlist, arguments.top)
        wrapper, pin = arguments.pin.split()
        chosen = [entry for entry in entries if entry["wrapper"] == wrapper and entry["pin"] == pin]
        if not chosen:
            raise NetlistError(f"no macro pin {arguments.pin}")
        entry = chosen[0]
        flop = flops[entry["flop"]][0]
        top = read_netlist(arguments.netlist)[arguments.top]
        text = open(arguments.netlist).read()
        # A lane synthesized with the observe logic and flattened by layout,
        # as in the 133 MHz grade, names the flip-flop with the module's level.
        flat = [name for name in (f"{wrapper}.u_observe.parity_held[{entry['group']}]$_DFF_P_",
                                  f"{wrapper}.u_observe/parity_held[{entry['group']}]$_DFF_P_")
                if name in top.instances]
        if flop in top.instances:
            text, change = cut_flat(text, top, entry["net"], flop)
        elif flat:
            text, change = cut_flat(text, top, entry["net"], flat[0])
        else:
            text, change = cut_hierarchical(text, top, entry["net"], wrapper)
    except (NetlistError, ValueError) as error:
        print(f"CUT FAIL: {error}")
        return 1

    with open(arguments.output, "w") as handle:
        handle.write(text)
    if arguments.record:
        with open(arguments.record, "w") as handle:
            handle.write(label(entry["net"]) + "\n")
    print(f"cut: {change}, so {wrapper} {pin} (net {label(entry['net'])}) no longer reaches {flop}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
