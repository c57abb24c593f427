#!/usr/bin/env python3
# ============================================================================
# liberty_table.py : port timing of the hand-off Liberty views
# ============================================================================
"""Print the port timing of the slow and fast views as reStructuredText.

    liberty_table.py SLOW.lib FAST.lib [--report REPORT.json]
                     [--slew PS] [--load FF]

Every table of the views is read at one operating point: clock and data
transitions of --slew ps and an output load of --load fF beyond the
output's own capacitance. Inputs and outputs get a table each. Setup and
hold are the largest of each interface's pins, rise or fall. Clock to
output is the latest of the late groups and the earliest of the early
groups; the router writes the early times into the timing groups that
carry an sdf_cond. With the sign-off report, a table of the mean clock
arrivals comes first, and each interface also gets the bounds that its
budget sets at the pin, counted from the mean arrival at SS and FF.

The script stops with an error on any statement it cannot parse, on a pin
that belongs to no interface, on an interface without pins and on a timed
pin without the arcs of its direction.
"""

import argparse
import json
import re
import sys

from rst_table import table

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------
# Name, direction, clock, budget in ps, pin patterns. The budgets of the
# resets and scan pins are those of the functional constraints.
INTERFACES = [
    ("FFT inputs",            "in",  "clk",  320,  [r"fft_tvalid", r"fft_tdata\[\d+\]", r"fft_tuser\[\d+\]"]),
    ("FFT output",            "out", "clk",  320,  [r"fft_tready"]),
    ("FEQ outputs",           "out", "clk",  445,  [r"feq_tvalid", r"feq_tdata\[\d+\]", r"feq_tuser\[\d+\]"]),
    ("Decision inputs",       "in",  "clk",  445,  [r"dec_tvalid", r"dec_tdata\[\d+\]", r"dec_tuser\[\d+\]"]),
    ("Decision output",       "out", "clk",  445,  [r"dec_tready"]),
    ("APB inputs",            "in",  "pclk", 1800, [r"apb_paddr\[\d+\]", r"apb_psel", r"apb_penable",
                                                    r"apb_pwrite", r"apb_pwdata\[\d+\]"]),
    ("APB outputs",           "out", "pclk", 1800, [r"apb_prdata\[\d+\]", r"apb_pready", r"apb_pslverr"]),
    ("Core reset",            "in",  "clk",  445,  [r"rst_n"]),
    ("APB reset",             "in",  "pclk", 1800, [r"presetn"]),
    ("Scan inputs 0 to 14",   "in",  "clk",  445,  [r"scan_in\[([0-9]|1[0-4])\]"]),
    ("Scan input 15",         "in",  "pclk", 1800, [r"scan_in\[15\]"]),
    ("Scan outputs 0 to 14",  "out", "clk",  445,  [r"scan_out\[([0-9]|1[0-4])\]"]),
    ("Scan output 15",        "out", "pclk", 1800, [r"scan_out\[15\]"]),
]

CLOCKS = {"clk": 889, "pclk": 4000}
SETUP_UNCERTAINTY = 27
HOLD_UNCERTAINTY = 8

# Pins that carry no arc by design: the unread address bits and the mode
# pins, which the functional constraints hold constant.
UNTIMED = {"apb_paddr[0]", "apb_paddr[1]", "scan_en", "scan_mode"}


class LibertyError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+|\\\r?\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\\n]|\\.)*")
  | (?P<punct>[{}():;,])
  | (?P<word>[^\s{}():;,"\\/]+)
""", re.S | re.X)


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attribute(self, name, default=None):
        return self.attributes.get(name, default)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind in ("word", "punct", "string"):
            tokens.append((value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text, path):
    tokens = tokenize(text, path)
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens):
            raise LibertyError(f"{path}: ends where '{value}' was expected")
        token, line = tokens[index]
        if token != value:
            raise LibertyError(f"{path}:{line}: '{value}' expected, found '{token}'")
        index += 1

    def statement(parent):
        nonlocal index
        name, line = tokens[index]
        if not re.match(r"^[A-Za-z_][\w.]*$", name):
            raise LibertyError(f"{path}:{line}: '{name}' cannot start a statement")
        index += 1
        if index >= len(tokens):
            raise LibertyError(f"{path}:{line}: '{name}' is cut off")
        token, _ = tokens[index]
        if token == ":":
            index += 1
            if index >= len(tokens):
                raise LibertyError(f"{path}:{line}: '{name}' is cut off")
            value, _ = tokens[index]
            if value in "{}();:,":
                raise LibertyError(f"{path}:{line}: '{name}' has no value")
            index += 1
            expect(";")
            parent.attributes[name] = unquote(value)
            return
        if token != "(":
            raise LibertyError(f"{path}:{line}: ':' or '(' expected after '{name}', found '{token}'")
        index += 1
        args = []
        while True:
            if index >= len(tokens):
                raise LibertyError(f"{path}: ends inside the arguments of '{name}' (line {line})")
            value, value_line = tokens[index]
            if value == ")":
                break
            if value == ",":
                index += 1
                continue
            if value in "{}(;:":
                raise LibertyError(f"{path}:{value_line}: '{value}' inside the arguments of '{name}'")
            args.append(unquote(value))
            index += 1
        index += 1
        if index < len(tokens) and tokens[index][0] == "{":
            index += 1
            group = Group(name, args, line)
            while index < len(tokens) and tokens[index][0] != "}":
                statement(group)
            if index >= len(tokens):
                raise LibertyError(f"{path}: ends inside the group '{name}' of line {line}")
            expect("}")
            parent.groups.append(group)
        else:
            expect(";")
            parent.complex.setdefault(name, []).append(args)

    root = Group("file", [], 0)
    while index < len(tokens):
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: {len(libraries)} library groups, one expected")
    return libraries[0]


def numbers(text, where):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise LibertyError(f"{where}: '{text}' is not a list of numbers") from None


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
class Table:
    def __init__(self, group, templates, where):
        self.where = f"{where}, {group.kind} (line {group.line})"
        template_name = group.name()
        rows = group.complex.get("values")
        if not rows or len(rows) != 1:
            raise LibertyError(f"{self.where}: no values")
        values = [numbers(row, self.where) for row in rows[0]]
        if template_name == "scalar":
            self.variables, self.indices = [], []
        else:
            if template_name not in templates:
                raise LibertyError(f"{self.where}: template '{template_name}' is not defined")
            template = templates[template_name]
            self.variables = [template.attribute(f"variable_{n}") for n in (1, 2)
                              if template.attribute(f"variable_{n}")]
            self.indices = []
            for number in range(1, len(self.variables) + 1):
                source = group.complex.get(f"index_{number}") or template.complex.get(f"index_{number}")
                if not source:
                    raise LibertyError(f"{self.where}: no index_{number}")
                self.indices.append(numbers(source[0][0], self.where))
        shape = [len(index) for index in self.indices]
        if len(shape) == 0 and (len(values) != 1 or len(values[0]) != 1):
            raise LibertyError(f"{self.where}: a scalar with {sum(map(len, values))} values")
        if len(shape) == 1:
            values = [value for row in values for value in row]
            if len(values) != shape[0]:
                raise LibertyError(f"{self.where}: {len(values)} values for an index of {shape[0]}")
        if len(shape) == 2:
            if len(values) != shape[0] or any(len(row) != shape[1] for row in values):
                raise LibertyError(f"{self.where}: values do not fill {shape[0]} x {shape[1]}")
        self.values = values

    def at(self, point):
        if not self.variables:
            return self.values[0][0]
        coordinates = []
        for variable, index in zip(self.variables, self.indices):
            if variable not in point:
                raise LibertyError(f"{self.where}: no operating point for '{variable}'")
            value = point[variable]
            if not index[0] <= value <= index[-1]:
                raise LibertyError(f"{self.where}: {variable} {value} lies outside {index[0]} to {index[-1]}")
            coordinates.append(interval(index, value))
        if len(coordinates) == 1:
            (low, high, weight), = coordinates
            return self.values[low] * (1 - weight) + self.values[high] * weight
        (row_low, row_high, row_weight), (column_low, column_high, column_weight) = coordinates
        total = 0.0
        for row, row_share in ((row_low, 1 - row_weight), (row_high, row_weight)):
            for column, column_share in ((column_low, 1 - column_weight), (column_high, column_weight)):
                total += self.values[row][column] * row_share * column_share
        return total


def interval(index, value):
    if len(index) == 1:
        return 0, 0, 0.0
    for low in range(len(index) - 1):
        if index[low] <= value <= index[low + 1]:
            span = index[low + 1] - index[low]
            return low, low + 1, (value - index[low]) / span if span else 0.0
    raise LibertyError(f"index {index} is not in rising order")


# ----------------------------------------------------------------------------
# Arcs of one view
# ----------------------------------------------------------------------------
def read_view(path, point):
    with open(path) as handle:
        library = parse(handle.read(), path)
    if library.attribute("time_unit") != "1ps":
        raise LibertyError(f"{path}: time unit {library.attribute('time_unit')}, 1ps expected")
    load_unit = library.complex.get("capacitive_load_unit")
    if load_unit != [["1", "fF"]]:
        raise LibertyError(f"{path}: capacitive load unit {load_unit}, (1,fF) expected")
    templates = {group.name(): group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, one expected")

    pins = {}
    for pin in cells[0].children("pin") + [p for bus in cells[0].children("bus") for p in bus.children("pin")]:
        pins[pin.name()] = pin

    arcs = {}
    for name, pin in pins.items():
        where = f"{path}, pin {name}"
        # An output's own wire stands in its capacitance, and the load index
        # of its tables starts there, so the chip's load is added to it.
        try:
            own_load = float(pin.attribute("capacitance", "0"))
        except ValueError:
            raise LibertyError(f"{where}: capacitance '{pin.attribute('capacitance')}' is no number") from None
        found = {"setup": [], "hold": [], "late": [], "early": [], "clock": pin.attribute("clock") == "true",
                 "direction": pin.attribute("direction"), "related": set()}
        for timing in pin.children("timing"):
            kind = timing.attribute("timing_type")
            related = timing.attribute("related_pin")
            tables = {group.kind: Table(group, templates, where) for group in timing.groups}
            if kind in ("setup_rising", "hold_rising"):
                found["related"].add(related)
                key = kind.split("_")[0]
                for table in ("rise_constraint", "fall_constraint"):
                    if table not in tables:
                        raise LibertyError(f"{where}: {kind} without {table}")
                    found[key].append(tables[table].at({"related_pin_transition": point["slew"],
                                                        "constrained_pin_transition": point["slew"]}))
            elif kind == "rising_edge":
                found["related"].add(related)
                key = "early" if timing.attribute("sdf_cond") is not None else "late"
                for table in ("cell_rise", "cell_fall"):
                    if table not in tables:
                        raise LibertyError(f"{where}: rising_edge without {table}")
                    found[key].append(tables[table].at({"input_net_transition": point["slew"],
                                                        "total_output_net_capacitance": own_load + point["load"]}))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                found[kind] = max(tables[table].at({"input_net_transition": point["slew"]})
                                  for table in ("cell_rise", "cell_fall"))
            elif kind in ("min_pulse_width", "minimum_period"):
                continue
            else:
                raise LibertyError(f"{where}: timing type '{kind}' is not known here")
        arcs[name] = found
    return arcs


def interface_figures(arcs, path):
    claimed = {}
    figures = []
    for name, direction, clock, budget, patterns in INTERFACES:
        members = [pin for pin in arcs if any(re.fullmatch(pattern, pin) for pattern in patterns)]
        if not members:
            raise LibertyError(f"{path}: no pin of the interface '{name}'")
        values = {"setup": [], "hold": [], "late": [], "early": []}
        for pin in members:
            if pin in claimed:
                raise LibertyError(f"{path}: {pin} belongs to '{claimed[pin]}' and '{name}'")
            claimed[pin] = name
            found = arcs[pin]
            if found["direction"] != {"in": "input", "out": "output"}[direction]:
                raise LibertyError(f"{path}: {pin} is an {found['direction']}, not part of '{name}'")
            if pin in UNTIMED:
                continue
            wanted = ("setup", "hold") if direction == "in" else ("late", "early")
            for key in wanted:
                if not found[key]:
                    raise LibertyError(f"{path}: {pin} has no {key} arc")
                values[key].extend(found[key])
            if found["related"] != {clock}:
                raise LibertyError(f"{path}: {pin} is timed against {sorted(found['related'])}, not {clock}")
            if direction == "out" and min(found["early"]) > max(found["late"]):
                raise LibertyError(f"{path}: {pin} has early times above its late ones")
        figures.append({"name": name, "direction": direction, "clock": clock, "budget": budget,
                        "pins": len(members), "setup": max(values["setup"], default=None),
                        "hold": max(values["hold"], default=None), "late": max(values["late"], default=None),
                        "early": min(values["early"], default=None)})

    for pin, found in arcs.items():
        if pin in claimed or found["clock"] or pin in UNTIMED:
            continue
        raise LibertyError(f"{path}: the pin {pin} belongs to no interface")
    for pin in UNTIMED:
        if pin not in arcs:
            raise LibertyError(f"{path}: the pin {pin} is missing")
    for clock in CLOCKS:
        if clock not in arcs or not arcs[clock]["clock"]:
            raise LibertyError(f"{path}: no clock pin {clock}")
    return figures


# ----------------------------------------------------------------------------
# Sign-off report
# ----------------------------------------------------------------------------
def mean_arrivals(path):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (ValueError, KeyError) as error:
        raise LibertyError(f"{path}: no sign-off report ({error})") from None
    arrivals = {}
    for clock in CLOCKS:
        for corner in ("SS", "FF"):
            key = f"clock_arrival_{clock}_func_{corner}_ns"
            if key not in figures:
                raise LibertyError(f"{path}: no figure {key}")
            arrivals[clock, corner] = figures[key] * 1000
    return arrivals


# ----------------------------------------------------------------------------
# reStructuredText
# ----------------------------------------------------------------------------
def ps(value):
    return "" if value is None else f"{value:.0f}"


def main():
    parser = argparse.ArgumentParser(description="Port timing of the hand-off Liberty views.")
    parser.add_argument("slow")
    parser.add_argument("fast")
    parser.add_argument("--report", help="sign-off report.json, for the mean clock arrivals")
    parser.add_argument("--slew", type=float, default=20.0, help="clock and data transition, ps")
    parser.add_argument("--load", type=float, default=5.0, help="output load, fF")
    args = parser.parse_args()
    point = {"slew": args.slew, "load": args.load}

    try:
        views = {"slow": read_view(args.slow, point), "fast": read_view(args.fast, point)}
        figures = {view: interface_figures(arcs, path)
                   for (view, arcs), path in zip(views.items(), (args.slow, args.fast))}
        arrivals = mean_arrivals(args.report) if args.report else None
    except (LibertyError, OSError, ValueError, KeyError) as error:
        sys.exit(f"liberty_table: {error}")

    if arrivals:
        rows = []
        for clock in CLOCKS:
            tree = [views[view][clock].get(f"{kind}_clock_tree_path")
                    for view in ("slow", "fast") for kind in ("min", "max")]
            if None in tree:
                sys.exit(f"liberty_table: the clock pin {clock} has no clock tree path")
            rows.append([f"``{clock}``", f"{CLOCKS[clock]}",
                         f"{arrivals[clock, 'SS']:.1f} / {arrivals[clock, 'FF']:.1f}",
                         f"{tree[0]:.0f} to {tree[1]:.0f} / {tree[2]:.0f} to {tree[3]:.0f}"])
        print(table(["Clock", "Period (ps)", "Mean arrival, SS / FF (ps)",
                     "Clock tree path of the views, slow / fast (ps)"], rows))
        print()

    # Every interface in one table, with its clock's mean arrival and its budget
    rows = []
    bounds = []
    for slow, fast in zip(figures["slow"], figures["fast"]):
        clock = slow["clock"]
        row = [slow["name"], str(slow["pins"]), f"``{clock}``"]
        if arrivals:
            row.append(f"{arrivals[clock, 'SS']:.1f} / {arrivals[clock, 'FF']:.1f}")
        row.append(str(slow["budget"]))
        for key in ("setup", "hold", "late", "early"):
            row.append(f"{ps(slow[key])} / {ps(fast[key])}" if slow[key] is not None else "")
        rows.append(row)
        if arrivals:
            period = CLOCKS[clock]
            means = [arrivals[clock, corner] for corner in ("SS", "FF")]
            if slow["direction"] == "in":
                first = [period - SETUP_UNCERTAINTY - slow["budget"] - mean for mean in means]
                second = [mean - HOLD_UNCERTAINTY for mean in means]
                text = ["setup at most", "hold at most"]
            else:
                first = [period - SETUP_UNCERTAINTY - slow["budget"] + mean for mean in means]
                second = [mean + HOLD_UNCERTAINTY for mean in means]
                text = ["latest at most", "earliest at least"]
            bounds.append([slow["name"], f"{text[0]} {ps(first[0])} / {ps(first[1])}",
                           f"{text[1]} {ps(second[0])} / {ps(second[1])}"])
    header = ["Interface", "Pins", "Clock"]
    if arrivals:
        header.append("Mean arrival, SS / FF")
    header += ["Budget", "Setup, slow / fast", "Hold, slow / fast",
               "Clock to output, latest", "Clock to output, earliest"]
    print(table(header, rows))
    if bounds:
        print()
        print(table(["Interface", "Setup or latest output, SS / FF", "Hold or earliest output, SS / FF"],
                    bounds))

if __name__ == "__main__":
    main()
