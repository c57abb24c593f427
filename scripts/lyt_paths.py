#!/usr/bin/env python3
# ============================================================================
# lyt_paths.py : technology file with absolute LEF paths
# ============================================================================
"""Write a copy of a KLayout technology file whose LEF paths are absolute.

    lyt_paths.py LYT BASE_DIR OUT

The flow writes its technology file with LEF paths relative to its results
folder, and KLayout reads them relative to the folder of the DEF that it
streams, so a DEF streamed from another folder loses its vias and wires
with warnings only. Each relative path is resolved against BASE_DIR with
its links resolved, as the flow wrote it. Exits
1 if the file holds no LEF path or a path names no file.
"""

import os
import re
import sys

LEF = re.compile(r"<lef-files>([^<]*)</lef-files>")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    lyt, base, out = sys.argv[1:]
    try:
        with open(lyt) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"lyt_paths: {error}")

    missing = []

    def absolute(match):
        path = match.group(1).strip()
        if not os.path.isabs(path):
            path = os.path.normpath(os.path.join(os.path.realpath(base), path))
        if not os.path.isfile(path):
            missing.append(path)
        return f"<lef-files>{path}</lef-files>"

    text, count = LEF.subn(absolute, text)
    if count == 0:
        sys.exit(f"lyt_paths: {lyt} names no LEF file")
    if missing:
        sys.exit(f"lyt_paths: no such LEF file: {', '.join(missing)}")
    with open(out, "w") as handle:
        handle.write(text)
    print(f"lyt_paths: {count} LEF paths made absolute in {out}")


if __name__ == "__main__":
    main()
