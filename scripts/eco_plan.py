#!/usr/bin/env python3
# ============================================================================
# eco_plan.py : patch logic for spare mapping, and the spare plan
# ============================================================================
"""Prepare a functional patch for the spare cells.

    eco_plan.py generic PATCH_DIR
        writes PATCH_DIR/generic.v: the cells of patch.v as assignments of
        their Liberty functions, for mapping onto the spare gates alone
    eco_plan.py plan PATCH_DIR MAPPED_V PLAN_TCL
        writes the Tcl plan that flow/eco_metal.tcl reads: the patch's
        inputs, new registers, mapped gates and reconnections
"""

import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_patch  # noqa: E402

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;\s*$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w$\[\]]+)\s*\)")


class PlanError(Exception):
    pass


def net_name(text):
    return eco_patch.plain(text.strip())


def read_cells(path):
    """Cell, instance and pin connections of a flat netlist, one statement a
    line or spread over lines; assignments as aliases."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = re.search(r"\bmodule\s+eco_patch\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        raise PlanError(f"{path}: no module eco_patch")
    cells, aliases, ports = [], {}, {"input": [], "output": []}
    for statement in body.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith("("):
            continue
        words = statement.split(" ", 1)
        if words[0] in ("input", "output"):
            ports[words[0]] += [net_name(name) for name in words[1].split(",")]
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            match = re.fullmatch(r"assign (\\\S+ |[\w$\[\]]+) ?= ?(\\\S+ ?|[\w$\[\]]+|1'b[01])", statement)
            if not match:
                raise PlanError(f"{path}: cannot read {statement!r}")
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            raise PlanError(f"{path}: cannot read {statement!r}")
        connections = {pin: net_name(net) for pin, net in CONNECTION.findall(match.group(3))}
        if not connections:
            raise PlanError(f"{path}: {match.group(2)} has no connection")
        cells.append((match.group(1), net_name(match.group(2)), connections))
    return cells, aliases, ports


def generic(folder):
    cells, aliases, ports = read_cells(os.path.join(folder, "patch.v"))
    if aliases:
        raise PlanError("patch.v holds assignments")
    standard, macros = eco_patch.default_libraries()
    library = {}
    for path in standard:
        eco_patch.read_liberty(path, library, False)
    lines = ["// generic.v: written by eco_plan.py from patch.v", "module eco_patch ("]
    lines.append("    " + ",\n    ".join(ports["input"] + ports["output"]) + ");")
    lines += [f"  input {eco_patch.verilog_name(name)};" for name in ports["input"]]
    lines += [f"  output {eco_patch.verilog_name(name)};" for name in ports["output"]]
    wires = set()
    assigns = []
    for cell_name, instance, connections in cells:
        cell = library.get(cell_name)
        if cell is None:
            raise PlanError(f"patch.v: {cell_name} of {instance} is in no library")
        for pin in cell.outputs():
            if pin not in connections:
                continue
            if pin not in cell.functions:
                raise PlanError(f"patch.v: {cell_name}/{pin} has no function")
            operands = {}

            def operand(name):
                if name not in connections:
                    raise PlanError(f"patch.v: {instance} leaves {name} open")
                operands[name] = eco_patch.verilog_name(connections[name])
                return "@" + name + "@"
            expression = eco_patch.function_expression(cell.functions[pin], operand)
            expression = re.sub(r"\bM\b", "1'b1", expression)
            expression = re.sub(r"(?<![\w'@])0(?![\w'])", "1'b0", expression)
            expression = re.sub(r"@(\w+)@", lambda found: operands[found.group(1)], expression)
            target = connections[pin]
            if target not in ports["output"]:
                wires.add(target)
            assigns.append(f"  assign {eco_patch.verilog_name(target)} = {expression};")
    lines += [f"  wire {eco_patch.verilog_name(name)};" for name in sorted(wires)]
    lines += assigns + ["endmodule"]
    with open(os.path.join(folder, "generic.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"generic.v: {len(cells)} cells as {len(assigns)} assignments")


def tcl_word(text):
    if re.fullmatch(r"[\w.\[\]$:/-]+", text) and "[" not in text:
        return text
    return "{" + text + "}"


def plan(folder, mapped_path, plan_path):
    with open(os.path.join(folder, "patch.json")) as handle:
        description = json.load(handle)
    cells, aliases, ports = read_cells(mapped_path)

    def resolve(name):
        seen = set()
        while name in aliases:
            if name in seen:
                raise PlanError(f"{mapped_path}: assignments loop at {name}")
            seen.add(name)
            name = aliases[name]
        if name.startswith("1'b"):
            raise PlanError(f"{mapped_path}: the patch needs a constant {name}, which no spare gives")
        return name

    inputs = []
    for entry in description["inputs"]:
        if "net" in entry:
            inputs.append((entry["port"], "net", entry["net"]))
        elif "new_register" in entry:
            continue
        elif "pin" in entry:
            inputs.append((entry["port"], "pin", entry["pin"]))
        else:
            raise PlanError(f"patch.json: input {entry['port']} has no source")

    def source(entry):
        if "output" in entry:
            return resolve(entry["output"])
        if "input" in entry:
            return resolve(entry["input"])
        if "net" in entry:
            return "base:" + entry["net"]
        raise PlanError(f"patch.json: {entry} has no source")

    registers = []
    for register in description["new_registers"]:
        clock = register["clock"]
        if clock.get("gates") or clock.get("inverted") or clock.get("port") not in ("clk", "pclk"):
            raise PlanError(f"patch.json: {register['name']} is clocked by {clock}, "
                            "while a spare flop takes clk or pclk straight from the tree")
        clock = clock["port"]
        if not register["cell"].startswith("DFFHQN"):
            raise PlanError(f"patch.json: {register['name']} is a {register['cell']}, which no spare flop holds")
        registers.append((register["name"], clock, source(register["d"]), register["qn"] or "-"))

    outputs = [(source(entry), entry["instance"], entry["pin"]) for entry in description["changed"]]
    if description.get("new_points"):
        raise PlanError("patch.json: new compare points other than registers need a cell the spares lack")

    mapped = [(instance, cell_name, {pin: resolve(net) for pin, net in connections.items()})
              for cell_name, instance, connections in cells]

    # Every net that the plan uses must come from the layout, a new register
    # or a mapped gate's output, which is Y on every spare gate
    driven = {port for port, _, _ in inputs} | {qn for _, _, _, qn in registers}
    driven |= {connections["Y"] for _, _, connections in mapped if "Y" in connections}
    used = [d for _, _, d, _ in registers] + [net for net, _, _ in outputs]
    used += [net for _, _, connections in mapped for pin, net in connections.items() if pin != "Y"]
    undriven = sorted({net for net in used if not net.startswith("base:") and net not in driven})
    if undriven:
        raise PlanError(f"{mapped_path}: nothing drives " + ", ".join(undriven))

    lines = [f"# {os.path.basename(plan_path)}: written by eco_plan.py from patch.json and "
             f"{os.path.basename(mapped_path)}"]
    lines.append("set eco_inputs {")
    lines += [f"    {{{port} {kind} {tcl_word(value)}}}" for port, kind, value in inputs]
    lines.append("}")
    lines.append("set eco_registers {")
    lines += [f"    {{{tcl_word(name)} {clock} {tcl_word(d)} {tcl_word(qn)}}}" for name, clock, d, qn in registers]
    lines.append("}")
    lines.append("set eco_cells {")
    for instance, cell_name, connections in mapped:
        pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(connections.items()))
        lines.append(f"    {{{tcl_word(instance)} {cell_name} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_outputs {")
    lines += [f"    {{{tcl_word(net)} {tcl_word(instance)} {pin}}}" for net, instance, pin in outputs]
    lines.append("}")
    with open(plan_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{plan_path}: {len(inputs)} inputs, {len(registers)} new registers, {len(mapped)} gates, "
          f"{len(outputs)} reconnections")


def main(arguments):
    if len(arguments) == 2 and arguments[0] == "generic":
        generic(arguments[1])
    elif len(arguments) == 4 and arguments[0] == "plan":
        plan(arguments[1], arguments[2], arguments[3])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except (OSError, ValueError, KeyError, PlanError, eco_patch.PatchError) as error:
        sys.exit(f"eco_plan.py: {error}")
