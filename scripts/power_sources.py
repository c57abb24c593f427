#!/usr/bin/env python3
# ============================================================================
# power_sources.py : bump feed points for the static drop analysis
# ============================================================================
"""Print the [power] sources of the sign-off configuration for a DEF.

The chip's bumps stand on a 50 um grid for each rail, VSS 25 um above VDD in
the same columns, and a VDD bump sits over the centre of the delay-line
pair. --offset DX DY moves the bump grid by DX and DY um from there, for
the analysis of other placements on the chip's grid (a mirrored instance
is another offset, as the grid is regular). Each bump feeds the block over
its 16 um pad: every M9 strap of its net under the pad gets a feed point
every 2 um along the pad.
"""

import math
import os
import re
import sys

from def_outline import die_outline

BUMP_PITCH = 50.0
RAIL_OFFSET = 25.0
PAD_SIZE = 16.0
POINT_STEP = 2.0
LAYER = "M9"
if "FLOW_HOME" not in os.environ:
    sys.exit("power_sources.py: FLOW_HOME is not set")
KIT_LEF = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")


def macro_size(master):
    with open(os.path.join(KIT_LEF, master + ".lef")) as lef:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
    return float(match.group(1)), float(match.group(2))


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_points = die_outline(path)

    delay = []
    for name, master, x, y in re.findall(
            r"-\s+(u_delay\S*)\s+(fakeregfile_128x64)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        width, height = macro_size(master)
        delay.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))

    straps = {"VDD": [], "VSS": []}
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    for net_text in section.split("\n    - ")[1:]:
        net = net_text.split()[0]
        if net not in straps:
            continue
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\w+)?\s+"
                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", net_text):
            if layer != LAYER:
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / units / 2
            xs = sorted((int(x1) / units, int(x2) / units))
            ys = sorted((int(y1) / units, int(y2) / units))
            if xs[0] == xs[1]:
                straps[net].append((xs[0] - half, ys[0], xs[0] + half, ys[1]))
    return die_points, delay, straps


def inside(point, polygon):
    x, y = point
    crossings = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def feed_points(centre, straps, die):
    cx, cy = centre
    half = PAD_SIZE / 2
    points = []
    for xl, yl, xh, yh in straps:
        if xh < cx - half or xl > cx + half:
            continue
        x = round((xl + xh) / 2, 3)
        steps = int(PAD_SIZE / POINT_STEP)
        for index in range(steps + 1):
            y = cy - half + index * POINT_STEP
            if yl <= y <= yh and inside((x, y), die):
                points.append((x, round(y, 3)))
    return points


def main():
    args = sys.argv[1:]
    shift_x = shift_y = 0.0
    if len(args) == 4 and args[1] == "--offset":
        shift_x, shift_y = float(args[2]), float(args[3])
        args = args[:1]
    if len(args) != 1:
        sys.exit("usage: power_sources.py DEF [--offset DX DY]")
    die, delay, straps = read_def(args[0])
    if len(delay) != 2:
        sys.exit("power_sources: the delay-line pair is not in the DEF")
    if not straps["VDD"] or not straps["VSS"]:
        sys.exit("power_sources: no M9 straps in the DEF")

    centre_x = (min(box[0] for box in delay) + max(box[2] for box in delay)) / 2 + shift_x
    centre_y = (min(box[1] for box in delay) + max(box[3] for box in delay)) / 2 + shift_y
    width = max(x for x, _ in die)
    height = max(y for _, y in die)

    for net, offset in (("VDD", 0.0), ("VSS", RAIL_OFFSET)):
        bumps = 0
        lines = []
        first_x = centre_x - math.floor(centre_x / BUMP_PITCH) * BUMP_PITCH
        first_y = centre_y + offset - math.floor((centre_y + offset) / BUMP_PITCH) * BUMP_PITCH
        x = first_x
        while x < width:
            y = first_y
            while y < height:
                points = feed_points((x, y), straps[net], die)
                if points:
                    bumps += 1
                    lines.extend(points)
                y += BUMP_PITCH
            x += BUMP_PITCH
        body = ", ".join(f'["{LAYER}", {px:.3f}, {py:.3f}]' for px, py in lines)
        print(f"# {net}: {bumps} bumps, {len(lines)} feed points")
        print(f"sources.{net} = [{body}]")


if __name__ == "__main__":
    main()
