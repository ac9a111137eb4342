#!/usr/bin/env python3
import os
import re
import sys
from collections import defaultdict

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))
import check_scan  # noqa: E402  (parse_liberty, parse_verilog, Design, CellType)


class ModelError(Exception):
    pass


# LIBERTY EXPRESSIONS

EXPR_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()&*|+^])")


def parse_expression(text):
    """Liberty function text to a tree: ('in', pin), ('c', 0/1), ('!', a), ('&'|'|'|'^', a, b)."""
    text = text.strip().strip('"')
    tokens = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            # A space between two operands is an AND.
            position += 1
            continue
        match = EXPR_TOKEN.match(text, position)
        if not match:
            raise ModelError(f"cannot read the Liberty expression '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            node = expr_or()
            if take() != ")":
                raise ModelError(f"unbalanced parentheses in '{text}'")
        elif token == "!":
            node = ("!", primary_postfix())
            return node
        elif token in ("0", "1"):
            node = ("c", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("in", token)
        else:
            raise ModelError(f"unexpected '{token}' in '{text}'")
        return node

    def primary_postfix():
        node = primary()
        while peek() == "'":
            take()
            node = ("!", node)
        return node

    def expr_xor():
        node = primary_postfix()
        while peek() == "^":
            take()
            node = ("^", node, primary_postfix())
        return node

    def starts_operand(token):
        return token is not None and (token in ("(", "!", "0", "1") or re.match(r"[A-Za-z_]", token))

    def expr_and():
        node = expr_xor()
        while peek() in ("&", "*") or starts_operand(peek()):
            if peek() in ("&", "*"):
                take()
            node = ("&", node, expr_xor())
        return node

    def expr_or():
        node = expr_and()
        while peek() in ("|", "+"):
            take()
            node = ("|", node, expr_and())
        return node

    tree = expr_or()
    if index != len(tokens):
        raise ModelError(f"trailing text in the Liberty expression '{text}'")
    return tree


def expression_pins(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "in":
        if tree[1] not in found:
            found.append(tree[1])
    else:
        for child in tree[1:]:
            if isinstance(child, tuple):
                expression_pins(child, found)
    return found


def evaluate3(tree, values):
    """Kleene evaluation; values maps pin to 0, 1 or None (X)."""
    kind = tree[0]
    if kind == "in":
        return values[tree[1]]
    if kind == "c":
        return tree[1]
    if kind == "!":
        value = evaluate3(tree[1], values)
        return None if value is None else 1 - value
    a = evaluate3(tree[1], values)
    b = evaluate3(tree[2], values)
    if kind == "&":
        if a == 0 or b == 0:
            return 0
        return 1 if a == 1 and b == 1 else None
    if kind == "|":
        if a == 1 or b == 1:
            return 1
        return 0 if a == 0 and b == 0 else None
    if a is None or b is None:
        return None
    return a ^ b


def postfix(tree, order):
    """Postfix program over input positions: ints >= 0 are inputs, then '0' '1' '!' '&' '|' '^'."""
    kind = tree[0]
    if kind == "in":
        return [str(order.index(tree[1]))]
    if kind == "c":
        return ["c1" if tree[1] else "c0"]
    if kind == "!":
        return postfix(tree[1], order) + ["!"]
    return postfix(tree[1], order) + postfix(tree[2], order) + [kind]


# CELL MODELS

class CellModel:
    """What the fault model needs of one Liberty cell."""

    def __init__(self, name, group):
        self.name = name
        self.type = check_scan.CellType(name, group)
        self.directions = {}
        self.clock_pins = set()     # pins that take a clock
        self.outputs = {}           # pin -> expression tree over input pins (combinational)
        self.kind = None            # comb, tie, ff, latch, icg, macro, nologic
        self.state = None
        self.enable_tree = None     # icg: enable sampled while CLK is low
        self.gate_clock = None
        self.gate_output = None
        self.scan_in = self.type.scan_in
        self.scan_enable = self.type.scan_enable
        state_group = None
        table = None
        functions = {}
        for kind, arguments, sub in group["groups"]:
            attributes = sub["attributes"]
            if kind in ("pin", "bus"):
                for pin in arguments[:1] if kind == "bus" else arguments:
                    self.directions[pin] = attributes.get("direction", "").strip('"')
                    if attributes.get("clock", "").strip('"') == "true":
                        self.clock_pins.add(pin)
                    if "function" in attributes:
                        functions[pin] = attributes["function"]
                    if attributes.get("clock_gate_clock_pin") == "true":
                        self.gate_clock = pin
                    if attributes.get("clock_gate_out_pin") == "true":
                        self.gate_output = pin
            elif kind in ("ff", "latch"):
                state_group = (kind, arguments, attributes)
            elif kind == "statetable":
                table = (arguments, attributes.get("table", ""))
        inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        self.inputs = inputs
        self.output_pins = outputs
        if "clock_gating_integrated_cell" in group["attributes"]:
            self.kind = "icg"
            if not (self.gate_clock and self.gate_output and table):
                raise ModelError(f"{name}: clock gate without clock pin, output pin or state table")
            self.enable_tree = self.gate_enable(table)
            self.clock_pins.add(self.gate_clock)
            return
        if state_group:
            kind, names, attributes = state_group
            self.kind = kind
            state = {"names": names}
            for key in ("clocked_on", "next_state", "clear", "preset", "data_in", "enable"):
                if key in attributes:
                    state[key] = parse_expression(attributes[key])
            self.state = state
            clock = state.get("clocked_on") if kind == "ff" else state.get("enable")
            if clock is None:
                raise ModelError(f"{name}: {kind} group without a clock")
            clock_pins = expression_pins(clock)
            if len(clock_pins) != 1:
                raise ModelError(f"{name}: clock '{clock}' is not one pin")
            self.clock_pins.add(clock_pins[0])
            self.clock_pin = clock_pins[0]
            self.state_outputs = {}
            for pin in outputs:
                text = functions.get(pin, "").strip('"').strip()
                if text == names[0]:
                    self.state_outputs[pin] = 0
                elif len(names) > 1 and text == names[1]:
                    self.state_outputs[pin] = 1
                else:
                    raise ModelError(f"{name}: output {pin} is not the state ({text})")
            return
        if not outputs:
            self.kind = "nologic"
            return
        if all(pin in functions for pin in outputs):
            for pin in outputs:
                self.outputs[pin] = parse_expression(functions[pin])
            self.kind = "tie" if not inputs and all(tree[0] == "c" for tree in self.outputs.values()) else "comb"
            return
        # Outputs without a function and no state group: a macro, a black box here.
        self.kind = "macro"

    def gate_enable(self, table):
        arguments, text = table
        columns = arguments[0].split()
        rows = [row.strip() for row in text.replace("\\", " ").replace("\n", " ").split(",") if row.strip()]
        clock_column = columns.index(self.gate_clock)
        terms = []
        for row in rows:
            fields = [field.split() for field in row.split(":")]
            if len(fields) != 3 or len(fields[0]) != len(columns):
                raise ModelError(f"{self.name}: cannot read the state table row '{row}'")
            values, _, result = fields
            if values[clock_column] != "L":
                continue
            if result[0] not in ("L", "H"):
                raise ModelError(f"{self.name}: state table row '{row}' is not a plain transparent latch")
            if result[0] == "H":
                term = None
                for column, value in enumerate(values):
                    if column == clock_column or value == "-":
                        continue
                    literal = ("in", columns[column]) if value == "H" else ("!", ("in", columns[column]))
                    term = literal if term is None else ("&", term, literal)
                terms.append(term if term is not None else ("c", 1))
        tree = None
        for term in terms:
            tree = term if tree is None else ("|", tree, term)
        return tree if tree is not None else ("c", 0)

    def is_buffer(self):
        return (self.kind == "comb" and len(self.inputs) == 1 and len(self.outputs) == 1
                and next(iter(self.outputs.values())) == ("in", self.inputs[0]))

    def is_inverter(self):
        return (self.kind == "comb" and len(self.inputs) == 1 and len(self.outputs) == 1
                and next(iter(self.outputs.values())) == ("!", ("in", self.inputs[0])))


MACRO_PIN = re.compile(r"\b(pin|bus)\s*\(\s*([A-Za-z_][A-Za-z0-9_]*)\s*\)\s*\{([^{}]*)")


def macro_pins(path, name):
    """Pins of a memory macro read straight from the text.

    The kit's SRAM Liberty nests some bus groups oddly (a pin group of the
    whole bus is left open), so the group parser cannot be trusted there; the
    macro is a black box and only needs its pins, their directions and which
    take a clock."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    start = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)", text)
    if not start:
        raise ModelError(f"{path}: no cell {name}")
    following = re.search(r"\bcell\s*\(", text[start.end():])
    body = text[start.end():start.end() + following.start()] if following else text[start.end():]
    directions, clocks = {}, set()
    for kind, pin, head in MACRO_PIN.findall(body):
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", head)
        if direction and pin not in directions:
            directions[pin] = direction.group(1)
        if re.search(r"\bclock\s*:\s*\"?true", head):
            clocks.add(pin)
    return directions, clocks


def load_cells(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ModelError(f"missing Liberty file {path}")
        for name, group in check_scan.parse_liberty(path).items():
            cell = CellModel(name, group)
            if any(kind == "memory" for kind, arguments, sub in group["groups"]):
                cell.kind = "macro"
                cell.directions, cell.clock_pins = macro_pins(path, name)
                cell.inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
                cell.output_pins = [pin for pin, direction in cell.directions.items() if direction == "output"]
                cell.type.directions = dict(cell.directions)
            cells[name] = cell
    return cells


def check_netlist_text(path):
    """Every line outside a module must be empty, a comment or a directive."""
    if not os.path.isfile(path):
        raise ModelError(f"missing netlist {path}")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    outside = re.sub(r"\bmodule\b.*?\bendmodule\b", " ", text, flags=re.S)
    if outside.strip():
        raise ModelError(f"{path}: unparsed text outside the modules: '{outside.strip()[:60]}'")


# THE MODEL

class Model:
    """Nets, sources, nodes (cell functions in postfix), sinks and faults."""

    def __init__(self):
        self.net_ids = {}
        self.net_names = []
        self.pulse = set()
        self.sources = []       # (net, capture, shift, relaxed, label)
        self.nodes = []         # (out net, [in nets], program, cell index or -1)
        self.sinks = []         # (net, capture, shift, relaxed, label)
        self.driver = {}        # net -> ('source', i) or ('node', i)
        self.faults = []        # (name, value, kind, payload, preclass, cell index)

    def net(self, name):
        if name not in self.net_ids:
            self.net_ids[name] = len(self.net_names)
            self.net_names.append(name)
        return self.net_ids[name]

    def add_source(self, net, capture, shift, relaxed, label):
        if net in self.driver:
            raise ModelError(f"net {self.net_names[net]} has two drivers ({label})")
        self.driver[net] = ("source", len(self.sources))
        self.sources.append([net, capture, shift, relaxed, label])
        return len(self.sources) - 1

    def add_node(self, out, inputs, program, cell):
        if out in self.driver:
            raise ModelError(f"net {self.net_names[out]} has two drivers")
        self.driver[out] = ("node", len(self.nodes))
        self.nodes.append((out, inputs, program, cell))
        return len(self.nodes) - 1

    def add_sink(self, net, capture, shift, relaxed, label):
        self.sinks.append([net, capture, shift, relaxed, label])
        return len(self.sinks) - 1


def build(netlists, top, liberty, clocks, holds, scan_enable, scan_in="scan_in", scan_out="scan_out",
          tap_sequence=None, log=print):
    for path in netlists:
        check_netlist_text(path)
    cells = load_cells(liberty)
    modules = {}
    for path in netlists:
        modules.update(check_scan.parse_verilog(path))
    if top not in modules:
        raise ModelError(f"no module {top} in {', '.join(netlists)}")
    design = check_scan.Design(modules, {name: cell.type for name, cell in cells.items()}, top)
    if design.unknown:
        raise ModelError(f"unknown cells (in no Liberty file): {', '.join(sorted(design.unknown))}")
    design.finish()

    ports_in = {bit: net for net, bit in design.inputs.items()}
    for port in list(clocks) + list(holds) + [scan_enable]:
        if port not in ports_in:
            raise ModelError(f"the top {top} has no input {port}")

    model = Model()
    model.design = design
    model.cells = cells
    instances = design.cells
    model.instance_names = [entry[0] for entry in instances]
    model.instance_kinds = []
    model.excluded = defaultdict(int)

    # Pin nets, checks of pins and drivers
    def pin_nets(index):
        path, scope, cell_type, connections = instances[index]
        return {pin: [design.find(bit) for bit in bits] for pin, bits in connections.items()}

    pins_of = []
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for index, (path, scope, cell_type, connections) in enumerate(instances):
        cell = cells[cell_type.name]
        model.instance_kinds.append(cell.kind)
        nets = pin_nets(index)
        pins_of.append(nets)
        for pin, bits in nets.items():
            if pin not in cell.directions:
                raise ModelError(f"{path}: pin {pin} is not a pin of {cell.name}")
            for position, net in enumerate(bits):
                if cell.directions[pin] == "output":
                    drivers[net].append((index, pin, position))
                else:
                    loads[net].append((index, pin, position))
        if cell.kind in ("nologic", "macro"):
            continue
        needed = set(cell.inputs)
        for pin in sorted(needed):
            if not nets.get(pin):
                raise ModelError(f"{path}: input pin {pin} of {cell.name} has no net")
    port_outputs = design.outputs  # net -> [port bits]
    for net, entries in drivers.items():
        if len(entries) > 1 or (entries and (net in design.inputs or net.startswith("'"))):
            raise ModelError(f"net {net} has more than one driver")
    for net, entries in loads.items():
        if not net.startswith("'") and net not in design.inputs and not drivers.get(net):
            first = entries[0]
            raise ModelError(f"net {net} (at {instances[first[0]][0]}/{first[1]}) has no driver")
    for net in port_outputs:
        if not net.startswith("'") and net not in design.inputs and not drivers.get(net):
            raise ModelError(f"output {port_outputs[net][0]} has no driver")

    # Clock network: back from every clock pin through buffers, inverters and
    # clock gates to a clock port.
    clock_nets = {}           # net -> port
    clock_cells = set()
    stack = []
    for index, (path, scope, cell_type, connections) in enumerate(instances):
        cell = cells[cell_type.name]
        for pin in cell.clock_pins:
            for net in pins_of[index].get(pin, []):
                stack.append((net, f"{path}/{pin}"))
    while stack:
        net, where = stack.pop()
        if net in clock_nets:
            continue
        if net in design.inputs:
            port = design.inputs[net]
            if port not in clocks:
                raise ModelError(f"the clock at {where} comes from input {port}, which is not a clock")
            clock_nets[net] = port
            continue
        if net.startswith("'") or not drivers.get(net):
            raise ModelError(f"the clock at {where} is constant or undriven")
        index, pin, position = drivers[net][0]
        cell = cells[instances[index][2].name]
        clock_nets[net] = None
        clock_cells.add(index)
        if cell.is_buffer() or cell.is_inverter():
            stack.append((pins_of[index][cell.inputs[0]][0], where))
        elif cell.kind == "icg" and pin == cell.gate_output:
            stack.append((pins_of[index][cell.gate_clock][0], where))
        else:
            raise ModelError(f"the clock at {where} is driven by {instances[index][0]} ({cell.name}), "
                             "which is neither a buffer, an inverter nor a clock gate")

    def clock_root(net):
        parity = 0
        while clock_nets.get(net) is None:
            index, pin, position = drivers[net][0]
            cell = cells[instances[index][2].name]
            if cell.kind == "icg":
                net = pins_of[index][cell.gate_clock][0]
            else:
                parity ^= int(cell.is_inverter())
                net = pins_of[index][cell.inputs[0]][0]
        return clock_nets[net], parity

    for net in clock_nets:
        for index, pin, position in loads.get(net, []):
            cell = cells[instances[index][2].name]
            if cell.kind == "nologic" or pin in cell.clock_pins or (index in clock_cells and pin in cell.inputs):
                continue
            raise ModelError(f"clock net {net} also drives the data pin {instances[index][0]}/{pin}")
        if net in port_outputs:
            raise ModelError(f"clock net {net} drives an output")
    model.pulse = {model.net(net) for net in clock_nets}

    # Sources: inputs
    scan_in_ports = {bit for bit in ports_in if re.fullmatch(re.escape(scan_in) + r"(\[\d+\])?", bit)}
    model.pi_sources = []
    for bit, net in sorted(ports_in.items()):
        net_id = model.net(net)
        if bit in clocks:
            model.add_source(net_id, "1", "1", "1", f"clock {bit}")
        elif bit == scan_enable:
            model.add_source(net_id, "0", "1", "F", f"scan enable {bit}")
        elif bit in holds:
            value = str(holds[bit])
            model.add_source(net_id, value, value, "F", f"held {bit}")
        elif bit in scan_in_ports:
            model.pi_sources.append((bit, model.add_source(net_id, "F", "F", "F", f"input {bit}")))
        else:
            # Other inputs: free in capture, X while the chains shift.
            model.pi_sources.append((bit, model.add_source(net_id, "F", "X", "F", f"input {bit}")))
    for constant in ("'0", "'1"):
        model.add_source(model.net(constant), constant[1], constant[1], constant[1], f"constant {constant[1]}")

    # Cells
    model.cell_nodes = defaultdict(list)     # cell index -> [node index]
    model.flops = []                          # (cell index, IQ source, PPO sink, scan?, domain)
    model.latches = []
    model.state_source = {}
    model.sram_outputs = 0
    non_scan = []

    def program_for(tree, order):
        return postfix(tree, order)

    for index, (path, scope, cell_type, connections) in enumerate(instances):
        cell = cells[cell_type.name]
        nets = pins_of[index]
        if cell.kind == "nologic":
            model.excluded[cell.name] += 1
            continue
        if cell.kind == "macro":
            for pin, bits in nets.items():
                for position, net in enumerate(bits):
                    label = f"{path}/{pin}[{position}]" if len(bits) > 1 else f"{path}/{pin}"
                    if cell.directions[pin] == "output":
                        model.add_source(model.net(net), "X", "X", "F", f"macro output {label}")
                        model.sram_outputs += 1
                    else:
                        model.add_sink(model.net(net), 0, 0, 1, f"macro input {label}")
            continue
        if cell.kind in ("comb", "tie"):
            for out_pin, tree in cell.outputs.items():
                bits = nets.get(out_pin)
                out = model.net(bits[0]) if bits else model.net(f"{path}/{out_pin}%open")
                if cell.kind == "tie":
                    value = str(tree[1])
                    model.add_source(out, value, value, value, f"tie {path}")
                    continue
                if index in clock_cells:
                    tree = ("in", cell.inputs[0])   # a pulse passes buffers and inverters alike
                order = expression_pins(tree)
                node = model.add_node(out, [model.net(nets[pin][0]) for pin in order], program_for(tree, order), index)
                model.cell_nodes[index].append((node, order))
            continue
        if cell.kind == "icg":
            tree = ("&", ("in", cell.gate_clock), cell.enable_tree)
            order = expression_pins(tree)
            bits = nets.get(cell.gate_output)
            out = model.net(bits[0]) if bits else model.net(f"{path}/{cell.gate_output}%open")
            node = model.add_node(out, [model.net(nets[pin][0]) for pin in order], program_for(tree, order), index)
            model.cell_nodes[index].append((node, order))
            continue
        # Flip-flops and latches
        state = cell.state
        scanned = bool(cell.scan_in)
        iq = model.net(f"{path}/%IQ")
        if cell.kind == "ff":
            if scanned:
                source = model.add_source(iq, "F", "F", "F", f"state {path}")
            else:
                source = model.add_source(iq, "X", "X", "F", f"state {path}")
                non_scan.append(index)
            model.state_source[index] = source
            body = ("|", ("&", ("in", cell.clock_pin), state["next_state"]),
                    ("&", ("!", ("in", cell.clock_pin)), ("in", "%IQ")))
        else:
            # The value a stopped latch holds: unknown in the capture, any value while shifting.
            source = model.add_source(iq, "X", "F", "F", f"latch {path}")
            model.state_source[index] = source
            body = ("|", ("&", ("in", cell.clock_pin), state["data_in"]),
                    ("&", ("!", ("in", cell.clock_pin)), ("in", "%IQ")))
        # clock pin here is the pulse: 1 when the clock runs (the latch opens)
        if "preset" in state:
            body = ("|", state["preset"], body)
        if "clear" in state:
            body = ("&", ("!", state["clear"]), body)
        order = expression_pins(body)
        net_of = {pin: model.net(nets[pin][0]) for pin in order if pin != "%IQ"}
        net_of["%IQ"] = iq
        if cell.kind == "ff":
            ppo = model.net(f"{path}/%PPO")
            node = model.add_node(ppo, [net_of[pin] for pin in order], program_for(body, order), index)
            model.cell_nodes[index].append((node, order))
            sink = model.add_sink(ppo, 1 if scanned else 0, 1 if scanned else 0, 1, f"capture {path}")
            domain, parity = clock_root(nets[cell.clock_pin][0])
            model.flops.append((index, source, sink, scanned, domain))
            for out_pin, which in cell.state_outputs.items():
                bits = nets.get(out_pin)
                out = model.net(bits[0]) if bits else model.net(f"{path}/{out_pin}%open")
                tree = ("in", "%IQ") if which == 0 else ("!", ("in", "%IQ"))
                model.add_node(out, [iq], program_for(tree, ["%IQ"]), index)
        else:
            out_pins = list(cell.state_outputs.items())
            latch_q = model.net(f"{path}/%LQ")
            node = model.add_node(latch_q, [net_of[pin] for pin in order], program_for(body, order), index)
            model.cell_nodes[index].append((node, order))
            for out_pin, which in out_pins:
                bits = nets.get(out_pin)
                out = model.net(bits[0]) if bits else model.net(f"{path}/{out_pin}%open")
                tree = ("in", "%LQ") if which == 0 else ("!", ("in", "%LQ"))
                model.add_node(out, [latch_q], program_for(tree, ["%LQ"]), index)
            model.latches.append(index)

    # Outputs
    model.po_sinks = []
    scan_out_re = re.compile(re.escape(scan_out) + r"(\[\d+\])?")
    for net, bits in sorted(port_outputs.items(), key=lambda item: item[1][0]):
        for bit in bits:
            if scan_out_re.fullmatch(bit):
                model.add_sink(model.net(net), 0, 1, 1, f"output {bit}")
            else:
                model.po_sinks.append((bit, model.add_sink(model.net(net), 1, 0, 1, f"output {bit}")))

    order_nodes(model)

    # The TAP controller flip-flops off the chains
    model.tap_values = {}
    if non_scan:
        if tap_sequence is None:
            raise ModelError(f"{len(non_scan)} flip-flops are not on a chain and no TAP sequence is given")
        tap_values = tap_init(model, non_scan, cells, instances, pins_of, clock_root, ports_in, tap_sequence)
        for index, value in tap_values.items():
            source = model.sources[model.state_source[index]]
            text = "X" if value is None else str(value)
            source[1] = text
            source[2] = text
            model.tap_values[instances[index][0]] = text

    # Cross-domain capture: a flip-flop whose inputs come from flip-flops of
    # another clock is not observed in the capture model.
    mask_cross_domain(model)

    # Faults
    build_faults(model, instances, cells, pins_of, clock_nets, clock_root, loads, drivers)

    # Chains
    model.chains = trace_chains(model, design, instances, cells, pins_of, loads, scan_in, scan_out, ports_in)
    chained = {element for chain in model.chains for element, source, sink, parity in chain["elements"]}
    model.unchained = []
    for index, source, sink, scanned, domain in model.flops:
        if scanned and index not in chained:
            # A scan flip-flop that no chain reaches cannot be loaded or unloaded.
            model.sources[source][1] = model.sources[source][2] = "X"
            model.sinks[sink][1] = model.sinks[sink][2] = 0
            model.unchained.append(model.instance_names[index])
    log(f"model: {len(instances)} cells ({sum(model.excluded.values())} without logic left out: "
        f"{dict(model.excluded)}), {len(model.net_names)} nets, {len(model.nodes)} nodes, "
        f"{len(model.sources)} sources, {len(model.sinks)} sinks, {len(model.faults)} faults, "
        f"{sum(1 for f in model.flops if f[3])} scan flip-flops, {len(non_scan)} not on a chain, "
        f"{len(model.latches)} latches, {model.sram_outputs} macro output bits (X)")
    return model


def order_nodes(model):
    """Nodes in topological order; a combinational loop is an error."""
    fanout = defaultdict(list)
    pending = []
    for index, (out, inputs, program, cell) in enumerate(model.nodes):
        count = 0
        for net in inputs:
            kind = model.driver.get(net)
            if kind is None:
                raise ModelError(f"net {model.net_names[net]} is read but never driven")
            if kind[0] == "node":
                fanout[kind[1]].append(index)
                count += 1
        pending.append(count)
    ready = [index for index, count in enumerate(pending) if count == 0]
    order = []
    while ready:
        index = ready.pop()
        order.append(index)
        for load in fanout[index]:
            pending[load] -= 1
            if pending[load] == 0:
                ready.append(load)
    if len(order) != len(model.nodes):
        stuck = [model.net_names[model.nodes[i][0]] for i, count in enumerate(pending) if count][:5]
        raise ModelError(f"combinational loop through {', '.join(stuck)}")
    remap = {old: new for new, old in enumerate(order)}
    model.nodes = [model.nodes[old] for old in order]
    for net, (kind, index) in list(model.driver.items()):
        if kind == "node":
            model.driver[net] = ("node", remap[index])
    for cell, entries in model.cell_nodes.items():
        model.cell_nodes[cell] = [(remap[node], pins) for node, pins in entries]


def node_eval3(model, node, values):
    out, inputs, program, cell = model.nodes[node]
    stack = []
    for op in program:
        if op == "c0":
            stack.append(0)
        elif op == "c1":
            stack.append(1)
        elif op == "!":
            value = stack.pop()
            stack.append(None if value is None else 1 - value)
        elif op in ("&", "|", "^"):
            b = stack.pop()
            a = stack.pop()
            if op == "&":
                stack.append(0 if a == 0 or b == 0 else (1 if a == 1 and b == 1 else None))
            elif op == "|":
                stack.append(1 if a == 1 or b == 1 else (0 if a == 0 and b == 0 else None))
            else:
                stack.append(None if a is None or b is None else a ^ b)
        else:
            stack.append(values.get(inputs[int(op)]))
    return stack[0]


def tap_init(model, non_scan, cells, instances, pins_of, clock_root, ports_in, sequence):
    """Three-valued simulation of the SCAN_MODE load on the flip-flops off the chains.

    sequence: list of dicts of input values, one per clock cycle of their
    clock; the first entry is applied with the reset asserted. Every other
    state is X. Returns cell index -> 0, 1 or None."""
    # Cone of the next-state nodes
    cone = set()
    stack = []
    ppo_nodes = {}
    for index in non_scan:
        for node, order in model.cell_nodes[index]:
            ppo_nodes[index] = (node, order)
            stack.append(node)
    while stack:
        node = stack.pop()
        if node in cone:
            continue
        cone.add(node)
        for net in model.nodes[node][1]:
            kind = model.driver[net]
            if kind[0] == "node" and net not in model.pulse:
                stack.append(kind[1])
    cone = sorted(cone)
    domains = {}
    for index in non_scan:
        cell = cells[instances[index][2].name]
        domains[index] = clock_root(pins_of[index][cell.clock_pin][0])
        domain, parity = domains[index]
        if cell.state["clocked_on"][0] == "!":
            domains[index] = (domain, parity ^ 1)
    if len({domains[index][0] for index in non_scan}) != 1:
        raise ModelError("the flip-flops off the chains are on more than one clock")
    state = {index: None for index in non_scan}
    port_net = {bit: model.net(net) for bit, net in ports_in.items()}

    def settle(inputs):
        values = {}
        for source in model.sources:
            net, capture = source[0], source[1]
            values[net] = int(capture) if capture in ("0", "1") and source[4].startswith(("tie", "constant")) else None
        for index, value in state.items():
            values[model.sources[model.state_source[index]][0]] = value
        for bit, value in inputs.items():
            if bit not in port_net:
                raise ModelError(f"the TAP sequence drives {bit}, which is not an input")
            values[port_net[bit]] = value
        for node in cone:
            values[model.nodes[node][0]] = node_eval3(model, node, values)
        return values

    def pin_value(index, pin, values):
        return values.get(model.net(pins_of[index][pin][0])) if pin in pins_of[index] else None

    def asynchronous(values):
        for index in non_scan:
            cell = cells[instances[index][2].name]
            pins = {pin: pin_value(index, pin, values) for pin in cell.inputs}
            if "clear" in cell.state and evaluate3(cell.state["clear"], pins) == 1:
                state[index] = 0
            elif "clear" in cell.state and evaluate3(cell.state["clear"], pins) is None and state[index] != 0:
                state[index] = None
            if "preset" in cell.state and evaluate3(cell.state["preset"], pins) == 1:
                state[index] = 1

    def edge(values, parity):
        updates = {}
        for index in non_scan:
            if domains[index][1] != parity:
                continue
            cell = cells[instances[index][2].name]
            pins = {pin: pin_value(index, pin, values) for pin in cell.inputs}
            updates[index] = evaluate3(cell.state["next_state"], pins)
        state.update(updates)

    history = []
    for step, inputs in enumerate(sequence):
        values = settle(inputs)
        asynchronous(values)
        if step == 0:
            continue
        values = settle(inputs)
        edge(values, 0)
        values = settle(inputs)
        asynchronous(values)
        edge(values, 1)
        values = settle(inputs)
        asynchronous(values)
        history.append(dict(state))
    # A value that still moves in the last two cycles of the sequence is X.
    for index in non_scan:
        if len(history) >= 3 and len({history[-1][index], history[-2][index], history[-3][index]}) > 1:
            state[index] = None
    return state


def mask_cross_domain(model):
    domain_bits = {}
    bit_of = {}
    for index, source, sink, scanned, domain in model.flops:
        bit_of.setdefault(domain, 1 << len(bit_of))
        if scanned:
            # Flip-flops off the chains hold a fixed state and launch nothing.
            domain_bits[model.sources[source][0]] = bit_of[domain]
    reach = [0] * len(model.net_names)
    for net, bits in domain_bits.items():
        reach[net] = bits
    for out, inputs, program, cell in model.nodes:
        value = 0
        for net in inputs:
            if net not in model.pulse:
                value |= reach[net]
        reach[out] |= value
    model.masked = []
    for index, source, sink, scanned, domain in model.flops:
        out, inputs, program, cell = model.nodes[model.driver[model.sinks[sink][0]][1]]
        seen = 0
        for net in inputs:
            if net != model.sources[source][0]:
                seen |= reach[net]
        if scanned and seen & ~bit_of[domain]:
            model.sinks[sink][1] = 0
            model.masked.append(model.instance_names[index])
    model.domains = sorted(bit_of)


def build_faults(model, instances, cells, pins_of, clock_nets, clock_root, loads, drivers):
    """Two faults (stuck-at 0 and 1) on every pin of every cell with logic. Uncollapsed."""
    model.faults = []
    latch_enable_only = {}

    def transparent_only(net, value):
        """True when every sequential load of a clock net is a latch opened by value."""
        found = False
        stack = [(net, value)]
        seen = set()
        while stack:
            current, level = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for index, pin, position in loads.get(current, []):
                cell = cells[instances[index][2].name]
                if cell.kind == "nologic":
                    continue
                if cell.kind == "latch" and pin == cell.clock_pin:
                    pins = {name: None for name in cell.inputs}
                    pins[pin] = level
                    if evaluate3(cell.state["enable"], pins) != 1:
                        return False
                    found = True
                elif cell.kind == "comb" and (cell.is_buffer() or cell.is_inverter()):
                    out = pins_of[index][cell.output_pins[0]]
                    if out:
                        stack.append((out[0], level ^ int(cell.is_inverter())))
                else:
                    return False
        return found

    for index, (path, scope, cell_type, connections) in enumerate(instances):
        cell = cells[cell_type.name]
        if cell.kind in ("nologic", "macro"):
            continue
        nets = pins_of[index]
        for pin in cell.inputs + cell.output_pins:
            bits = nets.get(pin) or [None]
            net = bits[0]
            for value in (0, 1):
                preclass = ""
                name = f"{path}/{pin}"
                if cell.directions[pin] == "output":
                    if net is None:
                        target = model.net(f"{path}/{pin}%open")
                    else:
                        target = model.net(net)
                    if net is not None and net in clock_nets and transparent_only(net, value):
                        preclass = "ND"
                    model.faults.append((name, value, "S", target, preclass, index))
                else:
                    pairs = []
                    for node, order in model.cell_nodes.get(index, []):
                        if pin in order:
                            pairs.append((node, order.index(pin)))
                    if cell.kind == "latch" and pin == cell.clock_pin:
                        if evaluate3(cell.state["enable"], {**{p: None for p in cell.inputs}, pin: value}) == 1:
                            preclass = "ND"
                    if not pairs:
                        # The pin reaches no function of the cell (unused input): cannot be seen.
                        preclass = preclass or "UU"
                    model.faults.append((name, value, "B", pairs, preclass, index))


def trace_chains(model, design, instances, cells, pins_of, loads, scan_in, scan_out, ports_in):
    """Scan chains from each scan input port, through buffers, inverters and latches."""
    chains = []
    flop_of = {index: (source, sink) for index, source, sink, scanned, domain in model.flops}
    ports = sorted((bit for bit in ports_in if re.fullmatch(re.escape(scan_in) + r"\[\d+\]", bit)),
                   key=lambda bit: int(bit[bit.index("[") + 1:-1]))
    if not ports and scan_in in ports_in:
        ports = [scan_in]
    for port in ports:
        net = ports_in[port]
        elements = []
        parity = 0
        seen = set()
        end = None
        while end is None:
            if net in seen:
                raise ModelError(f"chain from {port} loops")
            seen.add(net)
            found = []
            stack = [(net, 0)]
            visited = set()
            while stack:
                current, flips = stack.pop()
                if current in visited:
                    continue
                visited.add(current)
                for index, pin, position in loads.get(current, []):
                    cell = cells[instances[index][2].name]
                    if cell.kind == "comb" and (cell.is_buffer() or cell.is_inverter()):
                        out = pins_of[index][cell.output_pins[0]]
                        if out:
                            stack.append((out[0], flips + int(cell.is_inverter())))
                    elif cell.kind == "ff" and pin == cell.scan_in:
                        found.append((index, flips))
                    elif cell.kind == "latch" and pin == "D":
                        found.append((index, flips))
                for bit in design.outputs.get(current, []):
                    if bit.startswith(scan_out):
                        found.append((bit, flips))
            if len(found) != 1:
                raise ModelError(f"chain from {port} forks or ends after {len(elements)} elements "
                                 f"({len(found)} scan loads)")
            element, flips = found[0]
            parity += flips
            if isinstance(element, str):
                end = element
                break
            cell = cells[instances[element][2].name]
            if cell.kind == "ff":
                source, sink = flop_of[element]
                elements.append((element, source, sink, parity % 2))
            out_pin = next(iter(cell.state_outputs))
            out = pins_of[element].get(out_pin)
            if not out:
                raise ModelError(f"chain from {port} stops at {instances[element][0]}")
            net = out[0]
        chains.append({"in": port, "out": end, "elements": elements, "parity": parity % 2})
    return chains


def write(model, path):
    with open(path, "w") as handle:
        handle.write(f"NETS {len(model.net_names)}\n")
        for net in sorted(model.pulse):
            handle.write(f"PULSE {net}\n")
        for net, capture, shift, relaxed, label in model.sources:
            handle.write(f"SRC {net} {capture} {shift} {relaxed}\n")
        for out, inputs, program, cell in model.nodes:
            handle.write(f"NODE {out} {len(inputs)} {' '.join(map(str, inputs))} {len(program)} {' '.join(program)}\n")
        for net, capture, shift, relaxed, label in model.sinks:
            handle.write(f"SINK {net} {capture} {shift} {relaxed}\n")
        for name, value, kind, payload, preclass, cell in model.faults:
            if kind == "S":
                handle.write(f"FAULT S {value} {payload} {preclass or '-'}\n")
            else:
                flat = " ".join(f"{node} {position}" for node, position in payload)
                handle.write(f"FAULT B {value} {len(payload)} {flat} {preclass or '-'}\n")
        for chain, entry in enumerate(model.chains):
            flat = " ".join(f"{source} {sink}" for element, source, sink, parity in entry["elements"])
            handle.write(f"CHAIN {chain} {len(entry['elements'])} {flat}\n")
        handle.write(f"PI {len(model.pi_sources)} {' '.join(str(source) for bit, source in model.pi_sources)}\n")
        handle.write(f"PO {len(model.po_sinks)} {' '.join(str(sink) for bit, sink in model.po_sinks)}\n")
        handle.write("END\n")
