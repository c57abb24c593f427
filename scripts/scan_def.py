#!/usr/bin/env python3
# ============================================================================
# scan_def.py : scan chain DEF traced through the netlist
# ============================================================================
"""Write the chains of the flow's listing as a scan DEF.

Every link of every chain is traced through the netlist first, and nothing
is written unless each one joins the flops as listed. Units, separators and
instance names follow the layout's DEF, and the shift clocks and constants
come from the shift constraints.

    scan_def.py LISTING NETLIST LAYOUT_DEF SHIFT_SDC OUTPUT
"""

import os
import re
import sys
import textwrap
from collections import defaultdict

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
SCAN_FLOP = re.compile(r"^SDFH")
FLOP = re.compile(r"^(SDF|DFF)")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SHOWN_FAULTS = 20


class ScanError(Exception):
    def __init__(self, messages):
        super().__init__("\n".join(messages))
        self.messages = list(messages)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ----------------------------------------------------------------------------
# Chain listing
# ----------------------------------------------------------------------------
def read_listing(path):
    """Chains as {number: [instance, ...]} in shift order, DEF names."""
    chains = {}
    faults = []
    seen = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or not words[0].isdigit():
                faults.append(f"{os.path.basename(path)} line {number}: cannot read {line.rstrip()!r}")
                continue
            chain, name = int(words[0]), words[1]
            if chain != current and chain in chains:
                faults.append(f"{os.path.basename(path)} line {number}: chain {chain} resumes after another chain")
            current = chain
            if name in seen:
                faults.append(f"{name} is listed twice (chain {seen[name]} and chain {chain})")
                continue
            seen[name] = chain
            chains.setdefault(chain, []).append(name)
    if not chains and not faults:
        faults.append(f"{os.path.basename(path)} holds no chain")
    if faults:
        raise ScanError(faults)
    return chains


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(r"""
      (?P<skip>\s+|//[^\n]*|/\*.*?\*/)
    | (?P<word>\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<mark>[()\[\],;.:={}\#])
    | (?P<other>.)
""", re.X | re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.cells = {}
        self.drivers = defaultdict(list)
        self._read()

    def _fail(self, offset, message):
        line = self._text.count("\n", 0, offset) + 1
        raise ScanError([f"{os.path.basename(self.path)} line {line}: {message}"])

    def _read(self):
        with open(self.path) as handle:
            self._text = handle.read()
        self._tokens = []
        self._offsets = []
        for match in VERILOG_TOKEN.finditer(self._text):
            if match.lastgroup == "skip":
                continue
            if match.lastgroup == "other":
                self._fail(match.start(), f"cannot read {match.group()!r}")
            self._tokens.append(match.group())
            self._offsets.append(match.start())
        self._tokens.append("")
        self._offsets.append(len(self._text))
        self._at = 0
        self._module()
        del self._text, self._tokens, self._offsets

    def _next(self):
        token = self._tokens[self._at]
        self._at += 1
        return token

    def _expect(self, wanted):
        token = self._next()
        if token != wanted:
            self._fail(self._offsets[self._at - 1], f"expected {wanted!r}, found {token!r}")

    def _name(self):
        token = self._next()
        if not re.match(r"[\\A-Za-z_]", token):
            self._fail(self._offsets[self._at - 1], f"expected a name, found {token!r}")
        return token[1:] if token.startswith("\\") else token

    def _net(self):
        """A net, a bit of a bus or a constant; None for an open pin."""
        if self._tokens[self._at] == ")":
            return None
        if self._tokens[self._at][:1].isdigit():
            return self._next()
        name = self._name()
        if self._tokens[self._at] == "[":
            self._next()
            index = self._next()
            self._expect("]")
            name = f"{name}[{index}]"
        return name

    def _module(self):
        self._expect("module")
        self.module = self._name()
        self._expect("(")
        while self._next() != ")":
            pass
        self._expect(";")

        while True:
            offset = self._offsets[self._at]
            token = self._next()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                self._declaration(token)
            elif token == "assign":
                target = self._net()
                self._expect("=")
                source = self._net()
                self._expect(";")
                name = f"assign {target}"
                self.cells[name] = ("assign", {"A": source, "Y": target})
                self.drivers[target].append((name, "Y"))
            elif token == "" or token == "module":
                self._fail(offset, "the netlist must hold exactly one whole module")
            else:
                self._instance(token, offset)

        if self._tokens[self._at] != "":
            self._fail(self._offsets[self._at], "the netlist must hold exactly one module")
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port].append((None, port))

    def _declaration(self, kind):
        bits = None
        if self._tokens[self._at] == "[":
            self._next()
            high = int(self._next())
            self._expect(":")
            low = int(self._next())
            self._expect("]")
            bits = range(min(high, low), max(high, low) + 1)
        while True:
            name = self._name()
            if kind != "wire":
                for port in ([name] if bits is None else [f"{name}[{bit}]" for bit in bits]):
                    self.ports[port] = kind
            separator = self._next()
            if separator == ";":
                return
            if separator != ",":
                self._fail(self._offsets[self._at - 1], f"unexpected {separator!r} in a declaration")

    def _concatenation(self):
        """The nets of a bus pin, kept whole: no chain or clock passes one."""
        self._expect("{")
        nets = []
        while True:
            nets.append(self._net())
            separator = self._next()
            if separator == "}":
                return tuple(nets)
            if separator != ",":
                self._fail(self._offsets[self._at - 1], f"unexpected {separator!r} in a concatenation")

    def _instance(self, master, offset):
        if not re.match(r"[A-Za-z_]", master):
            self._fail(offset, f"unexpected {master!r}")
        name = self._name()
        self._expect("(")
        pins = {}
        while True:
            token = self._next()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                self._fail(self._offsets[self._at - 1], f"{name}: only named connections are read")
            pin = self._name()
            self._expect("(")
            if self._tokens[self._at] == "{":
                pins[pin] = self._concatenation()
                self._expect(")")
                continue
            net = self._net()
            self._expect(")")
            if net is not None:
                pins[pin] = net
        self._expect(";")
        if name in self.cells:
            self._fail(offset, f"instance {name} is defined twice")
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if isinstance(net, str) and self._is_output(master, pin):
                self.drivers[net].append((name, pin))

    @staticmethod
    def _is_output(master, pin):
        if REPEATER.match(master):
            return pin == "Y"
        if CLOCK_GATE.match(master):
            return pin == "GCLK"
        return pin in OUTPUT_PINS

    def through(self, net, clock):
        """Follow NET back through repeaters (and clock gates when CLOCK)
        to its source: (instance or None for a port, pin or port, inverters,
        fault or None)."""
        inverters = 0
        seen = set()
        while True:
            if net in seen:
                return None, net, inverters, f"net {net} lies on a loop"
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, net, inverters, f"net {net} has {len(drivers)} drivers"
            instance, pin = drivers[0]
            if instance is None:
                return None, pin, inverters, None
            master, pins = self.cells[instance]
            if master == "assign" or REPEATER.match(master):
                inverters += bool(INVERTER.match(master))
                net = pins.get("A")
            elif clock and CLOCK_GATE.match(master):
                net = pins.get("CLK")
            else:
                return instance, pin, inverters, None
            if net is None:
                return None, instance, inverters, f"{instance} has no input"


# ----------------------------------------------------------------------------
# Layout DEF and shift constraints
# ----------------------------------------------------------------------------
def read_layout_def(path):
    """Header statements and the component and pin names of the layout DEF."""
    header = {}
    components = set()
    pins = set()
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN") and section is None:
                header[words[0]] = " ".join(words[1:-1])
            elif words[:2] == ["UNITS", "DISTANCE"] and section is None:
                header["UNITS"] = " ".join(words[:-1])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "PINS":
                    break
                section = None
            elif words[0] == "-" and section == "COMPONENTS":
                components.add(words[1])
            elif words[0] == "-" and section == "PINS":
                pins.add(words[1])
    missing = [key for key in ("DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS") if key not in header]
    if missing or not components or not pins:
        raise ScanError([f"{os.path.basename(path)}: cannot read {', '.join(missing) or 'components and pins'}"])
    return header, components, pins


def read_shift_sdc(path):
    """Clocks by port as {port: (name, period)}, and constants as [(port, value)]."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    clocks = {}
    constants = []
    for line in text.splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "create_clock":
            match = re.search(r"-name\s+(\S+).*-period\s+(\S+).*\[get_ports\s+\{?([^\]\}\s]+)\}?\]", line)
            if not match:
                raise ScanError([f"{os.path.basename(path)}: cannot read {line.strip()!r}"])
            clocks[match.group(3)] = (match.group(1), match.group(2))
        elif words[0] == "set_case_analysis":
            match = re.search(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}\s]+)\}?\]", line)
            if not match:
                raise ScanError([f"{os.path.basename(path)}: cannot read {line.strip()!r}"])
            constants.append((match.group(2), match.group(1)))
    if not clocks or not constants:
        raise ScanError([f"{os.path.basename(path)}: no clock or no constant of shift mode"])
    return clocks, constants


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
def describe(instance, pin, names):
    return f"port {pin}" if instance is None else f"{pin} of {names.get(instance, instance)}"


def trace(chains, netlist, components, pins, clocks):
    """Check every chain in the netlist; facts of each chain by number."""
    faults = []
    facts = {}
    names = {unescape(name): name for flops in chains.values() for name in flops}

    scan_inputs = {port for port, kind in netlist.ports.items()
                   if kind == "input" and port.startswith(SCAN_IN + "[")}
    for port in sorted(scan_inputs - {f"{SCAN_IN}[{chain}]" for chain in chains}):
        faults.append(f"{port} starts no chain of the listing")

    for chain, flops in sorted(chains.items()):
        first = f"{SCAN_IN}[{chain}]"
        last = f"{SCAN_OUT}[{chain}]"
        for port, kind in ((first, "input"), (last, "output")):
            if netlist.ports.get(port) != kind or port not in pins:
                faults.append(f"chain {chain}: {port} is no {kind} port of the netlist and the layout")
        expected = (None, first)
        link_inverters = 0
        inverting_links = 0
        roots = defaultdict(int)

        for name in flops:
            cell = unescape(name)
            if name not in components:
                faults.append(f"chain {chain}: {name} is no component of the layout")
            if cell not in netlist.cells:
                faults.append(f"chain {chain}: {name} is not in the netlist")
                expected = (None, None)
                continue
            master, connections = netlist.cells[cell]
            if not SCAN_FLOP.match(master) or not {"SI", "QN", "CLK"} <= connections.keys():
                faults.append(f"chain {chain}: {name} ({master}) is no connected scan flop")
                expected = (None, None)
                continue

            instance, pin, inverters, fault = netlist.through(connections["SI"], False)
            if fault:
                faults.append(f"chain {chain}: SI of {name}: {fault}")
            elif (instance, pin) != expected and expected != (None, None):
                faults.append(f"chain {chain}: SI of {name} is fed by {describe(instance, pin, names)}, "
                              f"not by {describe(*expected, names)}")
            link_inverters += inverters
            inverting_links += inverters % 2

            instance, root, _, fault = netlist.through(connections["CLK"], True)
            if fault or instance is not None:
                faults.append(f"chain {chain}: clock of {name} comes from no port "
                              f"({fault or describe(instance, root, names)})")
            else:
                roots[root] += 1
            expected = (cell, "QN")

        instance, pin, inverters, fault = netlist.through(last, False)
        if fault:
            faults.append(f"chain {chain}: {last}: {fault}")
        elif (instance, pin) != expected and expected != (None, None):
            faults.append(f"chain {chain}: {last} is fed by {describe(instance, pin, names)}, "
                          f"not by {describe(*expected, names)}")
        link_inverters += inverters
        inverting_links += inverters % 2

        if len(roots) > 1:
            counts = ", ".join(f"{root} ({count})" for root, count in sorted(roots.items()))
            faults.append(f"chain {chain}: its flops have more than one clock root: {counts}")
        elif len(roots) == 1:
            root = next(iter(roots))
            if root not in clocks:
                faults.append(f"chain {chain}: the shift constraints define no clock on {root}")
            else:
                facts[chain] = (clocks[root][0], clocks[root][1], len(flops), link_inverters, inverting_links)

    unlisted = sorted(name for name, (master, _) in netlist.cells.items()
                      if FLOP.match(master) and name not in names)
    if unlisted:
        faults.append(f"{len(unlisted)} flops of the netlist are in no chain, first {unlisted[0]}")

    if faults:
        shown = faults[:SHOWN_FAULTS]
        if len(faults) > SHOWN_FAULTS:
            shown.append(f"and {len(faults) - SHOWN_FAULTS} more faults")
        raise ScanError(shown)
    return facts


# ----------------------------------------------------------------------------
# Scan DEF
# ----------------------------------------------------------------------------
def chain_name(chain):
    return f"chain_{chain}"


def render(chains, facts, header, constants, netlist_name, layout_name):
    design = header["DESIGN"]
    rows = [["Chain", "Clock", "Period (ps)", "Flops", "Link inverters", "Inverting links", SCAN_OUT]]
    for chain, (clock, period, length, inverters, inverting) in sorted(facts.items()):
        polarity = "inverted" if (length + inverters) % 2 else "not inverted"
        rows.append([str(chain), clock, period, str(length), str(inverters), str(inverting), polarity])
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    table = ["# " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]

    held = " and ".join(f"{port} = {value}" for port, value in constants)
    inverters = sum(fact[3] for fact in facts.values())
    inverting = sum(fact[4] for fact in facts.values())
    if not inverters:
        links = "No link passes an inverter."
    elif not inverting:
        links = (f"{inverters} inverters stand on the links, an even number on each link, "
                 "so no link inverts on its own.")
    else:
        links = (f"{inverters} inverters stand on the links, and {inverting} links invert on their own. "
                 f"The {SCAN_OUT} column counts them.")
    notes = textwrap.wrap(f"Shift mode is constrained by shift.sdc, which holds {held}. Each chain shifts on "
                          "the clock that its PARTITION names. Every flop passes SI to QN inverted, so a chain "
                          "inverts when its flops and the inverters on its links add up to an odd number. "
                          + links, 74)

    lines = [
        "# " + "=" * 76,
        f"# {design}_scan.def : scan chains of {design}",
        "# " + "=" * 76,
        "# Written by scripts/scan_def.py from the chain listing of the layout, with",
        f"# every link traced through {netlist_name}. Instance names are those of",
        f"# {layout_name}.",
        "#",
        *("# " + line for line in notes),
        "#",
        *table,
        "",
        "VERSION 5.8 ;",
        f"DIVIDERCHAR {header['DIVIDERCHAR']} ;",
        f"BUSBITCHARS {header['BUSBITCHARS']} ;",
        f"DESIGN {design} ;",
        f"{header['UNITS']} ;",
        "",
        f"SCANCHAINS {len(chains)} ;",
    ]
    for chain, flops in sorted(chains.items()):
        lines += [f"    - {chain_name(chain)}",
                  f"      + PARTITION {facts[chain][0]}",
                  f"      + START PIN {SCAN_IN}[{chain}]",
                  "      + ORDERED"]
        lines += [f"        {name} ( IN SI ) ( OUT QN )" for name in flops]
        lines.append(f"      + STOP PIN {SCAN_OUT}[{chain}] ;")
    lines += ["END SCANCHAINS", "", "END DESIGN", ""]
    return "\n".join(lines)


def scan_def(chains, netlist_path, layout_path, sdc_path):
    """The scan DEF's text for CHAINS, once every link is traced."""
    header, components, pins = read_layout_def(layout_path)
    clocks, constants = read_shift_sdc(sdc_path)
    netlist = Netlist(netlist_path)
    if netlist.module != header["DESIGN"]:
        raise ScanError([f"the netlist holds {netlist.module}, the layout {header['DESIGN']}"])
    facts = trace(chains, netlist, components, pins, clocks)
    return render(chains, facts, header, constants,
                  os.path.basename(netlist_path), os.path.basename(layout_path))


def read_scan_def(path):
    """The chains of a scan DEF written by render(), as read_listing() gives them."""
    chains = {}
    chain = None
    ordered = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            match = re.fullmatch(r"chain_(\d+)", words[1]) if words[0] == "-" and len(words) == 2 else None
            if match:
                chain = int(match.group(1))
                chains[chain] = []
                ordered = False
            elif words[:2] == ["+", "ORDERED"] and chain is not None:
                ordered = True
            elif words[0] == "+":
                ordered = False
            elif ordered and words[1:] == ["(", "IN", "SI", ")", "(", "OUT", "QN", ")"]:
                chains[chain].append(words[0])
            elif ordered or chain is not None and words[0] not in ("END",):
                raise ScanError([f"{os.path.basename(path)} line {number}: cannot read {line.rstrip()!r}"])
    if not chains:
        raise ScanError([f"{os.path.basename(path)}: no chain"])
    return chains


def main(listing, netlist, layout, sdc, output):
    try:
        text = scan_def(read_listing(listing), netlist, layout, sdc)
    except OSError as error:
        print(f"scan_def: {error}")
        print("FAIL scan_def")
        return 1
    except ScanError as error:
        for message in error.messages:
            print(f"scan_def: {message}")
        print("FAIL scan_def")
        return 1
    with open(output + ".new", "w") as handle:
        handle.write(text)
    os.replace(output + ".new", output)
    print(f"scan_def: {text.count(' ( IN SI ) ')} flops in {text.count('+ START PIN')} chains written to {output}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
