#!/usr/bin/env python3
"""Checks that the ECO kept the read path and the SRAM clocks as 1.0 routed
them: every net at a macro's A_DOUT or A_CLK pin, and every net that an SRAM
clock lead repeater drives, has the same connections and the same wiring in
the ECO'd lane's DEF as in the 1.0 lane's."""

import argparse
import re
import sys


def fail(message):
    print(f"HELD NETS FAILED: {message}")
    sys.exit(1)


def read_def(path):
    """Components by name, and each net's connections and routing text."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        fail(f"{path} has no COMPONENTS or NETS section")
    masters = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        masters[match.group(1)] = match.group(2)
    result = {}
    for statement in re.split(r";\s*\n(?=\s*-\s)", nets.group(1)):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        head, _, wiring = statement.partition("+ ROUTED")
        pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        result[name] = (pins, " ".join(wiring.split()))
    if not masters or not result:
        fail(f"{path} lists no components or no nets")
    return masters, result


def held_nets(masters, nets):
    held = []
    for name, (pins, _) in nets.items():
        for inst, pin in pins:
            master = masters.get(inst, "")
            if master.startswith("RM_IHPSG13") and (pin.startswith("A_DOUT") or pin == "A_CLK"):
                held.append(name)
                break
            if inst.startswith("sram_repeater_") and pin == "X":
                held.append(name)
                break
    return sorted(held)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the 1.0 lane's DEF")
    parser.add_argument("--final", required=True, help="the ECO'd lane's DEF")
    args = parser.parse_args()

    start_masters, start_nets = read_def(args.start)
    final_masters, final_nets = read_def(args.final)
    held = held_nets(start_masters, start_nets)
    dout = sum(1 for name in held if any(pin.startswith("A_DOUT") for _, pin in start_nets[name][0]))
    clock = len(held) - dout
    if not dout or not clock:
        fail(f"found {dout} A_DOUT nets and {clock} SRAM clock nets in {args.start}")
    changed = []
    for name in held:
        if name not in final_nets:
            changed.append(f"{name} is gone")
        elif final_nets[name][0] != start_nets[name][0]:
            changed.append(f"{name} has other connections")
        elif not start_nets[name][1]:
            fail(f"{name} has no wiring in {args.start}")
        elif final_nets[name][1] != start_nets[name][1]:
            changed.append(f"{name} is wired otherwise")
    if changed:
        fail(f"{len(changed)} of {len(held)} nets changed: " + "; ".join(changed[:10]))
    print(f"HELD NETS: {dout} A_DOUT nets and {clock} SRAM clock nets have 1.0's connections and wiring")


if __name__ == "__main__":
    main()
