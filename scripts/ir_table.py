#!/usr/bin/env python3
# ============================================================================
# ir_table.py : static drop at each bump offset, as a table
# ============================================================================
"""Tabulate sign-off's static drop for the bump offsets of an IR sweep.

    ir_table.py IR_DIR X,Y ...

Each offset's run is IR_DIR/out_X_Y/report.json. The table gives the drop
of VDD, then VSS, in percent of the supply, with x across and y down the
rows, and the worst offset below it. A missing run, a failed check or an
unread item fails.
"""

import json
import os
import re
import sys

from rst_table import table


def drops(path):
    with open(path) as handle:
        check = json.load(handle)["checks"]["ir"]
    if check["status"] != "pass":
        raise ValueError(f"{path}: the IR check did not pass ({check['status']})")
    found = {}
    for item in check["items"]:
        match = re.match(r"drop/(VDD|VSS)$", item["name"])
        value = re.match(r"([0-9.]+) %", item["text"])
        if not match or not value:
            raise ValueError(f"{path}: cannot read item {item['name']!r}: {item['text']!r}")
        found[match.group(1)] = float(value.group(1))
    if set(found) != {"VDD", "VSS"}:
        raise ValueError(f"{path}: no drop for " + ", ".join(sorted({"VDD", "VSS"} - set(found))))
    return found


def main(folder, offsets):
    results = {}
    for offset in offsets:
        x, y = offset.split(",")
        results[(float(x), float(y))] = drops(os.path.join(folder, f"out_{x}_{y}", "report.json"))
    xs = sorted({x for x, _ in results})
    ys = sorted({y for _, y in results})
    rows = []
    for x in xs:
        cells = [f"{x:g}"]
        for y in ys:
            drop = results.get((x, y))
            cells.append(f"{drop['VDD']:.2f}, {drop['VSS']:.2f}" if drop else "")
        rows.append(cells)
    print(table(["x / y"] + [f"{y:g}" for y in ys], rows))
    worst = max(results, key=lambda key: max(results[key].values()))
    print(f"\nworst: ({worst[0]:g}, {worst[1]:g}) with {results[worst]['VDD']:.2f}% of VDD and "
          f"{results[worst]['VSS']:.2f}% of VSS, over {len(results)} offsets")


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    try:
        main(sys.argv[1], sys.argv[2:])
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"ir_table.py: {error}")
