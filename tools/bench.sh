#!/usr/bin/env bash
# ============================================================================
# bench.sh : every testbench run on the RTL
# ============================================================================
# tools/bench.sh WORK_DIR, from the project's root; the runs are those of
# design.json.
set -euo pipefail

work=$1
mkdir -p "$work"

# File list and runs from the design description
python3 - "$work" <<'PYTHON'
import glob, json, sys
work = sys.argv[1]
design = json.load(open("design.json"))
bench = design["bench"]
words = []
for folder in design.get("inc", []) + bench.get("inc", []):
    words.append(f"+incdir+{folder}")
for define in design.get("defines", []) + bench.get("defines", []):
    words.append(f"+define+{define}")
if bench.get("timescale"):
    words.append(f"--timescale {bench['timescale']}")
# Macro and clock gate models, which the file list of the design leaves out
models = sorted(glob.glob("rtl/models/*.sv") + glob.glob("tb/models/*.sv"))
words += design["files"] + models + bench["files"]
words.append(f"--top {bench['top']}")
open(f"{work}/bench.f", "w").write("\n".join(words) + "\n")
period = design["clocks"][0]["period_ns"]
runs = [f"{plusargs} +period_ns={period}" for plusargs in bench["plusargs"]]
open(f"{work}/runs.txt", "w").write("\n".join(runs) + "\n")
PYTHON

failed=0
number=0
while read -r plusargs; do
    number=$((number + 1))
    log=$work/run_$number.log
    if poppy sim -f "$work/bench.f" $plusargs --seed 1 > "$log" 2>&1 \
        && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "pass  $plusargs"
    else
        echo "FAIL  $plusargs (see $log)"
        failed=1
    fi
done < "$work/runs.txt"
exit $failed
