#!/usr/bin/env python3
# ============================================================================
# check_slvt.py : SLVT share of the standard cells
# ============================================================================
import argparse
import re
import sys

FLAVOURS = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def flavour(master):
    for suffix, name in FLAVOURS.items():
        if master.endswith(suffix):
            return name
    return None


def masters_from_def(path):
    in_components = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            return
        if in_components:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                yield match.group(1)


def masters_from_verilog(path):
    cell = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+)\s+\S+\s*\(")
    for line in open(path):
        match = cell.match(line)
        if match:
            yield match.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="DEF or gate-level Verilog")
    parser.add_argument("--max-pct", type=float, default=25.0)
    args = parser.parse_args()

    reader = masters_from_def if args.design.endswith(".def") else masters_from_verilog
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    for master in reader(args.design):
        if master.startswith(PHYSICAL):
            continue
        name = flavour(master)
        if name:
            counts[name] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"FAIL slvt_share: no standard cells read from {args.design}")
        return 1
    share = 100.0 * counts["SLVT"] / total
    print(f"cells {total}  SLVT {counts['SLVT']}  LVT {counts['LVT']}  RVT {counts['RVT']}")
    verdict = "PASS" if share <= args.max_pct else "FAIL"
    print(f"{verdict} slvt_share: {share:.1f}% (limit {args.max_pct:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
