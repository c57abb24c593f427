#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional patch of a changed netlist against the layout
# ============================================================================
"""Find the logic that turns the layout's netlist into a changed netlist.

    eco_patch.py BASE_V NEW_V OUT_DIR [--top NAME] [--seed N] [--chunks N]
                 [--liberty FILE ..] [--macro-liberty FILE ..] [--verify-only]

BASE_V is the routed netlist and NEW_V the synthesized netlist of the changed
RTL. OUT_DIR receives patch.v and patch.json, which are then read back,
spliced into BASE_V and simulated against NEW_V on patterns of another seed.
Exits 1 on any input that cannot be read and on any compare point that
disagrees after the splice.
"""

import argparse
import glob
import gzip
import hashlib
import json
import os
import random
import re
import sys
import time
from collections import defaultdict

WIDTH = 4096
BALANCE = 0.02

# A rare net is matched only by its whole truth table over its cut points,
# which is simulated in full up to this many of them.
RARE_SUPPORT = 20

# A decode of a new register's address fires on about one pattern in a
# thousand, so 16 chunks of patterns are simulated to see it.
CHUNKS = 16
HELD_PORTS = ("scan_en", "scan_mode")
UNCOMPARED_PORTS = re.compile(r"^scan_out(\[|$)")
SCAN_ENABLE_PINS = ("SE",)
INVERTER = "INVx1_ASAP7_75t_L"
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("LVT", "RVT", "SLVT")
MACRO_LIBRARIES = ("fakeram_256x128.lib", "fakeregfile_128x64.lib")


class PatchError(Exception):
    pass


# ============================================================================
# Liberty
# ============================================================================
class LibertyCell:
    def __init__(self, name, macro):
        self.name = name
        self.macro = macro
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.bus_types = {}
        self.state = None
        self.next_state = None
        self.clocked_on = None
        self.latch = False
        self.statetable = False
        self.gate = False
        self.enable_pin = None
        self.templates = {}
        self.capture = None

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def template(self, pin):
        """Expression of an output with a {name} field for each input, and the inputs read."""
        if pin not in self.templates:
            used = []

            def operand(token):
                if token not in used:
                    used.append(token)
                return "{" + token + "}"

            self.templates[pin] = (function_expression(self.functions[pin], operand), used)
        return self.templates[pin]


LIBERTY_ITEM = re.compile(
    r"\b(cell|pin|bus|pg_pin|ff|latch|statetable|type)\s*\(([^)]*)\)"
    r"|\b(direction|function|state_function|next_state|clocked_on|clock|bus_type|bit_from|bit_to"
    r"|clock_gate_enable_pin|clock_gating_integrated_cell)\s*:\s*(\"[^\"]*\"|[^;\s]+)")


def read_liberty(path, cells, macro):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    types = {}
    type_name = None
    cell = None
    pin = None
    for match in LIBERTY_ITEM.finditer(text):
        group, argument, attribute, value = match.groups()
        if group:
            argument = argument.strip().strip('"')
            if group == "cell":
                cell = LibertyCell(argument, macro)
                cells[argument] = cell
                pin = None
                type_name = None
            elif group == "type":
                type_name = argument
                types[type_name] = {}
            elif group in ("pin", "bus"):
                pin = None if cell is None or "[" in argument else argument
            elif group == "pg_pin":
                pin = None
            elif group == "ff" and cell is not None:
                cell.state = [name.strip() for name in argument.split(",")]
            elif group == "latch" and cell is not None:
                cell.latch = True
            elif group == "statetable" and cell is not None:
                cell.statetable = True
            continue
        value = value.strip('"')
        if attribute in ("bit_from", "bit_to") and type_name is not None and cell is None:
            types[type_name][attribute] = int(value)
        elif cell is None:
            continue
        elif attribute == "clock_gating_integrated_cell":
            cell.gate = True
        elif attribute == "next_state":
            cell.next_state = value
        elif attribute == "clocked_on":
            cell.clocked_on = value
        elif pin is None:
            continue
        elif attribute == "direction":
            cell.directions[pin] = value
        elif attribute in ("function", "state_function"):
            cell.functions[pin] = value
        elif attribute == "clock" and value == "true":
            cell.clock_pins.add(pin)
        elif attribute == "clock_gate_enable_pin" and value == "true":
            cell.enable_pin = pin
        elif attribute == "bus_type":
            bounds = types.get(value)
            if not bounds or "bit_from" not in bounds:
                raise PatchError(f"{path}: bus type {value} of {cell.name}/{pin} is not defined")
            cell.bus_types[pin] = (bounds["bit_from"], bounds["bit_to"])


def default_libraries():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise PatchError("FLOW_HOME is not set, and no Liberty file was given")
    folder = os.path.join(home, "platforms", "asap7", "lib", "NLDM")
    standard = []
    for group in LIBRARY_GROUPS:
        for threshold in THRESHOLDS:
            found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{threshold}_SS_*.lib*")))
            if not found:
                raise PatchError(f"no {group} {threshold} SS library in {folder}")
            standard.extend(found)
    macros = [os.path.join(folder, name) for name in MACRO_LIBRARIES]
    return standard, macros


# ----------------------------------------------------------------------------
# Function strings
# ----------------------------------------------------------------------------
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")


def function_expression(text, operand):
    """Python expression of a Liberty function; operand(name) gives a name's code."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise PatchError(f"cannot parse function {text!r} at {text[position:]!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_primary(token):
        return token is not None and (token in ("(", "!") or token[0].isalnum() or token[0] == "_")

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and():
        terms = [parse_xor()]
        while peek() in ("*", "&") or starts_primary(peek()):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor():
        terms = [parse_unary()]
        while peek() == "^":
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary():
        if peek() == "!":
            take()
            return f"(M ^ {parse_unary()})"
        term = parse_primary()
        while peek() == "'":
            take()
            term = f"(M ^ {term})"
        return term

    def parse_primary():
        token = take() if peek() is not None else None
        if token is None:
            raise PatchError(f"function {text!r} ends early")
        if token == "(":
            term = parse_or()
            if peek() != ")":
                raise PatchError(f"function {text!r} has an unclosed parenthesis")
            take()
            return term
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        if token[0].isalpha() or token[0] == "_":
            return operand(token)
        raise PatchError(f"function {text!r} has an operator where an operand belongs")

    expression = parse_or()
    if index != len(tokens):
        raise PatchError(f"function {text!r} has trailing text")
    return expression


def truth(expression, values):
    return eval(expression, {"M": 1}, dict(values))


# ============================================================================
# Verilog netlist
# ============================================================================
VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{}.,;:])"
    r"|(?P<other>.)", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []


def tokenize(text, path):
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise PatchError(f"{path}:{line}: cannot read {match.group()!r}")
        tokens.append((kind, match.group(), match.start()))
    return tokens


def read_verilog(path, top):
    with open(path) as handle:
        text = handle.read()
    tokens = tokenize(text, path)
    position = 0

    def where():
        offset = tokens[min(position, len(tokens) - 1)][2] if tokens else 0
        return f"{path}:{text.count(chr(10), 0, offset) + 1}"

    def peek():
        return tokens[position][1] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise PatchError(f"{path}: ends inside a statement")
        token = tokens[position]
        if expected is not None and token[1] != expected:
            raise PatchError(f"{where()}: expected {expected!r}, found {token[1]!r}")
        position += 1
        return token

    def identifier():
        kind, value, _ = take()
        if kind == "escaped":
            return value
        if kind != "name":
            raise PatchError(f"{where()}: expected a name, found {value!r}")
        return value

    def number():
        kind, value, _ = take()
        if kind != "number" or "'" in value:
            raise PatchError(f"{where()}: expected a number, found {value!r}")
        return int(value)

    def bit_range():
        take("[")
        high = number()
        take(":")
        low = number()
        take("]")
        return high, low

    def constant_bits(value):
        size, base_value = value.split("'")
        base, digits = base_value[0].lower(), base_value[1:].replace("_", "")
        if any(character in "xXzZ" for character in digits):
            raise PatchError(f"{where()}: constant {value} holds x or z")
        number_value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
        return [f"1'b{(number_value >> bit) & 1}" for bit in reversed(range(int(size)))]

    def expression(module):
        kind, value, _ = tokens[position]
        if value == "{":
            take("{")
            bits = expression(module)
            while peek() == ",":
                take(",")
                bits += expression(module)
            take("}")
            return bits
        if kind == "number":
            take()
            if "'" not in value:
                raise PatchError(f"{where()}: unsized constant {value}")
            return constant_bits(value)
        name = identifier()
        if peek() == "[":
            take("[")
            bit = number()
            if peek() == ":":
                raise PatchError(f"{where()}: part selects are not read")
            take("]")
            return [f"{name}[{bit}]"]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    modules = {}
    while position < len(tokens):
        take("module")
        module = Module(identifier().lstrip("\\"))
        modules[module.name] = module
        if peek() == "(":
            take("(")
            while peek() != ")":
                module.port_order.append(identifier())
                if peek() == ",":
                    take(",")
            take(")")
        take(";")
        while peek() != "endmodule":
            if peek() is None:
                raise PatchError(f"{path}: module {module.name} has no endmodule")
            keyword = peek()
            if keyword in ("input", "output", "inout", "wire"):
                take()
                span = bit_range() if peek() == "[" else None
                while True:
                    name = identifier()
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if peek() != ",":
                        break
                    take(",")
                take(";")
                continue
            kind = tokens[position][0]
            if kind not in ("name", "escaped") or keyword in ("assign", "module", "reg", "supply0", "supply1"):
                raise PatchError(f"{where()}: cannot read statement {keyword!r}")
            cell_type = identifier()
            if peek() == "#":
                raise PatchError(f"{where()}: parameters of {cell_type} are not read")
            instance = identifier()
            pins = {}
            take("(")
            while peek() != ")":
                take(".")
                pin = identifier()
                take("(")
                pins[pin] = [] if peek() == ")" else expression(module)
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            module.instances.append((cell_type, instance, pins))
        take("endmodule")
    if top not in modules:
        raise PatchError(f"{path}: no module {top}")
    return modules[top]


def plain(name):
    return name[1:] if name.startswith("\\") else name


def verilog_name(name):
    if name.startswith("\\"):
        return name + " "
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# ============================================================================
# Simulation model
# ============================================================================
def output_polarity(cell, pin, capture):
    function = cell.functions.get(pin, "").replace(" ", "").strip("()")
    if function == cell.state[0]:
        return capture
    if function in (cell.state[1], "!" + cell.state[0]):
        return capture ^ 1
    raise PatchError(f"output {pin} of {cell.name} is not its state")


def register_polarity(cell):
    """1 when the state variable holds the complement of D with scan enable low."""
    if cell.capture is None:
        cell.capture = capture_polarity(cell)
    return cell.capture


def capture_polarity(cell):
    if not cell.next_state:
        raise PatchError(f"{cell.name} has no next_state")
    others = []

    def operand(token):
        if token not in cell.directions:
            raise PatchError(f"{cell.name}: next_state reads unknown pin {token}")
        if token != "D" and token not in SCAN_ENABLE_PINS and token not in others:
            others.append(token)
        return token

    expression = function_expression(cell.next_state, operand)
    seen = set()
    for combination in range(1 << len(others)):
        values = {name: (combination >> bit) & 1 for bit, name in enumerate(others)}
        values.update({pin: 0 for pin in SCAN_ENABLE_PINS})
        low = truth(expression, {**values, "D": 0})
        high = truth(expression, {**values, "D": 1})
        if low == high:
            raise PatchError(f"{cell.name}: next state does not follow D with scan enable low")
        seen.add(low)
    if len(seen) != 1:
        raise PatchError(f"{cell.name}: next state depends on more than D with scan enable low")
    return seen.pop()


class Design:
    """A flat netlist cut at registers, input ports, macros and clock gates."""

    def __init__(self, label, module, cells):
        self.label = label
        self.cells = cells
        self.index = {}
        self.names = []
        self.instances = {}
        self.driver = {}
        self.cuts = defaultdict(list)
        self.compares = {}
        self.registers = {}
        self.gates = {}
        self.macros = {}
        self.clock_nets = set()
        self.port_nets = set()
        self.output_ports = {}
        self.constants = {}
        self.combinational = []

        for name in module.port_order:
            direction = module.directions.get(name)
            if direction not in ("input", "output"):
                raise PatchError(f"{label}: port {plain(name)} is {direction or 'not declared'}")
            if name in module.ranges:
                high, low = module.ranges[name]
                step = -1 if high >= low else 1
                bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits = [name]
            for bit in bits:
                net = self.net(bit)
                self.port_nets.add(net)
                if direction == "input":
                    self.driver[net] = ("port", plain(bit))
                    if plain(name) in HELD_PORTS:
                        self.constants[net] = 0
                    else:
                        self.cuts["input:" + plain(bit)].append((net, 0))
                elif not UNCOMPARED_PORTS.match(plain(bit)):
                    self.output_ports[plain(bit)] = net
                    self.compares["output:" + plain(bit)] = net

        for cell_type, instance, pins in module.instances:
            self.add_instance(cell_type, instance, pins)
        self.order_cells()

    def net(self, name):
        index = self.index.get(name)
        if index is None:
            index = len(self.names)
            self.index[name] = index
            self.names.append(name)
            if name in ("1'b0", "1'b1"):
                self.constants[index] = int(name[-1])
                self.driver[index] = ("constant", name)
        return index

    def expand(self, cell, instance, pins):
        connections = {}
        for pin, nets in pins.items():
            if pin not in cell.directions:
                raise PatchError(f"{self.label}: {plain(instance)} ({cell.name}) has no pin {pin}")
            if not nets:
                continue
            if pin in cell.bus_types:
                first, last = cell.bus_types[pin]
                width = abs(first - last) + 1
                if len(nets) != width:
                    raise PatchError(f"{self.label}: {plain(instance)}/{pin} joins {len(nets)} nets to {width} bits")
                step = -1 if first >= last else 1
                for offset, net in enumerate(nets):
                    connections[f"{pin}[{first + step * offset}]"] = net
            elif len(nets) != 1:
                raise PatchError(f"{self.label}: {plain(instance)}/{pin} joins {len(nets)} nets to one pin")
            else:
                connections[pin] = nets[0]
        return connections

    def drive(self, net, instance, pin):
        if net in self.driver:
            raise PatchError(f"{self.label}: net {plain(self.names[net])} has two drivers, "
                             f"{self.driver[net][0]} and {instance}/{pin}")
        self.driver[net] = (instance, pin)

    def add_instance(self, cell_type, instance, pins):
        cell = self.cells.get(cell_type)
        if cell is None:
            raise PatchError(f"{self.label}: cell {cell_type} of {plain(instance)} is in no Liberty file")
        name = plain(instance)
        if name in self.instances:
            raise PatchError(f"{self.label}: instance {name} appears twice")
        nets = {pin: self.net(net) for pin, net in self.expand(cell, instance, pins).items()}
        self.instances[name] = (cell, nets)
        for pin, net in nets.items():
            if pin in cell.clock_pins or pin == cell.clocked_on:
                self.clock_nets.add(net)
        outputs = [pin for pin in nets if cell.directions[pin.split("[")[0]] == "output"]

        # Macros cut at their pins
        if cell.macro:
            self.macros[name] = cell
            for pin, net in sorted(nets.items()):
                if pin in outputs:
                    self.drive(net, name, pin)
                    self.cuts[f"macro:{name}/{pin}"].append((net, 0))
                elif pin.split("[")[0] not in cell.clock_pins:
                    self.compares[f"macro:{name}/{pin}"] = net
            return

        # Clock gates cut at the gated clock
        if cell.gate:
            if cell.enable_pin not in nets:
                raise PatchError(f"{self.label}: clock gate {name} has no enable connected")
            self.gates[name] = cell
            self.compares[f"gate:{name}"] = nets[cell.enable_pin]
            for pin in outputs:
                self.drive(nets[pin], name, pin)
                self.clock_nets.add(nets[pin])
                self.cuts[f"clock:{name}"].append((nets[pin], 0))
            return

        # Registers cut at their state
        if cell.state:
            if "D" not in nets:
                raise PatchError(f"{self.label}: register {name} has no D connected")
            capture = register_polarity(cell)
            self.registers[name] = (cell, capture)
            self.compares[f"register:{name}"] = nets["D"]
            for pin in outputs:
                self.drive(nets[pin], name, pin)
                self.cuts[f"register:{name}"].append((nets[pin], output_polarity(cell, pin, capture)))
            return

        if cell.latch or cell.statetable:
            raise PatchError(f"{self.label}: {name} is a {cell.name}, which is neither cut nor modelled")

        # Combinational cells
        expressions = {}
        for pin in outputs:
            if pin not in cell.functions:
                raise PatchError(f"{self.label}: {name} ({cell.name}) has no function for {pin}")
            template, reads = cell.template(pin)
            for token in reads:
                if cell.directions.get(token) != "input" or token not in nets:
                    raise PatchError(f"{self.label}: {name} ({cell.name}) leaves input {token} unconnected")
            used = list(dict.fromkeys(nets[token] for token in reads))
            expression = template.format_map({token: f"v[{nets[token]}]" for token in reads})
            expressions[pin] = (expression, used)
            self.drive(nets[pin], name, pin)
        self.combinational.append((name, nets, expressions))

    def is_combinational(self, name):
        cell = self.instances[name][0]
        return not (cell.macro or cell.gate or cell.state)

    # ------------------------------------------------------------------------
    # Order and code
    # ------------------------------------------------------------------------
    def order_cells(self):
        computed = {nets[pin]: position for position, (_, nets, expressions) in enumerate(self.combinational)
                    for pin in expressions}
        waiting = []
        consumers = defaultdict(list)
        for position, (_, _, expressions) in enumerate(self.combinational):
            inputs = {net for _, used in expressions.values() for net in used}
            for net in inputs:
                if net not in self.driver:
                    raise PatchError(f"{self.label}: net {plain(self.names[net])} is read but not driven")
            pending = {net for net in inputs if net in computed}
            for net in pending:
                consumers[net].append(position)
            waiting.append(len(pending))
        ready = [position for position, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            position = ready.pop()
            order.append(position)
            _, nets, expressions = self.combinational[position]
            for pin in expressions:
                for reader in consumers.get(nets[pin], ()):
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        ready.append(reader)
        if len(order) != len(self.combinational):
            stuck = min(self.combinational[position][0] for position, count in enumerate(waiting) if count)
            raise PatchError(f"{self.label}: combinational loop through {stuck}")
        self.order = order

        lines = ["def run(v, M):"]
        for net, value in sorted(self.constants.items()):
            lines.append(f"    v[{net}] = {'M' if value else '0'}")
        for position in order:
            _, nets, expressions = self.combinational[position]
            for pin, (expression, _) in expressions.items():
                lines.append(f"    v[{nets[pin]}] = {expression}")
        lines.append("    return v")
        scope = {}
        exec(compile("\n".join(lines), f"<{self.label}>", "exec"), scope)
        self.run = scope["run"]

    def simulate(self, seed, chunk):
        mask = (1 << WIDTH) - 1
        values = [0] * len(self.names)
        for key, pairs in self.cuts.items():
            value = random.Random(f"{seed}/{chunk}/{key}").getrandbits(WIDTH)
            for net, invert in pairs:
                values[net] = value ^ mask if invert else value
        return self.run(values, mask)

    # ------------------------------------------------------------------------
    # Structure
    # ------------------------------------------------------------------------
    def supports(self, bits):
        """Cut points behind every net, one bit for each."""
        support = [0] * len(self.names)
        for key, pairs in self.cuts.items():
            for net, _ in pairs:
                support[net] = 1 << bits[key]
        for position in self.order:
            _, nets, expressions = self.combinational[position]
            for pin, (_, used) in expressions.items():
                value = 0
                for net in used:
                    value |= support[net]
                support[nets[pin]] = value
        return support

    def buffer_depth(self):
        depth = [0] * len(self.names)
        for position in self.order:
            _, nets, expressions = self.combinational[position]
            for pin, (expression, used) in expressions.items():
                if len(used) == 1 and expression == f"v[{used[0]}]":
                    depth[nets[pin]] = depth[used[0]] + 1
        return depth

    def cut_key(self, net):
        source, pin = self.driver[net]
        if source == "port":
            return "input:" + pin
        cell = self.instances[source][0]
        if cell.state:
            return "register:" + source
        if cell.macro:
            return f"macro:{source}/{pin}"
        if cell.gate:
            return "clock:" + source
        return None

    def clock_source(self, net):
        """Clock port and clock gates behind a clock pin."""
        gates = []
        inverted = False
        for _ in range(10000):
            source, pin = self.driver.get(net, (None, None))
            if source is None or source == "constant":
                return {"port": None, "gates": gates, "inverted": inverted}
            if source == "port":
                return {"port": pin, "gates": gates, "inverted": inverted}
            cell, nets = self.instances[source]
            inputs = [name for name in cell.inputs() if name in nets]
            if cell.gate:
                gates.append(source)
                clocks = sorted(name for name in inputs if name in cell.clock_pins) or \
                    sorted(name for name in inputs if name != cell.enable_pin and name not in SCAN_ENABLE_PINS)
                net = nets[clocks[0]]
                continue
            function = cell.functions.get(pin, "").replace(" ", "").strip("()")
            if cell.macro or cell.state or len(inputs) != 1 or function.lstrip("!") != inputs[0]:
                return {"port": None, "gates": gates, "inverted": inverted, "cell": source}
            inverted ^= function.startswith("!")
            net = nets[inputs[0]]
        raise PatchError(f"{self.label}: the clock path of {plain(self.names[net])} does not end")


# ============================================================================
# Signatures
# ============================================================================
class Signatures:
    """Digest, polarity and count of ones of every net over all chunks."""

    def __init__(self, design, seed, chunks):
        mask = (1 << WIDTH) - 1
        size = WIDTH // 8
        count = len(design.names)
        hashers = [hashlib.blake2b(digest_size=16) for _ in range(count)]
        self.polarity = [0] * count
        self.ones = [0] * count
        for chunk in range(chunks):
            values = design.simulate(seed, chunk)
            for net in range(count):
                value = values[net]
                if chunk == 0:
                    self.polarity[net] = value & 1
                self.ones[net] += value.bit_count()
                hashers[net].update((value ^ mask if self.polarity[net] else value).to_bytes(size, "little"))
        self.digest = [hasher.digest() for hasher in hashers]
        self.total = chunks * WIDTH

    def balanced(self, net):
        low = BALANCE * self.total
        return low <= self.ones[net] <= self.total - low

    def same(self, net, other, other_net):
        return self.digest[net] == other.digest[other_net] and self.polarity[net] == other.polarity[other_net]


# ============================================================================
# Patch
# ============================================================================
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def match_registers(base_module, new_module):
    """NEW registers whose name differs from BASE's only in the cell suffix."""
    def registers(module):
        return {plain(instance) for cell_type, instance, _ in module.instances if cell_type.startswith(("DFF", "SDF"))}

    base_names = registers(base_module)
    new_names = registers(new_module)
    stems = defaultdict(list)
    for name in sorted(base_names - new_names):
        stems[REGISTER_SUFFIX.sub("", name)].append(name)
    renamed = {}
    for name in sorted(new_names - base_names):
        candidates = stems.get(REGISTER_SUFFIX.sub("", name), [])
        if len(candidates) == 1:
            renamed[name] = candidates.pop()
    if not renamed:
        return new_module, renamed
    module = Module(new_module.name)
    module.port_order, module.directions, module.ranges = \
        new_module.port_order, new_module.directions, new_module.ranges
    for cell_type, instance, pins in new_module.instances:
        target = renamed.get(plain(instance))
        module.instances.append((cell_type, "\\" + target if target else instance, pins))
    return module, renamed


class Patch:
    def __init__(self, base, new, base_signatures, new_signatures):
        self.base = base
        self.new = new
        keys = sorted(set(base.cuts) | set(new.cuts))
        bits = {key: position for position, key in enumerate(keys)}
        self.bits = bits
        self.base_support = base.supports(bits)
        self.new_support = new.supports(bits)
        self.base_signatures = base_signatures
        self.new_signatures = new_signatures

        # Compare points
        # A NEW point that reads a cut point outside BASE's cone is changed even
        # where simulation agrees, because the difference may need a rare pattern.
        # A narrower cone with equal signatures is taken as redundancy that one
        # synthesis run removed and the other kept.
        self.changed = []
        self.created = []
        self.narrowed = []
        for key in sorted(new.compares):
            net = new.compares[key]
            base_net = base.compares.get(key)
            if base_net is None:
                self.created.append(key)
            elif not new_signatures.same(net, base_signatures, base_net) \
                    or self.new_support[net] & ~self.base_support[base_net]:
                self.changed.append(key)
            elif self.new_support[net] != self.base_support[base_net]:
                self.narrowed.append(key)
        self.removed = sorted(key for key in base.compares if key not in new.compares)

        # BASE nets by signature, the one nearest its driver first
        depth = base.buffer_depth()
        self.candidates = defaultdict(list)
        for net in range(len(base.names)):
            if net in base.clock_nets or not base_signatures.balanced(net):
                continue
            order = (net in base.port_nets, depth[net], plain(base.names[net]))
            self.candidates[base_signatures.digest[net]].append((order, net))
        for entries in self.candidates.values():
            entries.sort()

        # Rare BASE nets by support, for the full truth tables
        self.rare_candidates = defaultdict(list)
        for net in range(len(base.names)):
            support = self.base_support[net]
            if net in base.clock_nets or base_signatures.balanced(net) or not support \
                    or support.bit_count() > RARE_SUPPORT:
                continue
            order = (net in base.port_nets, depth[net], plain(base.names[net]))
            self.rare_candidates[support].append((order, net))
        for entries in self.rare_candidates.values():
            entries.sort()

        # Fan-in walk from every changed or new compare point
        self.mapped = {}
        self.built = set()
        for key in self.changed + self.created:
            stack = [new.compares[key]]
            while stack:
                net = stack.pop()
                if net in self.mapped or net in self.built:
                    continue
                source, _ = new.driver[net]
                found = self.reuse(net)
                if found:
                    self.mapped[net] = found
                elif source == "constant":
                    raise PatchError(f"{new.label}: constant {new.names[net]} reaches a changed point")
                elif source == "port" or not new.is_combinational(source):
                    self.mapped[net] = self.cut_source(net)
                else:
                    self.built.add(net)
                    cell, nets = new.instances[source]
                    for pin in sorted(nets, reverse=True):
                        if cell.directions[pin.split("[")[0]] == "input":
                            stack.append(nets[pin])

    def reuse(self, net):
        """(kind, BASE net, inverted) for a NEW net that BASE already has."""
        # Rare signals such as address decodes look like constants to random
        # patterns, so they are rebuilt in the patch and never matched.
        signatures = self.new_signatures
        if not signatures.balanced(net):
            return self.reuse_rare(net)
        for _, base_net in self.candidates.get(signatures.digest[net], ()):
            if self.base_support[base_net] == self.new_support[net]:
                return ("net", base_net, signatures.polarity[net] != self.base_signatures.polarity[base_net])
        return None

    def reuse_rare(self, net):
        """A BASE net of the same support whose full truth table equals that of a
        rare NEW net, or its complement."""
        support = self.new_support[net]
        entries = self.rare_candidates.get(support)
        if not entries:
            return None
        value, mask = self.truth_table(self.new, support, [net])[net]
        tables = self.truth_table(self.base, support, [base_net for _, base_net in entries])
        for _, base_net in entries:
            if tables[base_net][0] == value:
                return ("net", base_net, False)
            if tables[base_net][0] == value ^ mask:
                return ("net", base_net, True)
        return None

    def truth_table(self, design, support, nets):
        """Values of NETS of DESIGN over all patterns of the cut points in
        SUPPORT, from their cones alone."""
        if not hasattr(design, "position"):
            design.position = {nets_of[pin]: position for position, (_, nets_of, expressions)
                               in enumerate(design.combinational) for pin in expressions}
            design.rank = {position: rank for rank, position in enumerate(design.order)}
        positions = [bit for bit in range(support.bit_length()) if support >> bit & 1]
        width = 1 << len(positions)
        mask = (1 << width) - 1
        patterns = {}
        for variable, bit in enumerate(positions):
            run = 1 << variable
            value = ((1 << run) - 1) << run
            span = 2 * run
            while span < width:
                value |= value << span
                span *= 2
            patterns[bit] = value & mask
        cut_values = {}
        for cut, pairs in design.cuts.items():
            value = patterns.get(self.bits[cut], 0)
            for cut_net, invert in pairs:
                cut_values[cut_net] = value ^ mask if invert else value

        cone = set()
        stack = list(nets)
        while stack:
            current = stack.pop()
            position = design.position.get(current)
            if position is None or position in cone:
                continue
            cone.add(position)
            for _, used in design.combinational[position][2].values():
                stack.extend(used)
        values = dict(cut_values)
        for net, constant in design.constants.items():
            values[net] = mask if constant else 0
        for position in sorted(cone, key=design.rank.get):
            _, nets_of, expressions = design.combinational[position]
            for pin, (expression, used) in expressions.items():
                values[nets_of[pin]] = eval(expression, {"M": mask}, {"v": values})
        return {net: (values.get(net, 0), mask) for net in nets}

    def cut_source(self, net):
        """BASE net, BASE pin or new register behind a cut point of NEW."""
        base, new = self.base, self.new
        source, pin = new.driver[net]
        if source == "port" and pin in HELD_PORTS:
            if pin not in base.index:
                raise PatchError(f"{base.label}: no port {pin}")
            return ("net", base.index[pin], False)
        key = new.cut_key(net)
        polarity = dict(new.cuts[key])[net]
        if key in base.cuts:
            for base_net, base_polarity in base.cuts[key]:
                if base_polarity == polarity:
                    return ("net", base_net, False)
            return ("net", base.cuts[key][0][0], True)
        if key.startswith("register:") and source in base.registers:
            cell, capture = base.registers[source]
            output = cell.outputs()[0]
            return ("pin", f"{source}/{output}", output_polarity(cell, output, capture) != polarity)
        if key.startswith("register:"):
            return ("new", source, False)
        raise PatchError(f"{new.label}: {key} has no counterpart in {base.label}")


# ----------------------------------------------------------------------------
# Patch files
# ----------------------------------------------------------------------------
def write_patch(folder, patch, settings):
    base, new = patch.base, patch.new
    os.makedirs(folder, exist_ok=True)

    # Inputs, one for each BASE net, pin or new register
    sources = {}
    inputs = []
    for net in sorted(patch.mapped, key=lambda net: new.names[net]):
        kind, target, _ = patch.mapped[net]
        if (kind, target) in sources:
            continue
        entry = {"port": f"in_{len(inputs)}"}
        if kind == "net":
            entry["net"] = plain(base.names[target])
            entry["driver"] = "/".join(base.driver[target])
        elif kind == "pin":
            entry["pin"] = target
        else:
            entry.update({"new_register": target, "pin": "QN"})
        entry["inverted"] = False
        sources[(kind, target)] = entry
        inputs.append(entry)

    def value(net):
        """Identity of the patch's signal for a NEW net."""
        if net in patch.built:
            return ("built", net)
        kind, target, inverted = patch.mapped[net]
        return ("inverted" if inverted else "direct", sources[(kind, target)]["port"])

    # Outputs, one for each patch signal that a compare point takes
    outputs = {}
    points = []
    for key in patch.changed + patch.created:
        net = new.compares[key]
        signal = value(net)
        entry = {"point": key}
        if signal[0] == "direct":
            kind, target, _ = patch.mapped[net]
            if kind == "net":
                entry["net"] = plain(base.names[target])
            else:
                entry["input"] = signal[1]
        else:
            outputs.setdefault(signal, f"out_{len(outputs)}")
            entry["output"] = outputs[signal]
        points.append(entry)

    # Net names inside the patch
    inverters = {}
    for signal in sorted({value(net) for net in patch.mapped if value(net)[0] == "inverted"}):
        inverters[signal[1]] = outputs.get(signal, signal[1] + "_inverted")
        next(entry for entry in inputs if entry["port"] == signal[1])["inverted"] = True

    def name(net):
        signal = value(net)
        if signal[0] == "built":
            return outputs.get(signal, new.names[net])
        if signal[0] == "direct":
            return signal[1]
        return inverters[signal[1]]

    cells = sorted({new.driver[net][0] for net in patch.built})
    output_names = set(outputs.values())
    wires = sorted({name(net) for net in patch.built} | set(inverters.values()))
    lines = [f"// eco_patch.py: {len(cells)} cells of {os.path.basename(settings['new'])}",
             f"// against {os.path.basename(settings['base'])}",
             "module eco_patch ("]
    ports = [entry["port"] for entry in inputs] + list(outputs.values())
    rows = [", ".join(ports[start:start + 8]) for start in range(0, len(ports), 8)]
    lines.append("    " + ",\n    ".join(rows) + ");")
    lines += [f"  input {entry['port']};" for entry in inputs]
    lines += [f"  output {port};" for port in outputs.values()]
    lines += [f"  wire {verilog_name(wire)};" for wire in wires if wire not in output_names]
    for position, (port, target) in enumerate(sorted(inverters.items())):
        lines.append(f"  {INVERTER} eco_inverter_{position} (.A({port}), .Y({verilog_name(target)}));")
    for instance in cells:
        cell, nets = new.instances[instance]
        connections = []
        for pin in sorted(nets):
            if cell.directions[pin] == "output" and nets[pin] not in patch.built:
                continue
            connections.append(f".{pin}({verilog_name(name(nets[pin]))})")
        lines.append(f"  {cell.name} {verilog_name(chr(92) + instance)} ({', '.join(connections)});")
    lines.append("endmodule")
    with open(os.path.join(folder, "patch.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Reconnections in BASE
    created = set(patch.created)
    changed = []
    for entry in points:
        if entry["point"] in created:
            continue
        kind, point = entry["point"].split(":", 1)
        if kind == "register":
            place = {"instance": point, "pin": "D"}
        elif kind == "macro":
            place = {"instance": point.split("/")[0], "pin": point.split("/", 1)[1]}
        elif kind == "gate":
            place = {"instance": point, "pin": base.gates[point].enable_pin}
        else:
            place = output_buffer(base, point)
        changed.append({**place, **entry})

    # New registers
    registers = []
    for entry in points:
        if entry["point"] not in created or not entry["point"].startswith("register:"):
            continue
        register = entry["point"].split(":", 1)[1]
        cell, nets = new.instances[register]
        quiet = next((item["port"] for item in inputs if item.get("new_register") == register), None)
        registers.append({"name": register, "cell": cell.name,
                          "d": {item: entry[item] for item in ("output", "net", "input") if item in entry},
                          "qn": quiet, "clock": new.clock_source(nets[cell.clocked_on])})

    description = {
        "base": settings["base"],
        "new": settings["new"],
        "top": settings["top"],
        "seed": settings["seed"],
        "patterns": settings["chunks"] * WIDTH,
        "changed": changed,
        "new_registers": registers,
        "new_points": [entry for entry in points if entry["point"] in created
                       and not entry["point"].startswith("register:")],
        "removed_registers": [key.split(":", 1)[1] for key in patch.removed if key.startswith("register:")],
        "removed_points": [key for key in patch.removed if not key.startswith("register:")],
        "renamed_registers": settings["renamed"],
        "narrowed": patch.narrowed,
        "clock_changes": settings["clock_changes"],
        "inputs": inputs,
        "counts": {
            "compare_points": len(new.compares),
            "changed": len(changed),
            "new_registers": len(registers),
            "new_points": len(patch.created) - len(registers),
            "removed_registers": sum(key.startswith("register:") for key in patch.removed),
            "narrowed": len(patch.narrowed),
            "cells": len(cells),
            "inverters": len(inverters),
            "inputs": len(inputs),
            "outputs": len(outputs),
        },
    }
    with open(os.path.join(folder, "patch.json"), "w") as handle:
        json.dump(description, handle, indent=2)
        handle.write("\n")
    return description


def output_buffer(base, port):
    """The buffer input that feeds an output port, or the port itself."""
    driver, pin = base.driver.get(base.output_ports[port], (None, None))
    if driver in base.instances:
        cell, nets = base.instances[driver]
        inputs = [name for name in cell.inputs() if name in nets]
        if len(inputs) == 1 and cell.functions.get(pin, "").replace(" ", "").strip("()") == inputs[0]:
            return {"instance": driver, "pin": inputs[0]}
    return {"instance": None, "port": port}


def clock_changes(base, new):
    changes = []
    for name in sorted(set(base.registers) & set(new.registers)):
        base_cell, base_nets = base.instances[name]
        new_cell, new_nets = new.instances[name]
        before = base.clock_source(base_nets[base_cell.clocked_on])
        after = new.clock_source(new_nets[new_cell.clocked_on])
        if (before["port"], before["gates"], before["inverted"]) != (after["port"], after["gates"], after["inverted"]):
            changes.append({"register": name, "base": before, "new": after})
    return changes


# ============================================================================
# Splice check
# ============================================================================
def splice(base_module, patch_module, description, cells):
    """BASE with the patch instantiated flat and its reconnections made."""
    original = {}
    for cell_type, instance, pins in base_module.instances:
        for nets in pins.values():
            for net in nets:
                original.setdefault(plain(net), net)
    for name in base_module.port_order:
        original.setdefault(plain(name), name)

    def base_net(name):
        if name in original:
            return original[name]
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name):
            return name
        raise PatchError(f"patch.json names net {name}, which the base netlist does not hold")

    def inner(name):
        return "\\eco_patch/" + plain(name)

    instances = {plain(instance): [cell_type, instance, {pin: list(nets) for pin, nets in pins.items()}]
                 for cell_type, instance, pins in base_module.instances}
    order = [plain(instance) for _, instance, _ in base_module.instances]

    def reconnect(instance, pin, net):
        if instance not in instances:
            raise PatchError(f"patch.json names instance {instance}, which the base netlist does not hold")
        cell_type, _, pins = instances[instance]
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if bus and bus.group(1) in cells[cell_type].bus_types:
            first, last = cells[cell_type].bus_types[bus.group(1)]
            offset = first - int(bus.group(2)) if first >= last else int(bus.group(2)) - first
            pins[bus.group(1)][offset] = net
        else:
            pins[pin] = [net]

    # Patch inputs
    renamed = {}
    for entry in description["inputs"]:
        if "net" in entry:
            renamed[entry["port"]] = base_net(entry["net"])
        elif "new_register" in entry:
            renamed[entry["port"]] = inner(entry["port"])
        else:
            renamed[entry["port"]] = inner(entry["port"])
            instance, pin = entry["pin"].rsplit("/", 1)
            reconnect(instance, pin, inner(entry["port"]))

    def target(entry):
        if "output" in entry:
            return inner(entry["output"])
        if "input" in entry:
            return renamed[entry["input"]]
        return base_net(entry["net"])

    # Patch cells
    added = []
    for cell_type, instance, pins in patch_module.instances:
        connected = {pin: [renamed.get(plain(net), inner(net)) for net in nets] for pin, nets in pins.items()}
        added.append((cell_type, inner(instance), connected))

    # Reconnections and new registers
    overrides = {}
    for entry in description["changed"]:
        if entry["instance"] is None:
            overrides["output:" + entry["port"]] = target(entry)
        else:
            reconnect(entry["instance"], entry["pin"], target(entry))
    for entry in description["new_points"]:
        raise PatchError(f"patch.json: new compare point {entry['point']} cannot be spliced")
    for register in description["new_registers"]:
        cell = cells[register["cell"]]
        clock = register["clock"]["port"]
        pins = {"D": [target(register["d"])], cell.clocked_on: [base_net(clock) if clock else "1'b0"]}
        if register["qn"]:
            pins["QN"] = [renamed[register["qn"]]]
        for pin in cell.inputs():
            if pin not in pins:
                pins[pin] = ["1'b0"]
        added.append((register["cell"], "\\" + register["name"], pins))

    module = Module(base_module.name)
    module.port_order, module.directions, module.ranges = \
        base_module.port_order, base_module.directions, base_module.ranges
    module.instances = [tuple(instances[name]) for name in order] + added
    return module, overrides


def verify(base_module, new, patch_module, description, cells, seed, chunks):
    module, overrides = splice(base_module, patch_module, description, cells)
    spliced = Design("spliced base", module, cells)
    for key, net in overrides.items():
        spliced.compares[key] = spliced.index[net]
    missing = sorted(key for key in new.compares if key not in spliced.compares)
    if missing:
        raise PatchError(f"the spliced base has no compare point {missing[0]} ({len(missing)} in all)")
    failed = set()
    for chunk in range(chunks):
        new_values = new.simulate(seed, chunk)
        spliced_values = spliced.simulate(seed, chunk)
        for key, net in new.compares.items():
            if new_values[net] != spliced_values[spliced.compares[key]]:
                failed.add(key)
    return len(new.compares), sorted(failed)


def write_module(module, path):
    """A flat netlist of MODULE, as read_verilog reads it back."""
    def bit(net):
        match = re.fullmatch(r"(.+)\[(\d+)\]", net)
        if net.startswith("1'b") or (match and match.group(1) in module.ranges):
            return net if net.startswith("1'b") else f"{verilog_name(match.group(1))}[{match.group(2)}]"
        return verilog_name(net)

    declared = set(module.port_order)
    wires = []
    for _, _, pins in module.instances:
        for nets in pins.values():
            for net in nets:
                match = re.fullmatch(r"(.+)\[(\d+)\]", net)
                name = match.group(1) if match and match.group(1) in module.ranges else net
                if name not in declared and not name.startswith("1'b"):
                    declared.add(name)
                    wires.append(name)
    lines = [f"module {module.name} ({', '.join(verilog_name(name) for name in module.port_order)});"]
    for name in module.port_order:
        span = module.ranges.get(name)
        lines.append(f"  {module.directions[name]} {f'[{span[0]}:{span[1]}] ' if span else ''}{verilog_name(name)};")
    for name in wires:
        span = module.ranges.get(name)
        lines.append(f"  wire {f'[{span[0]}:{span[1]}] ' if span else ''}{verilog_name(name)};")
    for cell_type, instance, pins in module.instances:
        connections = []
        for pin, nets in pins.items():
            text = bit(nets[0]) if len(nets) == 1 else "{" + ", ".join(bit(net) for net in nets) + "}"
            connections.append(f".{pin}({text if nets else ''})")
        lines.append(f"  {cell_type} {verilog_name(instance)} ({', '.join(connections)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Functional patch of a changed netlist against the layout's.")
    parser.add_argument("base", help="routed netlist")
    parser.add_argument("new", help="netlist of the changed RTL")
    parser.add_argument("folder", help="output folder for patch.v and patch.json")
    parser.add_argument("--top", default="rodeo_rfc")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--chunks", type=int, default=CHUNKS, help=f"chunks of {WIDTH} patterns")
    parser.add_argument("--liberty", nargs="+", help="standard cell libraries")
    parser.add_argument("--macro-liberty", nargs="+", help="macro libraries, cut at their pins")
    parser.add_argument("--verify-only", action="store_true", help="check the folder's patch again")
    parser.add_argument("--spliced", help="write the base netlist with the patch spliced in to this file")
    arguments = parser.parse_args()
    started = time.time()

    try:
        standard, macros = default_libraries() if not (arguments.liberty and arguments.macro_liberty) else ([], [])
        cells = {}
        for path in arguments.liberty or standard:
            read_liberty(path, cells, macro=False)
        for path in arguments.macro_liberty or macros:
            read_liberty(path, cells, macro=True)
        if INVERTER not in cells:
            raise PatchError(f"no Liberty file holds {INVERTER}")
        print(f"eco_patch: {len(cells)} library cells read in {time.time() - started:.1f} s")

        base_module = read_verilog(arguments.base, arguments.top)
        new_module, renamed = match_registers(base_module, read_verilog(arguments.new, arguments.top))
        base = Design("base", base_module, cells)
        new = Design("new", new_module, cells)
        print(f"eco_patch: base {len(base.instances)} cells, {len(base.registers)} registers; "
              f"new {len(new.instances)} cells, {len(new.registers)} registers; "
              f"{len(new.compares)} compare points ({time.time() - started:.1f} s)")

        if not arguments.verify_only:
            base_signatures = Signatures(base, arguments.seed, arguments.chunks)
            new_signatures = Signatures(new, arguments.seed, arguments.chunks)
            patch = Patch(base, new, base_signatures, new_signatures)
            settings = {"base": arguments.base, "new": arguments.new, "top": arguments.top,
                        "seed": arguments.seed, "chunks": arguments.chunks, "renamed": renamed,
                        "clock_changes": clock_changes(base, new)}
            description = write_patch(arguments.folder, patch, settings)
            counts = description["counts"]
            print(f"eco_patch: {counts['changed']} changed and {counts['new_registers']} new registers "
                  f"or points of {counts['compare_points']}, {counts['removed_registers']} removed registers, "
                  f"{counts['narrowed']} equal with a narrower cone")
            for entry in description["changed"]:
                print(f"  changed  {entry['point']}")
            for entry in description["new_registers"]:
                print(f"  new      register:{entry['name']} (clock {entry['clock']['port']}"
                      f"{' through ' + ', '.join(entry['clock']['gates']) if entry['clock']['gates'] else ''})")
            for entry in description["new_points"]:
                print(f"  new      {entry['point']}")
            for name in description["removed_registers"]:
                print(f"  removed  register:{name}")
            for entry in description["clock_changes"]:
                print(f"  clock    register:{entry['register']}")
            print(f"eco_patch: patch of {counts['cells']} cells and {counts['inverters']} inverters, "
                  f"{counts['inputs']} inputs, {counts['outputs']} outputs in {arguments.folder} "
                  f"({time.time() - started:.1f} s)")

        with open(os.path.join(arguments.folder, "patch.json")) as handle:
            description = json.load(handle)
        patch_module = read_verilog(os.path.join(arguments.folder, "patch.v"), "eco_patch")
        verify_seed = description["seed"] + 1000
        points, failed = verify(base_module, new, patch_module, description, cells, verify_seed, arguments.chunks)
        if arguments.spliced and not failed:
            module, overrides = splice(base_module, patch_module, description, cells)
            if overrides:
                raise PatchError("a patch that drives an output port cannot be written as a netlist")
            write_module(module, arguments.spliced)
            # The file is read back and simulated against NEW on its own
            points, failed = verify(read_verilog(arguments.spliced, arguments.top), new, Module("eco_patch"),
                                    {"inputs": [], "changed": [], "new_points": [], "new_registers": []},
                                    cells, verify_seed, arguments.chunks)
            print(f"eco_patch: {arguments.spliced} written, {len(module.instances)} cells")
    except (PatchError, OSError) as error:
        print(f"eco_patch: {error}")
        print("FAIL eco_patch")
        return 1

    for key in failed[:20]:
        print(f"  disagrees  {key}")
    elapsed = time.time() - started
    if failed:
        print(f"eco_patch: {len(failed)} of {points} compare points disagree with the patch spliced in "
              f"(seed {verify_seed}, {arguments.chunks * WIDTH} patterns, {elapsed:.1f} s)")
        print("FAIL eco_patch")
        return 1
    print(f"eco_patch: all {points} compare points agree with the patch spliced in "
          f"(seed {verify_seed}, {arguments.chunks * WIDTH} patterns, {elapsed:.1f} s)")
    print("PASS eco_patch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
