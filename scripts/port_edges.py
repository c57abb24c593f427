#!/usr/bin/env python3
# ============================================================================
# port_edges.py : port edges, layers and order from a DEF
# ============================================================================
"""Print the ports of a routed DEF by edge as reStructuredText.

    port_edges.py DESIGN.def

Each bus gets one row: its edge of the die outline, its layer, the span of
its pins along the edge and the bit at each end. A second table counts the
supply pin shapes on each layer. The script stops with an error on a pin
that is not placed, lies on no edge of the outline, or has shapes on more
than one layer, and on a DEF without supply pins.
"""

import re
import sys
from collections import defaultdict

from def_outline import die_outline
from rst_table import table

EDGE_REACH = 0.1
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def fail(message):
    sys.exit(f"port_edges: {message}")


def read_pins(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not units or not section:
        fail(f"no UNITS or PINS section in {path}")
    units = int(units.group(1))

    signals = {}
    supplies = defaultdict(lambda: defaultdict(int))
    entries = re.split(r"\n(?=\s*-\s)", section.group(2))
    count = 0
    for entry in entries:
        if not entry.strip():
            continue
        header = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not header:
            fail(f"cannot read the pin entry '{entry.strip()[:60]}'")
        count += 1
        name, net = header.groups()
        layers = LAYER.findall(entry)
        if not layers:
            fail(f"{name} has no shape")
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            for layer, *_ in layers:
                supplies[net][layer] += 1
            continue
        places = PLACED.findall(entry)
        if len(places) != 1:
            fail(f"{name} is not placed")
        if len({layer for layer, *_ in layers}) != 1:
            fail(f"{name} has shapes on several layers")
        x, y = (int(value) / units for value in places[0])
        signals[name] = (layers[0][0], x, y)
    if count != int(section.group(1)):
        fail(f"the PINS section announces {section.group(1)} pins and holds {count}")
    if not supplies:
        fail("no supply pins")
    return signals, supplies


def edges_of(outline):
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    edges = []
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        if x1 == x2:
            side = {min(xs): "left", max(xs): "right"}.get(x1, "notch, vertical")
            edges.append((side, "y", x1, min(y1, y2), max(y1, y2)))
        elif y1 == y2:
            side = {min(ys): "bottom", max(ys): "top"}.get(y1, "notch, horizontal")
            edges.append((side, "x", y1, min(x1, x2), max(x1, x2)))
        else:
            fail("the outline has an edge that is not upright")
    return edges


def edge_of(x, y, edges):
    for side, along, fixed, low, high in edges:
        across, position = (y, x) if along == "x" else (x, y)
        if abs(across - fixed) <= EDGE_REACH and low <= position <= high:
            return side, along, position
    return None


def bus_of(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: port_edges.py DESIGN.def")
    try:
        outline = die_outline(sys.argv[1])
    except (OSError, ValueError) as error:
        fail(str(error))
    edges = edges_of(outline)
    signals, supplies = read_pins(sys.argv[1])

    buses = defaultdict(list)
    for name, (layer, x, y) in signals.items():
        found = edge_of(x, y, edges)
        if not found:
            fail(f"{name} at ({x}, {y}) lies on no edge of the outline")
        side, along, position = found
        bus, bit = bus_of(name)
        buses[bus].append((position, bit, side, along, layer))

    rows = []
    for bus, pins in buses.items():
        sides = {(side, along, layer) for _, _, side, along, layer in pins}
        if len(sides) != 1:
            fail(f"{bus} is spread over {len(sides)} edges or layers")
        side, along, layer = sides.pop()
        pins.sort()
        low, high = pins[0], pins[-1]
        name = f"``{bus}``" if low[1] is None else f"``{bus}[{max(p[1] for p in pins)}:0]``"
        span = f"{along} {low[0]:.3f}" if len(pins) == 1 else f"{along} {low[0]:.3f} to {high[0]:.3f}"
        order = ""
        if low[1] is not None:
            order = f"bit {low[1]} at {'left' if along == 'x' else 'bottom'}, bit {high[1]} at {'right' if along == 'x' else 'top'}"
        rows.append((side, low[0], [name, str(len(pins)), side, layer, span, order]))
    rows.sort(key=lambda row: (row[0], row[1]))
    print(table(["Port", "Pins", "Edge", "Layer", "Position (um)", "Order"], [row[2] for row in rows]))
    print()

    layers = sorted({layer for net in supplies for layer in supplies[net]},
                    key=lambda name: int(re.sub(r"\D", "", name) or 0))
    supply_rows = [[f"``{net}``"] + [str(supplies[net].get(layer, "")) for layer in layers]
                   for net in sorted(supplies)]
    print(table(["Net"] + layers, supply_rows))

if __name__ == "__main__":
    main()
