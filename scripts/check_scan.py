#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

CHAINS = 16
EXCESS = 0.05
UNSCANNED = re.compile(r"^u_tap[./]u_control[./]")
KIT = "ihp-sg13g2/libs.ref"
DEFAULT_LIBERTY = [
    "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib",
]


class CheckError(Exception):
    pass


# LIBERTY

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\[\s\S])*"|[A-Za-z0-9_.!\[\]\-+*&|^\'$]+|[(){}:;,]|\\\n')


# A group is a dict of attributes and a list of (kind, arguments, subgroup).
def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token != "\\\n"]
    position = 0

    def group():
        nonlocal position
        node = {"attributes": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                value = []
                position += 1
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                node["attributes"][name] = " ".join(value).strip('"')
            elif tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append((name, arguments, group()))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                raise CheckError(f"{path}: cannot read the Liberty text near '{name} {tokens[position]}'")
        return node

    root = group()
    cells = {}
    for kind, arguments, library in root["groups"]:
        if kind != "library":
            continue
        for cell_kind, cell_arguments, cell in library["groups"]:
            if cell_kind == "cell":
                cells[cell_arguments[0]] = cell
    if not cells:
        raise CheckError(f"{path}: no cell found")
    return cells


def strip_expression(text):
    return re.sub(r"[\s()]", "", text or "")


class CellType:
    def __init__(self, name, group):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = "logic"
        self.clock = None          # clock or enable pin
        self.clock_inverted = False
        self.data = None           # D of a latch
        self.output = None         # Q of a flip-flop or latch
        self.scan_in = None
        self.scan_enable = None
        self.resets = []           # (pin, active level)
        self.gate_clock = None
        self.gate_output = None
        attributes = group["attributes"]
        state = None
        for kind, arguments, sub in group["groups"]:
            if kind == "pin":
                for pin in arguments:
                    self.directions[pin] = sub["attributes"].get("direction", "").strip('"')
                    if "function" in sub["attributes"]:
                        self.functions[pin] = strip_expression(sub["attributes"]["function"])
                    if sub["attributes"].get("clock_gate_clock_pin") == "true":
                        self.gate_clock = pin
                    if sub["attributes"].get("clock_gate_out_pin") == "true":
                        self.gate_output = pin
            elif kind == "bus":
                self.directions[arguments[0]] = sub["attributes"].get("direction", "").strip('"')
            elif kind in ("ff", "latch"):
                state = (kind, arguments, sub["attributes"])
            elif kind == "test_cell":
                for test_kind, test_arguments, test_pin in sub["groups"]:
                    signal = test_pin["attributes"].get("signal_type", "")
                    if test_kind == "pin" and signal == "test_scan_in":
                        self.scan_in = test_arguments[0]
                    elif test_kind == "pin" and signal == "test_scan_enable":
                        self.scan_enable = test_arguments[0]
        if "clock_gating_integrated_cell" in attributes:
            self.kind = "gate"
            return
        if state:
            kind, names, state_attributes = state
            self.kind = "flop" if kind == "ff" else "latch"
            edge = strip_expression(state_attributes.get("clocked_on" if kind == "ff" else "enable"))
            self.clock_inverted = edge.startswith("!")
            self.clock = edge.lstrip("!")
            if kind == "latch":
                self.data = strip_expression(state_attributes.get("data_in"))
            for pin, function in self.functions.items():
                if function == names[0]:
                    self.output = pin
            for attribute in ("clear", "preset"):
                expression = strip_expression(state_attributes.get(attribute))
                if expression:
                    self.resets.append((expression.lstrip("!"), 0 if expression.startswith("!") else 1))
            return
        inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            function = self.functions.get(outputs[0], "")
            if function == inputs[0]:
                self.kind = "buffer"
            elif function in ("!" + inputs[0], inputs[0] + "'"):
                self.kind = "inverter"
            self.input_pin = inputs[0]
            self.output_pin = outputs[0]


# VERILOG

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[^\s]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # port bits in declaration order, per port name
        self.port_bits = {}
        self.directions = {}
        self.vectors = {}          # name: (msb, lsb)
        self.instances = []        # (type, name, {pin: [bits]})
        self.assigns = []          # (left bits, right bits)


def constant_bits(token):
    width, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(width) if width else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit == "x" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, "0")
    return ["'" + bit for bit in bits]


def parse_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    tokens = VERILOG_TOKEN.findall(text)
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            context = " ".join(tokens[max(0, position - 5):position + 5])
            raise CheckError(f"{path}: expected '{value}' near '{context}'")
        position += 1

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    # One expression as bit names, most significant first
    def bits_of(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                bits.extend(bits_of(module))
            position += 1
            return bits
        if "'" in token:
            position += 1
            return constant_bits(token)
        position += 1
        name = name_of(token)
        if tokens[position] == "[":
            position += 1
            high = int(tokens[position])
            position += 1
            low = high
            if tokens[position] == ":":
                low = int(tokens[position + 1])
                position += 2
            expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if name in module.vectors:
            high, low = module.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        position += 1
        module = Module(name_of(tokens[position]))
        modules[module.name] = module
        position += 1
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            token = tokens[position]
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                position += 1
                if tokens[position] in ("wire", "reg", "logic"):
                    position += 1
                vector = None
                if tokens[position] == "[":
                    vector = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = name_of(tokens[position])
                    position += 1
                    if vector:
                        module.vectors[name] = vector
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                        module.ports.append(name)
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif token == "assign":
                position += 1
                left = bits_of(module)
                expect("=")
                right = bits_of(module)
                expect(";")
                if len(left) != len(right):
                    raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.append((left, right))
            elif re.match(r"[A-Za-z_\\]", token):
                cell = name_of(token)
                position += 1
                if tokens[position] == "#":
                    depth = 0
                    while True:
                        position += 1
                        if tokens[position] == "(":
                            depth += 1
                        elif tokens[position] == ")":
                            depth -= 1
                            if depth == 0:
                                position += 1
                                break
                instance = name_of(tokens[position])
                position += 1
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise CheckError(f"{path}: {module.name}/{instance} connects pins by order, which is not read")
                    position += 1
                    pin = name_of(tokens[position])
                    position += 1
                    expect("(")
                    pins[pin] = [] if tokens[position] == ")" else bits_of(module)
                    expect(")")
                position += 1
                expect(";")
                module.instances.append((cell, instance, pins))
            else:
                context = " ".join(tokens[position:position + 6])
                raise CheckError(f"{path}: cannot read '{context}' in module {module.name}")
        position += 1
        for name in module.ports:
            if name in module.vectors:
                high, low = module.vectors[name]
                step = -1 if high >= low else 1
                module.port_bits[name] = [f"{name}[{index}]" for index in range(high, low + step, step)]
            else:
                module.port_bits[name] = [name]
    if not modules:
        raise CheckError(f"{path}: no module")
    return modules


# FLAT NETLIST

# The top with every module instance opened and nets joined across ports
class Design:
    def __init__(self, modules, cell_types, top):
        self.parent = {}
        self.cells = []            # (path, scope, cell type, {pin: [net]})
        self.references = {}       # net: (scope, module, local bit) for the simulation
        self.lanes = {}            # instance name: {port: [net]}
        self.modules = modules
        self.cell_types = cell_types
        self.top = modules[top]
        self.unknown = set()
        self.open_module(self.top, "", {})

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if second.startswith("'"):
            first, second = second, first
        self.parent[second] = first

    def local(self, scope, bit):
        return bit if bit.startswith("'") else scope + bit

    def open_module(self, module, scope, bindings):
        for name, bits in module.port_bits.items():
            for bit in bits:
                if bit in bindings:
                    self.join(scope + bit, bindings[bit])
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(self.local(scope, a), self.local(scope, b))
        for cell, instance, pins in module.instances:
            path = scope + instance
            if cell in self.modules:
                child = self.modules[cell]
                child_bindings = {}
                ports = {}
                for pin, bits in pins.items():
                    if pin not in child.port_bits:
                        raise CheckError(f"{path} connects {pin}, which {cell} lacks")
                    targets = child.port_bits[pin]
                    if bits and len(bits) != len(targets):
                        raise CheckError(f"{path}.{pin} connects {len(bits)} bits to {len(targets)}")
                    for target, bit in zip(targets, bits):
                        child_bindings[target] = self.local(scope, bit)
                    ports[pin] = [self.local(scope, bit) for bit in bits]
                if not scope:
                    self.lanes[instance] = ports
                self.open_module(child, path + "/", child_bindings)
                continue
            if cell not in self.cell_types:
                self.unknown.add(cell)
                continue
            connections = {}
            for pin, bits in pins.items():
                connections[pin] = [self.local(scope, bit) for bit in bits]
                for bit in bits:
                    if not bit.startswith("'"):
                        self.references.setdefault(scope + bit, (scope, module, bit))
            self.cells.append((path, scope, self.cell_types[cell], connections))

    def finish(self):
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        for index, (path, scope, cell_type, connections) in enumerate(self.cells):
            for pin, bits in connections.items():
                direction = cell_type.directions.get(pin, cell_type.directions.get(re.sub(r"\[\d+\]$", "", pin), ""))
                for bit in bits:
                    net = self.find(bit)
                    if direction == "output":
                        self.drivers[net].append((index, pin))
                    else:
                        self.loads[net].append((index, pin))
        self.inputs = {}
        self.outputs = {}
        for name, bits in self.top.port_bits.items():
            for bit in bits:
                if self.top.directions[name] == "input":
                    self.inputs[self.find(bit)] = bit
                else:
                    self.outputs.setdefault(self.find(bit), []).append(bit)

    def pin_net(self, index, pin):
        bits = self.cells[index][3].get(pin, [])
        return self.find(bits[0]) if bits else None


# WALKS

# Back through buffers, inverters and, for clocks, clock gates
def source_of(design, net, through_gates=False):
    inversions = 0
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        if net.startswith("'"):
            return "constant", net[1], inversions
        if net in design.inputs:
            return "port", design.inputs[net], inversions
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return ("open" if not drivers else "conflict"), net, inversions
        index, pin = drivers[0]
        cell_type = design.cells[index][2]
        if cell_type.kind in ("buffer", "inverter"):
            inversions += cell_type.kind == "inverter"
            net = design.pin_net(index, cell_type.input_pin)
        elif cell_type.kind == "gate" and through_gates:
            net = design.pin_net(index, cell_type.gate_clock)
        elif cell_type.name.startswith("sg13g2_tie"):
            return "constant", "1" if "HI" in pin else "0", inversions
        else:
            return "cell", index, inversions
    return "open", net, inversions


# A rising-edge flip-flop and a latch open while its clock is low share the
# phase '+', so a lockup latch must have its launching flip-flop's domain.
def domain_of(design, index):
    cell_type = design.cells[index][2]
    kind, what, inversions = source_of(design, design.pin_net(index, cell_type.clock), through_gates=True)
    if kind != "port":
        return f"{kind} {what}"
    inverted = (inversions + cell_type.clock_inverted) % 2
    if cell_type.kind == "latch":
        inverted = 1 - inverted
    return what + ("-" if inverted else "+")


def loads_through_buffers(design, net):
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for index, pin in design.loads.get(current, []):
            cell_type = design.cells[index][2]
            if cell_type.kind in ("buffer", "inverter") and pin == cell_type.input_pin:
                stack.append((design.pin_net(index, cell_type.output_pin),
                              inversions + (cell_type.kind == "inverter")))
            else:
                found.append((index, pin, inversions))
        for bit in design.outputs.get(current, []):
            found.append((None, bit, inversions))
    return found


# CHECK

def check(design, report):
    problems = []
    cells = design.cells
    flops = [index for index, cell in enumerate(cells) if cell[2].kind == "flop"]
    latches = [index for index, cell in enumerate(cells) if cell[2].kind == "latch"]
    name = {index: cells[index][0] for index in range(len(cells))}

    for port in ("scan_in", "scan_out"):
        if len(design.top.port_bits.get(port, [])) != CHAINS:
            raise CheckError(f"the top has {len(design.top.port_bits.get(port, []))} {port} bits, not {CHAINS}")
    if not design.lanes:
        raise CheckError("the top has no lane instance, so the lane netlist was not joined")

    # Unswapped flip-flops
    plain = [index for index in flops if not cells[index][2].scan_in]
    unswapped = [name[index] for index in plain if not UNSCANNED.match(name[index])]
    if unswapped:
        problems.append(f"{len(unswapped)} flip-flops are not scan flip-flops, first {unswapped[0]}")
    tap_scan = [name[index] for index in flops if cells[index][2].scan_in and UNSCANNED.match(name[index])]
    if tap_scan:
        problems.append(f"{len(tap_scan)} TAP controller flip-flops are scan flip-flops, first {tap_scan[0]}")

    # Shift enable
    roots = defaultdict(list)
    for index in flops:
        cell_type = cells[index][2]
        if cell_type.scan_enable:
            kind, what, inversions = source_of(design, design.pin_net(index, cell_type.scan_enable))
            roots[(kind, what, inversions % 2)].append(index)
    if len(roots) != 1:
        listed = ", ".join(f"{kind} {name[what] if kind == 'cell' else what} ({len(members)})"
                           for (kind, what, inversions), members in roots.items())
        problems.append(f"the scan flip-flops shift on {len(roots)} enables: {listed}")
    else:
        kind, what, inversions = next(iter(roots))
        inputs = []
        if kind == "cell":
            inputs = [source_of(design, design.pin_net(what, pin))
                      for pin, direction in cells[what][2].directions.items() if direction == "input"]
        if inversions or ("port", "scan_en", 0) not in inputs:
            shown = name[what] if kind == "cell" else what
            problems.append(f"the shift enable comes from {kind} {shown}, not from scan_en through a test_mode gate")

    # Synchronizer first stages
    reset_ports = set()
    for index in flops:
        for pin, level in cells[index][2].resets:
            kind, what, inversions = source_of(design, design.pin_net(index, pin))
            if kind == "port":
                reset_ports.add(what)
    domains = {index: domain_of(design, index) for index in flops + latches}
    first_stages = set()
    for index in flops:
        cell_type = cells[index][2]
        if cell_type.kind != "flop" or not cell_type.output:
            continue
        kind, what, inversions = source_of(design, design.pin_net(index, "D"))
        foreign = ((kind == "cell" and cells[what][2].kind == "flop" and domains[what] != domains[index])
                   or (kind == "port" and what in reset_ports)
                   or (kind == "constant" and any(source_of(design, design.pin_net(index, pin))[0] == "port"
                                                  for pin, level in cell_type.resets)))
        if not foreign:
            continue
        functional = [(load, pin) for load, pin, inversions in
                      loads_through_buffers(design, design.pin_net(index, cell_type.output))
                      if load is None or (pin != cells[load][2].scan_in and cells[load][2].kind != "latch")]
        if functional and all(load is not None and pin == "D" and cells[load][2].kind == "flop"
                              and domains[load] == domains[index] for load, pin in functional):
            first_stages.add(index)

    # Chains
    on_chain = defaultdict(list)
    rows = []
    for chain in range(CHAINS):
        start = design.find(f"scan_in[{chain}]")
        net = start
        elements = []
        inversions = 0
        visited = set()
        end = None
        while end is None:
            if net in visited:
                problems.append(f"chain {chain} loops back to net {net}")
                break
            visited.add(net)
            scan_loads = []
            for load, pin, flips in loads_through_buffers(design, net):
                if load is None:
                    if pin.startswith("scan_out["):
                        scan_loads.append((None, pin, flips))
                elif cells[load][2].kind == "flop" and pin == cells[load][2].scan_in:
                    scan_loads.append((load, pin, flips))
                elif cells[load][2].kind == "latch" and pin == cells[load][2].data:
                    scan_loads.append((load, pin, flips))
            if len(scan_loads) != 1:
                where = f"after {name[elements[-1]]}" if elements else "at its input"
                if scan_loads:
                    listed = ", ".join(pin if load is None else f"{name[load]}/{pin}" for load, pin, flips in scan_loads)
                    problems.append(f"chain {chain} forks {where} into {listed}")
                else:
                    problems.append(f"chain {chain} ends {where} on net {net}, which reaches no scan input or output")
                break
            load, pin, flips = scan_loads[0]
            inversions += flips
            if load is None:
                end = pin
                break
            elements.append(load)
            on_chain[load].append(chain)
            net = design.pin_net(load, cells[load][2].output)
            if net is None:
                problems.append(f"chain {chain} stops at {name[load]}, whose output is open")
                break
        if end is None:
            rows.append((chain, None))
            continue
        if end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} leaves at {end}")
        if inversions % 2:
            problems.append(f"chain {chain} inverts its data")

        # Lockups: the first latch after a flip-flop is on the flip-flop's clock
        chain_flops = [index for index in elements if cells[index][2].kind == "flop"]
        lockups = 0
        last_flop = None
        latch_since = None
        for index in elements:
            if cells[index][2].kind == "latch":
                lockups += 1
                if last_flop is not None and latch_since is None:
                    latch_since = index
                    if domains[index] != domains[last_flop]:
                        problems.append(f"chain {chain}: lockup {name[index]} is clocked by {domains[index]}, "
                                        f"but {name[last_flop]} before it by {domains[last_flop]}")
                continue
            if last_flop is not None:
                scope_change = cells[index][1] != cells[last_flop][1]
                domain_change = domains[index] != domains[last_flop]
                if (scope_change or domain_change) and latch_since is None:
                    what = "clock domain" if domain_change else "lane boundary"
                    problems.append(f"chain {chain}: no lockup latch at the {what} between "
                                    f"{name[last_flop]} and {name[index]}")
            last_flop = index
            latch_since = None
        if last_flop is not None and latch_since is None:
            problems.append(f"chain {chain} ends on {name[last_flop]} with no lockup latch before its output")
        for position, index in enumerate(elements):
            rest = elements[position + 1:]
            if index not in first_stages or (rest and cells[rest[0]][2].kind == "flop"):
                continue
            if all(cells[other][2].kind == "latch" for other in rest):
                problems.append(f"chain {chain} ends on the synchronizer first stage {name[index]}")
            else:
                problems.append(f"chain {chain} feeds the lockup {name[rest[0]]} from the synchronizer "
                                f"first stage {name[index]}")
        lane_part = sum(1 for index in chain_flops if cells[index][1])
        rows.append((chain, {
            "length": len(chain_flops),
            "top": len(chain_flops) - lane_part,
            "lane": lane_part,
            "lockups": lockups,
            "domains": "/".join(dict.fromkeys(domains[index].rstrip("+") for index in chain_flops)),
            "first": name[chain_flops[0]] if chain_flops else "-",
            "last": name[chain_flops[-1]] if chain_flops else "-",
            "flops": chain_flops,
        }))

    twice = [name[index] for index, chains in on_chain.items() if len(chains) > 1]
    if twice:
        problems.append(f"{len(twice)} flip-flops are on more than one chain, first {twice[0]}")
    scan_flops = [index for index in flops if cells[index][2].scan_in]
    missing = [name[index] for index in scan_flops if index not in on_chain]
    if missing:
        problems.append(f"{len(missing)} scan flip-flops are on no chain, first {missing[0]}")

    # Table and balance
    print(f"{'chain':>5} {'length':>6} {'top':>5} {'lane':>5} {'locks':>5}  {'clocks':<18} first -> last", file=report)
    lengths = []
    for chain, row in rows:
        if row is None:
            print(f"{chain:>5} {'broken':>6}", file=report)
            continue
        lengths.append(row["length"])
        print(f"{chain:>5} {row['length']:>6} {row['top']:>5} {row['lane']:>5} {row['lockups']:>5}  "
              f"{row['domains']:<18} {row['first']} -> {row['last']}", file=report)
    summary = {"chains": rows, "first_stages": first_stages, "flops": len(flops), "scan_flops": len(scan_flops),
               "unscanned": len(plain)}
    if len(lengths) == CHAINS:
        mean = sum(lengths) / CHAINS
        longest = max(lengths)
        excess = longest / mean - 1 if mean else 0.0
        print(f"scan flip-flops {len(scan_flops)}, unscanned {len(plain)}, mean {mean:.2f}, "
              f"longest {longest} ({100 * excess:+.2f}%), shortest {min(lengths)}, "
              f"synchronizer first stages {len(first_stages)}", file=report)
        if excess > EXCESS:
            problems.append(f"the longest chain, {longest}, is {100 * excess:.2f}% over the mean of {mean:.2f}")
        if mean == 0:
            problems.append("the chains hold no flip-flop")
    return problems, summary


# SIMULATION FILES

def reference(design, net_key, top_instance):
    scope, module, bit = design.references[net_key]
    match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
    if match and match.group(1) in module.vectors:
        local = f"{escape(match.group(1))}[{match.group(2)}]"
    else:
        local = escape(bit)
    path = top_instance + ("." + scope.rstrip("/").replace("/", ".") if scope else "")
    return f"{path}.{local}"


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def write_lengths(path, summary):
    with open(path, "w") as handle:
        for chain, row in summary["chains"]:
            handle.write(f"{chain} {row['length'] if row else -1}\n")


def write_chains(path, summary, design):
    with open(path, "w") as handle:
        for chain, row in summary["chains"]:
            for position, index in enumerate(row["flops"] if row else []):
                handle.write(f"{chain} {position} {design.cells[index][0]}\n")


# Reset pins of the scan flip-flops, one per net and without the tied ones,
# and test_mode at the lane pins, for the shift testbench to watch
def write_monitors(path, design, netlist):
    asserted = {}
    for index, (cell_path, scope, cell_type, connections) in enumerate(design.cells):
        if cell_type.kind != "flop" or not cell_type.scan_in:
            continue
        for pin, level in cell_type.resets:
            bits = connections.get(pin, [])
            if not bits:
                raise CheckError(f"{cell_path}/{pin} is open")
            kind, what, inversions = source_of(design, design.find(bits[0]))
            if kind == "constant":
                if (int(what == "1") + inversions) % 2 == level:
                    raise CheckError(f"{cell_path}/{pin} is tied active")
                continue
            asserted.setdefault((design.find(bits[0]), level), bits[0])
    test_mode = set()
    for lane, ports in design.lanes.items():
        for bit in ports.get("test_mode", []):
            test_mode.add(bit)
    if not test_mode:
        raise CheckError("no lane instance has a test_mode connection")
    with open(path, "w") as handle:
        handle.write(f"// Generated by scripts/check_scan.py from {netlist}.\n")
        handle.write(f"localparam int RESET_NETS = {len(asserted)};\n")
        handle.write(f"localparam int TEST_MODE_NETS = {len(test_mode)};\n")
        handle.write("wire [RESET_NETS-1:0] reset_asserted = {\n")
        lines = [f"  {reference(design, key, 'dut')} !== 1'b{1 - level}"
                 for (net, level), key in sorted(asserted.items(), key=lambda item: item[1])]
        handle.write(",\n".join(lines) + "\n};\n")
        handle.write("wire [TEST_MODE_NETS-1:0] test_mode_seen = {\n")
        handle.write(",\n".join(f"  {reference(design, bit, 'dut')}" for bit in sorted(test_mode)) + "\n};\n")


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Scan chain check on the stitched netlists of the top and the lane.")
    parser.add_argument("--top", required=True, help="the top's stitched netlist")
    parser.add_argument("--lane", required=True, help="the lane's stitched netlist")
    parser.add_argument("--liberty", action="append", help="Liberty files of the cells (the kit's by default)")
    parser.add_argument("--lengths", help="write each chain's length here")
    parser.add_argument("--chains", help="write each chain's flip-flops here, in shift order")
    parser.add_argument("--monitors", help="write the shift testbench's reset and test_mode references here")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the check fails")
    arguments = parser.parse_args()

    try:
        liberty = arguments.liberty
        if not liberty:
            root = os.environ.get("PDK_ROOT")
            if not root:
                raise CheckError("PDK_ROOT is not set and no --liberty is given")
            liberty = [os.path.join(root, KIT, path) for path in DEFAULT_LIBERTY]
        cell_types = {}
        for path in liberty:
            for cell, group in parse_liberty(path).items():
                cell_types[cell] = CellType(cell, group)
        modules = {}
        for path in (arguments.lane, arguments.top):
            modules.update(parse_verilog(path))
        if "trk_top" not in modules or "trk_lane" not in modules:
            raise CheckError("the netlists must hold the modules trk_top and trk_lane")
        design = Design(modules, cell_types, "trk_top")
        if design.unknown:
            raise CheckError(f"cells of no Liberty file: {', '.join(sorted(design.unknown))}")
        design.finish()
        problems, summary = check(design, sys.stdout)
        if arguments.lengths:
            write_lengths(arguments.lengths, summary)
        if arguments.chains:
            write_chains(arguments.chains, summary, design)
        if arguments.monitors and not problems:
            write_monitors(arguments.monitors, design, arguments.top)
        ran = True
    except (CheckError, OSError, IndexError, ValueError, KeyError) as error:
        problems = [f"the check could not run: {error.__class__.__name__}: {error}"]
        ran = False

    for problem in problems:
        print(f"SCAN FAIL: {problem}")
    failed = bool(problems)
    if arguments.expect_fail:
        # A check that could not run shows nothing about the input.
        seen = failed and ran
        print(f"SCAN expected failure: {'seen' if seen else 'NOT seen'}")
        return 0 if seen else 1
    print("SCAN check: " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
