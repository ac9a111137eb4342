#!/usr/bin/env python3
"""Lists the cells of the observe trees in a synthesized lane netlist as a Tcl
table for the ECO script. Each tree input is named by the macro pin that its
net reaches in the same netlist."""

import argparse
import re
import sys

MACRO_INPUTS = re.compile(r"^A_(ADDR|DIN|MEN|WEN|REN)(\[\d+\])?$")
EXPECTED_PINS = {"RM_IHPSG13_1P_512x64_c2_bm_bist": 76, "RM_IHPSG13_1P_256x48_c2_bm_bist": 59}


def fail(message):
    print(f"OBSERVE CELLS FAILED: {message}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_top(text, separator=","):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def bits(expression, widths):
    """The nets of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        result = []
        for part in split_top(expression[1:-1]):
            result.extend(bits(part, widths))
        return result
    if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", expression):
        fail(f"constant {expression} in a connection")
    name = plain(expression)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def parse(text):
    """Modules as {name: (ports, widths, instances)}; instances as (master, name, {pin: [nets]})."""
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name, _, body = match.groups()
        widths = {}
        for declaration in re.finditer(r"^\s*(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
            if declaration.group(2):
                for net in declaration.group(5).split(","):
                    widths[plain(net)] = (int(declaration.group(3)), int(declaration.group(4)))
        ports = {}
        for declaration in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
            for net in declaration.group(3).split(","):
                ports[plain(net)] = declaration.group(1)
        instances = []
        for cell in re.finditer(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.S | re.M):
            master, instance, connections = cell.groups()
            if master in ("input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            for connection in split_top(connections):
                pin = re.fullmatch(r"\.(\S+?)\s*\((.*)\)", connection, re.S)
                if not pin:
                    fail(f"unparsed connection '{connection}' of {instance}")
                pins[pin.group(1)] = bits(pin.group(2), widths) if pin.group(2).strip() else []
            instances.append((master, plain(instance), pins))
        modules[name] = (ports, widths, instances)
    return modules


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="trk_lane")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = parse(open(arguments.netlist).read())
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {arguments.netlist}")
    _, _, top_instances = modules[arguments.top]

    # Macro pins by the net that reaches them
    macro_pins = {}
    macro_masters = {}
    constant_high = set()
    buffered = {}
    for master, name, pins in top_instances:
        if master.startswith("sg13g2_tiehi"):
            constant_high.update(pins.get("L_HI", []))
        if re.match(r"sg13g2_buf_\d+$", master):
            buffered.setdefault(pins["A"][0], []).append(pins["X"][0])
        if master not in EXPECTED_PINS:
            continue
        wrapper = name.rsplit(".", 1)[0]
        macro_masters[wrapper] = master
        for pin, nets in pins.items():
            if not MACRO_INPUTS.match(pin):
                continue
            for index, net in enumerate(nets):
                bit = f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 else pin
                macro_pins.setdefault((wrapper, net), []).append(bit)

    trees = []
    total_inputs = 0
    for master, name, pins in top_instances:
        if not master.startswith("trk_sram_observe"):
            continue
        wrapper = name.rsplit(".", 1)[0]
        if wrapper not in macro_masters:
            fail(f"{name} has no macro {wrapper}.u_macro beside it")
        ports, widths, cells = modules[master]
        port_nets = {}
        for port, nets in pins.items():
            high, low = widths.get(port, (0, 0))
            if port in widths:
                for index, net in enumerate(nets):
                    port_nets[f"{port}[{high - index}]"] = net
            else:
                port_nets[port] = nets[0]
        references = {}
        for port, net in port_nets.items():
            if port == "clk":
                references[port] = "clock"
            elif net in constant_high:
                references[port] = "high"
            else:
                # Synthesis may buffer a shared net on its way to the macro.
                reached, queue = [], [net]
                while queue:
                    current = queue.pop()
                    reached.extend(macro_pins.get((wrapper, current), []))
                    queue.extend(buffered.get(current, []))
                if len(reached) != 1:
                    fail(f"{name} input {port} on net {net} reaches {len(reached)} functional pins of {wrapper}.u_macro")
                references[port] = "macro:" + reached[0]
        inputs = sorted(ref for ref in references.values() if ref.startswith("macro:"))
        if len(inputs) != EXPECTED_PINS[macro_masters[wrapper]] or len(set(inputs)) != len(inputs):
            fail(f"{name} taps {len(set(inputs))} distinct pins of {wrapper}.u_macro, not {EXPECTED_PINS[macro_masters[wrapper]]}")
        total_inputs += len(inputs)
        rows = []
        for cell_master, cell_name, cell_pins in cells:
            connections = []
            for pin, nets in cell_pins.items():
                if len(nets) != 1:
                    fail(f"{name}.{cell_name} pin {pin} has {len(nets)} nets")
                net = nets[0]
                connections.append(pin)
                connections.append(references.get(net, "net:" + net))
            rows.append(" ".join([cell_master, tcl_word(cell_name), tcl_word(" ".join(connections))]))
        trees.append((name, wrapper, rows))

    if len(trees) != 5 or total_inputs != 363:
        fail(f"{len(trees)} observe trees with {total_inputs} inputs, not 5 with 363")
    with open(arguments.out, "w") as output:
        output.write(f"# Written by scripts/observe_cells.py from {arguments.netlist}\n")
        output.write("set observe_trees {\n")
        for name, wrapper, rows in trees:
            output.write(f"  {{{name} {wrapper} {{\n")
            for row in rows:
                output.write(f"    {{{row}}}\n")
            output.write("  }}\n")
        output.write("}\n")
    count = sum(len(rows) for _, _, rows in trees)
    print(f"OBSERVE CELLS: {len(trees)} trees, {count} cells, {total_inputs} macro pins tapped, written to {arguments.out}")


if __name__ == "__main__":
    main()
