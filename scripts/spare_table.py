#!/usr/bin/env python3
# ============================================================================
# spare_table.py : spare groups of a layout, as a table
# ============================================================================
"""Tabulate the spare groups that the flow placed.

    spare_table.py SPARE_GROUPS

SPARE_GROUPS is the flow's listing (results/spare_groups.txt): group,
centre x and y in um, the unit with most registers nearby, and the clock of
the group's second flop. An unread line or an empty listing fails.
"""

import re
import sys

from rst_table import table


def main(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"(spare_\d+) ([0-9.]+) ([0-9.]+) (\S+) (clk|pclk)", line.strip())
            if not match:
                raise ValueError(f"{path}: cannot read line {line.rstrip()!r}")
            name, x, y, unit, clock = match.groups()
            rows.append([f"``{name}``", f"{float(x):.1f}", f"{float(y):.1f}", f"``{unit}``",
                         "``clk``" if clock == "clk" else "``clk``, ``pclk``"])
    if not rows:
        raise ValueError(f"{path}: no group")
    print(table(["Group", "x (um)", "y (um)", "Unit nearby", "Flop clocks"], rows))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    try:
        main(sys.argv[1])
    except (OSError, ValueError) as error:
        sys.exit(f"spare_table.py: {error}")
