#!/usr/bin/env python3
# ============================================================================
# scan_trace.py : scan chains traced through a flat netlist
# ============================================================================
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 16
REPEATERS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTERS = re.compile(r"^(INV|CKINV)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){},\s]+)\s*\)")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    sinks = defaultdict(list)
    cells = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout"):
            continue
        master, name = match.group(1), match.group(2).strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
                sinks[net].append((name, pin))
    return cells, sinks


def next_stage(net, cells, sinks, ports):
    """Scan inputs and chain ports that the net reaches through repeaters."""
    found = []
    front = [(net, 0)]
    seen = set()
    while front:
        net, inversions = front.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            found.append(("port", net, inversions))
        for name, pin in sinks.get(net, []):
            master, pins = cells[name]
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", name, inversions))
            elif REPEATERS.match(master) and pin == "A" and "Y" in pins:
                front.append((pins["Y"], inversions + bool(INVERTERS.match(master))))
    return found


def read_listing(path):
    chains = defaultdict(list)
    for line in open(path):
        words = line.split()
        if len(words) == 2:
            chains[int(words[0])].append(words[1].replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("listing")
    parser.add_argument("table")
    args = parser.parse_args()

    cells, sinks = read_netlist(args.netlist)
    listing = read_listing(args.listing)
    ports = {f"scan_out[{chain}]" for chain in range(CHAINS)}
    faults = 0
    rows = []

    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = []
        inversions = 0
        end = None
        while end is None:
            found = next_stage(net, cells, sinks, ports)
            if len(found) != 1:
                end = f"{len(found)} successors after {net}"
                break
            kind, name, count = found[0]
            inversions += count
            if kind == "port":
                end = name
                break
            if len(flops) > 20000 or name in flops:
                end = "a loop"
                break
            flops.append(name)
            inversions += 1
            net = cells[name][1].get("QN", "")

        expected = listing.get(chain, [])
        same = [name.replace("\\", "") for name in flops] == expected
        closed = end == f"scan_out[{chain}]"
        if not (same and closed):
            faults += 1
        print(f"chain {chain:2d}  traced {len(flops):4d}  listed {len(expected):4d}  "
              f"inversions {inversions:4d}  ends at {end}  "
              f"{'order as listed' if same else 'ORDER DIFFERS'}")
        rows.append(f"{chain} {len(expected)} {inversions % 2}")

    with open(args.table, "w") as table:
        table.write("\n".join(rows) + "\n")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
