#!/usr/bin/env bash
# ============================================================================
# bench_lanes.sh : testbench runs with two and three solver lanes
# ============================================================================
# SIMULATE=COMMAND scripts/bench_lanes.sh WORK_DIR [RTL_DIR]
#
# The testbench may not set parameters, so each lane count runs on a copy of
# RTL_DIR (default rtl) whose default of LANES is changed.
set -uo pipefail

work=${1:?usage: bench_lanes.sh WORK_DIR [RTL_DIR]}
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${2:-$root/rtl}
tests=(lane_writes solver workload saturate reset_core apb errors random counters)

fail() {
    echo "FAIL bench_lanes: $1"
    exit 1
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command given (SIMULATE)"
[ -f "$rtl/rodeo_rfc.sv" ] || fail "no top module in $rtl"
mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd)
rtl=$(cd "$rtl" && pwd)
cd "$root"

# ----------------------------------------------------------------------------
# RTL copies and file lists
# ----------------------------------------------------------------------------
reason=$(python3 - "$work" "$rtl" "${tests[@]}" 2>&1 <<'PYTHON'
import glob, json, os, re, shutil, sys
work, rtl, tests = sys.argv[1], sys.argv[2], sys.argv[3:]
design = json.load(open("design.json"))
bench = design["bench"]
period = design["clocks"][0]["period_ns"]
runs = [p for p in bench["plusargs"] if p.split()[0][len("+test="):] in tests]
named = {p.split()[0][len("+test="):] for p in runs}
if set(tests) - named:
    sys.exit(f"design.json has no run of {', '.join(sorted(set(tests) - named))}")
for lanes in (2, 3):
    copy = f"{work}/lanes_{lanes}"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(rtl, f"{copy}/rtl")
    top = f"{copy}/rtl/rodeo_rfc.sv"
    text, count = re.subn(r"(\bparameter\s+(?:int\s+)?LANES\s*=\s*)\d+", rf"\g<1>{lanes}", open(top).read())
    if count != 1:
        sys.exit(f"{count} defaults of LANES found in {rtl}/rodeo_rfc.sv, not 1")
    open(top, "w").write(text)
    files = [f"{copy}/rtl/{os.path.basename(f)}" for f in design["files"]]
    models = sorted(glob.glob(f"{copy}/rtl/models/*.sv") + glob.glob("tb/models/*.sv"))
    sources = [os.path.abspath(f) for f in files + models + bench["files"]]
    missing = [f for f in sources if not os.path.isfile(f)]
    if missing:
        sys.exit(f"{missing[0]} is missing")
    open(f"{copy}/bench.f", "w").write("\n".join(sources) + "\n")
open(f"{work}/runs.txt", "w").write("".join(f"{p} +period_ns={period}\n" for p in runs))
print(bench["top"])
PYTHON
) || fail "$reason"
top=$reason

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
failed=()
for lanes in 2 3; do
    number=0
    while read -r -a plusargs; do
        number=$((number + 1))
        log=$work/lanes_$lanes/run_$number.log
        status=0
        timeout 600 $SIMULATE "$work/lanes_$lanes/bench.f" "$top" "${plusargs[@]}" > "$log" 2>&1 || status=$?
        if [ "$status" -ne 0 ]; then
            verdict="simulator exit $status"
        elif ! grep -q "^lanes $lanes," "$log"; then
            verdict="CONFIG does not read $lanes"
        elif [ "$(tail -n 1 "$log")" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
            verdict=$(grep -m 1 -E "BENCH (FAIL|ERROR)" "$log" | cut -c 1-160)
            verdict=${verdict:-no verdict}
        else
            verdict=pass
        fi
        echo "lanes $lanes  ${plusargs[*]:0:${#plusargs[@]}-1}: $verdict"
        [ "$verdict" = pass ] || failed+=("lanes $lanes ${plusargs[0]#+test=} (see $log)")
    done < "$work/runs.txt"
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if [ ${#failed[@]} -gt 0 ]; then
    reason=${failed[0]}
    for item in "${failed[@]:1}"; do
        reason="$reason, $item"
    done
    fail "$reason"
fi
echo "PASS bench_lanes"
