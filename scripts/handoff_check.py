#!/usr/bin/env python3
# ============================================================================
# handoff_check.py : ties the hand-off views to the sign-off run
# ============================================================================
"""Check that the hand-off folder holds what the sign-off run read.

Every view listed in SHA256SUMS must be present with that checksum. The DEF
and GDS that sign-off read must be the folder's own, and the constraints it
read must equal the folder's copies. The scan DEF must be listed, and its
chains are traced again through the folder's netlist. The run's verdict
must be PASS. On success the views and their checksums are printed as a
table for the run record.

    handoff_check.py HANDOFF_DIR REPORT_JSON
"""

import hashlib
import json
import os
import sys

import scan_def
from rst_table import table

READ_FROM_HANDOFF = ("rodeo_rfc.def", "rodeo_rfc.gds")
COPIED_CONSTRAINTS = {"func.sdc": "constraints/func.sdc", "shift.sdc": "constraints/shift.sdc"}
SCAN_VIEW = "rodeo_rfc_scan.def"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def listed_views(handoff):
    views = {}
    with open(os.path.join(handoff, "SHA256SUMS")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                raise ValueError(f"SHA256SUMS: cannot read line {line.rstrip()!r}")
            views[fields[1]] = fields[0]
    if not views:
        raise ValueError("SHA256SUMS lists no view")
    return views


# The scan DEF is read back and written again from the netlist, layout DEF
# and shift constraints of the folder. Any fault of a link, or any byte that
# differs, fails the check.
def scan_view_faults(handoff):
    path = os.path.join(handoff, SCAN_VIEW)
    try:
        traced = scan_def.scan_def(scan_def.read_scan_def(path), os.path.join(handoff, "rodeo_rfc.v"),
                                   os.path.join(handoff, "rodeo_rfc.def"), os.path.join(handoff, "shift.sdc"))
    except scan_def.ScanError as error:
        return error.messages
    with open(path) as handle:
        written = handle.read().splitlines()
    for number, (line, wanted) in enumerate(zip(written, traced.splitlines()), 1):
        if line != wanted:
            return [f"line {number} differs from the chains traced in the netlist"]
    if len(written) != len(traced.splitlines()):
        return ["length differs from the chains traced in the netlist"]
    return []


def main(handoff, report_path):
    errors = []
    views = listed_views(handoff)
    for name, listed in views.items():
        path = os.path.join(handoff, name)
        if not os.path.isfile(path):
            errors.append(f"{name}: missing")
        elif sha256(path) != listed:
            errors.append(f"{name}: changed since SHA256SUMS was written")
    if SCAN_VIEW not in views:
        errors.append(f"{SCAN_VIEW}: not listed in SHA256SUMS")
    elif os.path.isfile(os.path.join(handoff, SCAN_VIEW)):
        errors.extend(f"{SCAN_VIEW}: {fault}" for fault in scan_view_faults(handoff))

    with open(report_path) as handle:
        report = json.load(handle)
    inputs = {os.path.normpath(path): digest for path, digest in report["inputs"].items()}
    relative = os.path.relpath(handoff)
    for name in READ_FROM_HANDOFF:
        read = inputs.get(os.path.join(relative, name))
        if read is None:
            errors.append(f"{name}: sign-off did not read the hand-off copy")
        elif read != views.get(name):
            errors.append(f"{name}: sign-off read another file than the one handed over")
    for name, source in COPIED_CONSTRAINTS.items():
        if inputs.get(source) != views.get(name):
            errors.append(f"{name}: differs from {source} that sign-off read")
    if report["verdict"] != "PASS":
        errors.append(f"sign-off verdict is {report['verdict']}")

    for error in errors:
        print(f"handoff_check: {error}")
    if errors:
        print("FAIL handoff")
        return 1

    print(f"SIGNOFF {report['verdict']} {report['name']}")
    print(table(["View", "SHA-256"], [[f"``{name}``", digest] for name, digest in views.items()]))
    print("PASS handoff")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
