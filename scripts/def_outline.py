# ============================================================================
# def_outline.py : die outline of a DEF
# ============================================================================
"""Die outline of a DEF, for the project's scripts that read layouts."""

import re


def die_outline(def_path):
    """The DEF's DIEAREA as a list of (x, y) corners in microns; a two-point
    DIEAREA gives the four corners of its rectangle. Raises ValueError when
    the DEF has no UNITS or DIEAREA before its components."""
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                units = int(match.group(1))
            elif line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
            elif line.lstrip().startswith("COMPONENTS"):
                points = []
                break
        else:
            points = []
    if units is None or len(points) < 2:
        raise ValueError(f"no UNITS or DIEAREA in {def_path}")
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return [(x / units, y / units) for x, y in points]
