#!/usr/bin/env python3
# ============================================================================
# lef_outline.py : clip a hand-off abstract to the die outline
# ============================================================================
"""Clip the abstract of a non-rectangular block to its die outline.

The router's tool writes the abstract of a block with its bounding box as
size and obstructions that cover the box, so a polygon die such as the L of
rodeo_rfc also obstructs its notch. This script reads the die outline from
the routed DEF and writes the abstract with every obstruction rectangle cut
to the outline.

    lef_outline.py clip  IN.lef DESIGN.def OUT.lef
    lef_outline.py check IN.lef DESIGN.def

check fails when an obstruction or pin shape reaches more than REACH um
outside the outline, when the outline or a shape cannot be read, or when
there is no shape. The rows start on the die edge, so rails and the supply
straps that end on them stand half a rail width (9 nm) past it, as the
kit's cells share rails where blocks abut; REACH allows that alone.
"""

import re
import sys

from def_outline import die_outline

RECT = re.compile(r"^(\s*)RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")
EPSILON = 1e-6
REACH = 0.010


def fail(message):
    print(f"FAIL lef_outline: {message}")
    sys.exit(1)


def slabs(outline):
    """The outline cut into rectangles by horizontal lines through its corners."""
    edges = []
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if abs(x0 - x1) < EPSILON:
            edges.append((x0, min(y0, y1), max(y0, y1)))
        elif abs(y0 - y1) > EPSILON:
            fail("the die outline is not rectilinear")
    ys = sorted({y for _, y in outline})
    rects = []
    for bottom, top in zip(ys, ys[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x for x, low, high in edges if low < middle < high)
        if len(crossings) % 2:
            fail("the die outline does not close")
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rects.append((left, bottom, right, top))
    if not rects:
        fail("the die outline has no area")
    return rects


def clip(rect, pieces):
    x0, y0, x1, y1 = rect
    for px0, py0, px1, py1 in pieces:
        cx0, cy0, cx1, cy1 = max(x0, px0), max(y0, py0), min(x1, px1), min(y1, py1)
        if cx1 - cx0 > EPSILON and cy1 - cy0 > EPSILON:
            yield cx0, cy0, cx1, cy1


def inside(rect, pieces):
    """True when the rectangle lies wholly in the union of the pieces, each
    grown by REACH. The grown pieces overlap, so the covered area is summed
    over the cells of a grid through every edge."""
    grown = [(x0 - REACH, y0 - REACH, x1 + REACH, y1 + REACH) for x0, y0, x1, y1 in pieces]
    if rect[2] - rect[0] < EPSILON or rect[3] - rect[1] < EPSILON:
        return all(any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in grown)
                   for x in (rect[0], rect[2]) for y in (rect[1], rect[3]))
    parts = list(clip(rect, grown))
    xs = sorted({rect[0], rect[2], *(p[0] for p in parts), *(p[2] for p in parts)})
    ys = sorted({rect[1], rect[3], *(p[1] for p in parts), *(p[3] for p in parts)})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in parts):
                return False
    return True


def shapes(lines):
    """(line index, section, rectangle) of every RECT; fails on a POLYGON."""
    section = None
    found = []
    for index, line in enumerate(lines):
        word = line.split()[0] if line.split() else ""
        if word in ("PIN", "OBS"):
            section = word
        elif word == "END" and section == "OBS":
            section = None
        elif word == "POLYGON" and section:
            fail(f"line {index + 1}: POLYGON shapes are not read")
        elif word == "RECT" and section:
            match = RECT.match(line)
            if not match:
                fail(f"line {index + 1}: unparsed RECT: {line.strip()}")
            found.append((index, section, tuple(float(value) for value in match.groups()[1:])))
    if not found:
        fail("no shapes in the abstract")
    return found


def main(argv):
    if len(argv) < 4 or argv[1] not in ("clip", "check") or (argv[1] == "clip" and len(argv) != 5):
        print(__doc__)
        return 2
    with open(argv[2]) as handle:
        lines = handle.read().splitlines()
    try:
        pieces = slabs(die_outline(argv[3]))
    except ValueError as error:
        fail(str(error))
    found = shapes(lines)

    if argv[1] == "check":
        outside = [(index, section) for index, section, rect in found if not inside(rect, pieces)]
        for index, section in outside[:10]:
            print(f"  line {index + 1}: {section} shape outside the outline: {lines[index].strip()}")
        if outside:
            fail(f"{len(outside)} of {len(found)} shapes reach outside the die outline")
        print(f"PASS lef_outline: {len(found)} shapes inside the outline of {len(pieces)} rectangles")
        return 0

    replaced = {}
    for index, section, rect in found:
        if section != "OBS":
            continue
        indent = RECT.match(lines[index]).group(1)
        replaced[index] = [f"{indent}RECT {x0:.4f} {y0:.4f} {x1:.4f} {y1:.4f} ;"
                           for x0, y0, x1, y1 in clip(rect, pieces)]
    out = []
    for index, line in enumerate(lines):
        out.extend(replaced.get(index, [line]))
    with open(argv[4], "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"clipped {len(replaced)} obstruction shapes to {len(pieces)} rectangles of the outline")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
