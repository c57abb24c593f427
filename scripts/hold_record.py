#!/usr/bin/env python3
# ============================================================================
# hold_record.py : hold need by class, and the flow's hold slack against
#                  sign-off's at a corner
# ============================================================================
"""Tables of the hold record from the endpoint files of hold_paths.tcl.

    hold_record.py FLOW_TSV SIGNOFF_STA_TSV [--spef-tsv TSV] [--margin PS]
                   [--stage LABEL=TSV ...]

FLOW_TSV is written by scripts/hold_paths.tcl on the flow's extraction.
SIGNOFF_STA_TSV is the endpoint file of sign-off's timing run at the corner in the
functional mode (timing/func/FF/sta.tsv in its output folder), whose
"slack min hold" lines give sign-off's slack at every endpoint. The
optional --spef-tsv is hold_paths.tcl's file on sign-off's parasitics.
Each --stage names hold_paths.tcl's file of an earlier stage of the same
layout (the tree stage by placement estimates, global route by its
estimates), whose slacks are compared with FLOW_TSV's where the endpoint's
path holds the same number of hold buffers at both.

For every endpoint whose worst path holds a hold buffer, the need is the
buffer delay that the flow's repair had to add to reach its margin:

    need = (capture - launch + crpr) + hold + uncertainty + margin - own

Exits 1 on a missing file, an unparsed line or an endpoint of the flow's
file that sign-off does not list.
"""

import argparse
import os
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from rst_table import table  # noqa: E402

CLASSES = ("macro", "scan", "data")
LABELS = {"macro": "macro inputs", "scan": "scan shift", "data": "functional"}
FIELDS = ("kind", "endpoint", "startpoint", "slack", "hold", "uncertainty", "crpr",
          "launch", "capture", "own", "buffers", "buffer_delay")


def fail(text):
    print(f"FAIL hold_record: {text}")
    sys.exit(1)


def read_paths(path):
    """Endpoint records of hold_paths.tcl, by endpoint name."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    records = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if tuple(header) != FIELDS:
            fail(f"{path} has the header {header}")
        for number, line in enumerate(handle, 2):
            cells = line.rstrip("\n").split("\t")
            if len(cells) != len(FIELDS):
                fail(f"{path}:{number} has {len(cells)} fields")
            record = dict(zip(FIELDS, cells))
            try:
                for name in FIELDS[3:]:
                    record[name] = float(record[name])
            except ValueError:
                fail(f"{path}:{number} holds a field that is no number")
            if record["kind"] not in CLASSES:
                fail(f"{path}:{number} has the kind {record['kind']}")
            records[record["endpoint"]] = record
    if not records:
        fail(f"{path} lists no endpoint")
    return records


def read_signoff(path):
    """Sign-off's hold slack (ps) by endpoint, from its timing facts."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    slacks = {}
    with open(path) as handle:
        for line in handle:
            cells = line.rstrip("\n").split("\t")
            if cells[0] == "slack" and cells[1] == "min" and cells[2] in ("hold", "output hold"):
                if len(cells) < 6:
                    fail(f"{path}: short slack line {line.strip()}")
                slacks[cells[5]] = float(cells[4]) * 1000.0
    if not slacks:
        fail(f"{path} holds no hold slack")
    return slacks


def need(record, margin):
    return (record["capture"] - record["launch"] + record["crpr"] + record["hold"]
            + record["uncertainty"] + margin - record["own"])


def mean(values):
    return f"{statistics.fmean(values):.1f}" if values else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("flow")
    parser.add_argument("signoff")
    parser.add_argument("--spef-tsv")
    parser.add_argument("--margin", type=float, default=10.0)
    parser.add_argument("--worst", type=int, default=12)
    parser.add_argument("--stage", action="append", default=[])
    parser.add_argument("--corner", default="FF")
    args = parser.parse_args()

    flow = read_paths(args.flow)
    signoff = read_signoff(args.signoff)
    spef = read_paths(args.spef_tsv) if args.spef_tsv else {}
    missing = [name for name in flow if name not in signoff]
    if missing:
        fail(f"{len(missing)} endpoints have no sign-off slack, such as {missing[0]}")

    # ------------------------------------------------------------------
    # Need by class
    # ------------------------------------------------------------------
    rows = []
    for kind in CLASSES:
        buffered = [r for r in flow.values() if r["kind"] == kind and r["buffers"] > 0]
        every = [r for r in flow.values() if r["kind"] == kind]
        rows.append([LABELS[kind], len(every), len(buffered),
                     mean([r["buffers"] for r in buffered]),
                     mean([r["hold"] for r in buffered]),
                     mean([r["capture"] - r["launch"] for r in buffered]),
                     mean([r["crpr"] for r in buffered]),
                     mean([r["uncertainty"] for r in buffered]),
                     f"{args.margin:.1f}",
                     mean([-r["own"] for r in buffered]),
                     mean([need(r, args.margin) for r in buffered]),
                     mean([r["buffer_delay"] for r in buffered]),
                     mean([signoff[r["endpoint"]] - r["slack"] for r in buffered])])
    print("Need of the buffered endpoints by class, means in ps:\n")
    print(table(["Class", "Endpoints", "Buffered", "Buffers", "Hold", "Skew", "CRPR",
                 "Uncertainty", "Margin", "Own delay", "Need", "Buffer delay",
                 "Sign-off - flow"], rows))

    # ------------------------------------------------------------------
    # Worst paths by class
    # ------------------------------------------------------------------
    for kind in CLASSES:
        buffered = sorted((r for r in flow.values() if r["kind"] == kind and r["buffers"] > 0),
                          key=lambda r: -need(r, args.margin))[:args.worst]
        rows = []
        for r in buffered:
            row = [r["endpoint"], r["startpoint"], f"{r['launch']:.1f}", f"{r['capture']:.1f}",
                   f"{r['crpr']:.1f}", f"{r['hold']:.1f}", f"{r['own']:.1f}",
                   f"{int(r['buffers'])} / {r['buffer_delay']:.1f}", f"{need(r, args.margin):.1f}",
                   f"{r['slack']:.1f}"]
            if spef:
                other = spef.get(r["endpoint"])
                row.append(f"{other['slack']:.1f}" if other else "-")
            row.append(f"{signoff[r['endpoint']]:.1f}")
            rows.append(row)
        header = ["Endpoint", "Launched at", "Launch", "Capture", "CRPR", "Hold", "Own",
                  "Buffers / ps", "Need", "Flow"]
        if spef:
            header.append("Flow, sign-off SPEF")
        header.append("Sign-off")
        print(f"\nBuffered endpoints of the class {LABELS[kind]}, the {len(rows)} of largest need, ps:\n")
        print(table(header, rows))

    # ------------------------------------------------------------------
    # Flow against sign-off
    # ------------------------------------------------------------------
    rows = []
    for label, low in (("every endpoint", None), ("flow slack under 20 ps", 20.0),
                       ("flow slack under 15 ps", 15.0)):
        for kind in CLASSES + ("all",):
            chosen = [r for r in flow.values() if (kind == "all" or r["kind"] == kind)
                      and (low is None or r["slack"] < low)]
            if not chosen:
                continue
            differences = [signoff[r["endpoint"]] - r["slack"] for r in chosen]
            rows.append([label, kind, len(chosen), f"{statistics.fmean(differences):+.2f}",
                         f"{statistics.pstdev(differences):.2f}", f"{min(differences):+.2f}",
                         f"{max(differences):+.2f}",
                         f"{min(signoff[r['endpoint']] for r in chosen):.2f}"])
    print(f"\nSign-off's hold slack less the flow's at {args.corner}, ps:\n")
    print(table(["Endpoints", "Class", "Count", "Mean", "Std. dev.", "Least", "Most",
                 "Worst sign-off"], rows))
    # ------------------------------------------------------------------
    # Earlier stages against the routed layout
    # ------------------------------------------------------------------
    if args.stage:
        rows = []
        for entry in args.stage:
            label, _, path = entry.partition("=")
            if not path:
                fail(f"--stage {entry} is not LABEL=TSV")
            stage = read_paths(path)
            for near in (None, 15.0):
                chosen = [(stage[name], flow[name]) for name in stage
                          if name in flow and stage[name]["buffers"] == flow[name]["buffers"]
                          and (near is None or stage[name]["slack"] < near)]
                where = "every endpoint" if near is None else f"under {near:.0f} ps there"
                if not chosen:
                    if near is None:
                        fail(f"no endpoint of {path} compares with {args.flow}")
                    rows.append([label, where, 0, "-", "-", "-", "-", "-"])
                    continue
                drift = sorted(routed["slack"] - early["slack"] for early, routed in chosen)
                rows.append([label, where, len(drift), f"{statistics.fmean(drift):+.2f}",
                             f"{statistics.pstdev(drift):.2f}", f"{drift[len(drift) // 1000]:+.2f}",
                             f"{drift[len(drift) // 100]:+.2f}", f"{drift[0]:+.2f}"])
        print(f"\nRouted hold slack less that of an earlier stage at {args.corner}, ps:\n")
        print(table(["Stage", "Endpoints", "Count", "Mean", "Std. dev.", "0.1%", "1%", "Least"], rows))
    print("\nPASS hold_record")


if __name__ == "__main__":
    main()
