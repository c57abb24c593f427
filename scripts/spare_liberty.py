#!/usr/bin/env python3
# ============================================================================
# spare_liberty.py : Liberty of the spare gates, for patch mapping
# ============================================================================
"""Write one Liberty library that holds only the spare gates.

The gates are those of flow/spare_cells.tcl other than flops. Each is
copied from the first of the given libraries that has it, with the table
templates that it uses.

    spare_liberty.py SPARE_CELLS_TCL OUT.lib LIB...
"""

import gzip
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_end(text, start):
    """Index just past the brace that closes the group opened after START."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced braces")


def groups(text, kind):
    """(name, start, end) of every top-level group of KIND."""
    found = []
    for match in re.finditer(r"^\s*" + kind + r"\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text, re.M):
        found.append((match.group(1), match.start(), group_end(text, match.start())))
    return found


def spare_gates(path):
    with open(path) as handle:
        body = handle.read()
    listed = re.search(r"set ::spare_cells \{(.*?)\}", body, re.S)
    if not listed:
        raise ValueError(f"{path}: no spare cell list")
    words = listed.group(1).split()
    if len(words) % 2:
        raise ValueError(f"{path}: the spare cell list is not in pairs")
    cells = sorted({cell for cell in words[1::2] if not cell.startswith(("SDF", "DFF"))})
    if not cells:
        raise ValueError(f"{path}: no spare gate")
    return cells


def main(spare_cells, out_path, libraries):
    wanted = spare_gates(spare_cells)
    header = None
    templates = {}
    cells = {}
    for path in libraries:
        text = read(path)
        found = groups(text, "cell")
        if not found:
            raise ValueError(f"{path}: no cell")
        if header is None:
            header = text[:found[0][1]]
        for kind in ("lu_table_template", "power_lut_template"):
            for name, start, end in groups(text[:found[0][1]], kind):
                templates.setdefault(name, text[start:end])
        for name, start, end in found:
            if name in wanted and name not in cells:
                cells[name] = text[start:end]
    missing = [name for name in wanted if name not in cells]
    if missing:
        raise ValueError("no library has " + ", ".join(missing))

    used = set()
    for body in cells.values():
        used.update(re.findall(r"(?:cell_rise|cell_fall|rise_transition|fall_transition|rise_power|fall_power"
                               r"|rise_constraint|fall_constraint)\s*\(\s*\"?(\w+)", body))
    in_header = {name for name, _, _ in groups(header, "lu_table_template")} | \
                {name for name, _, _ in groups(header, "power_lut_template")}
    extra = [templates[name] for name in sorted(used) if name in templates and name not in in_header]
    unknown = sorted(name for name in used if name not in templates and name != "scalar")
    if unknown:
        raise ValueError("templates without a definition: " + ", ".join(unknown))

    with open(out_path, "w") as handle:
        handle.write(header.rstrip() + "\n")
        for text in extra:
            handle.write("  " + text.strip() + "\n")
        for name in wanted:
            handle.write("  " + cells[name].strip() + "\n")
        handle.write("}\n")
    print(f"{out_path}: {len(wanted)} spare gates: {' '.join(wanted)}")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    try:
        main(sys.argv[1], sys.argv[2], sys.argv[3:])
    except (OSError, ValueError) as error:
        sys.exit(f"spare_liberty.py: {error}")
