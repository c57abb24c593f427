#!/usr/bin/env python3
# ============================================================================
# gated_resets.py : reset flops behind clock gates, as testbench checks
# ============================================================================
import argparse
import json
import re
import sys
from collections import defaultdict

PLAIN_NAME = re.compile(r"^[A-Za-z_][\w.\[\]]*$")
FLOP_NAME = re.compile(r"^\s*SDFHx\w+\s+\\(\S+)\$_\w+\s")


# The design comes elaborated with both resets held and constants carried
# through, so a flop has a reset where its D input is constant.
def gated_reset_bits(design):
    top = design["modules"]["rodeo_rfc"]
    gated = set()
    names = defaultdict(list)
    for name, net in top["netnames"].items():
        if name.endswith("u_icg.GCLK"):
            gated.update(net["bits"])
        if net.get("hide_name") or not PLAIN_NAME.match(name):
            continue
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            if net.get("upto"):
                index = net.get("offset", 0) + width - 1 - position
            else:
                index = net.get("offset", 0) + position
            names[bit].append((name, index, position, width))

    bits = []
    unnamed = 0
    for cell in top["cells"].values():
        connections = cell["connections"]
        if cell["type"] != "$dff" or connections["CLK"][0] not in gated:
            continue
        if not all(isinstance(bit, str) for bit in connections["D"]):
            continue
        for bit in connections["Q"]:
            if not names.get(bit):
                unnamed += 1
                continue
            # The deepest name is the register's own, not a port on the way.
            own = max(names[bit], key=lambda alias: alias[0].count("."))
            bits.append(own + (names[bit],))
    return len(gated), bits, unnamed


# Each register gets a check that its reset bits are known, and a step that
# makes them unknown again while the reset is held. A variable keeps a value
# forced on it after release, until its next assignment.
def rtl_checks(bits):
    masks = defaultdict(int)
    widths = {}
    for name, _index, position, width, _aliases in bits:
        masks[name] |= 1 << position
        widths[name] = width
    declarations = []
    checks = []
    unsettles = []
    for number, name in enumerate(sorted(masks)):
        width = widths[name]
        mask = f"{width}'h{masks[name]:x}"
        value = f"unsettled_{number}"
        declarations.append(f"    logic [{width - 1}:0] {value};")
        checks.append(f"        check(\"{name}\", $isunknown(dut.{name} & {mask}), "
                      f"{bin(masks[name]).count('1')});")
        unsettles.append(f"        {value} = (dut.{name} & ~{mask}) | ({{{width}{{1'bx}}}} & {mask});\n"
                         f"        force dut.{name} = {value};\n"
                         f"        release dut.{name};")
    return declarations, checks, unsettles


def netlist_checks(bits, netlist):
    flops = {}
    for line in open(netlist):
        match = FLOP_NAME.match(line)
        if match:
            flops[match.group(1)] = match.group(0).split()[1]
    found = set()
    missing = 0
    for _name, _index, _position, _width, aliases in bits:
        for alias, index, _, width, in aliases:
            key = alias if width == 1 and f"{alias}[{index}]" not in flops else f"{alias}[{index}]"
            if key in flops:
                found.add((key, flops[key]))
                break
        else:
            missing += 1
    checks = []
    unsettles = []
    for key, instance in sorted(found):
        checks.append(f"        check(\"{key}\", $isunknown(dut.{instance} .QN), 1);")
        unsettles.append(f"        force dut.{instance} .IQN = 1'bx;\n"
                         f"        release dut.{instance} .IQN;")
    return [], checks, unsettles, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("checks")
    parser.add_argument("--netlist")
    args = parser.parse_args()

    gates, bits, unnamed = gated_reset_bits(json.load(open(args.design)))
    if args.netlist:
        declarations, checks, unsettles, missing = netlist_checks(bits, args.netlist)
        print(f"{gates} clock gates, {len(bits)} reset flops behind them, "
              f"{len(checks)} found in the netlist, {missing} not found by name")
    else:
        declarations, checks, unsettles = rtl_checks(bits)
        print(f"{gates} clock gates, {len(bits)} reset flops behind them in {len(checks)} registers")
    if unnamed:
        print(f"{unnamed} reset flops behind clock gates have no name to check")
    if not gates or not checks or unnamed:
        print("no clock gate or no reset flop behind one was found")
        sys.exit(1)

    with open(args.checks, "w") as file:
        file.write("\n".join(declarations + [""]))
        file.write("    task automatic check_gated_resets();\n")
        file.write("\n".join(checks) + "\n")
        file.write("    endtask\n\n")
        file.write("    task automatic unsettle_gated_resets();\n")
        file.write("\n".join(unsettles) + "\n")
        file.write("    endtask\n")


if __name__ == "__main__":
    main()
