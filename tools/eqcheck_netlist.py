#!/usr/bin/env python3
# ============================================================================
# eqcheck_netlist.py : hand-off netlist without the scan outputs
# ============================================================================
"""Copy a routed netlist with the scan_out port turned into a wire.

The equivalence reference has no scan outputs, so the port leaves the
module header and its declaration becomes a wire. Any other form of the
header or declaration is an error.

    eqcheck_netlist.py IN.v OUT.v
"""

import re
import sys


def main(source, target):
    with open(source) as handle:
        text = handle.read()

    text, ports = re.subn(r",\s*scan_out\s*\);", ");", text, count=1)
    text, declarations = re.subn(r"^(\s*)output(\s+\[15:0\]\s+scan_out;)$", r"\1wire\2", text,
                                 count=1, flags=re.MULTILINE)
    if ports != 1 or declarations != 1:
        sys.exit(f"eqcheck_netlist.py: {source} has no scan_out[15:0] port to remove")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
