#!/usr/bin/env bash
# ============================================================================
# counter_rule.sh : counter write rule on release 1.2 and current RTL
# ============================================================================
# SIMULATE=COMMAND scripts/counter_rule.sh WORK_DIR [BASE_DIR]
#
# The counters run must pass on rtl/. On release 1.2, which is rtl/ with the
# files of BASE_DIR (default base/rtl) in place of their namesakes, it must
# fail, and only with a collision error for each of the five counters.
set -euo pipefail

work=${1:?usage: counter_rule.sh WORK_DIR [BASE_DIR]}
root=$(cd "$(dirname "$0")/.." && pwd)
base=${2:-$root/base/rtl}
counters=(MISSING_CNT DROPPED_CNT PIVOT_CNT STALE_CNT OVERRUN_CNT)
collision="read after a write in the cycle of an increment"

fail() {
    echo "FAIL counter_rule: $1"
    exit 1
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command given (SIMULATE)"
[ -d "$base" ] || fail "base folder $base is missing"
mkdir -p "$work"
work=$(cd "$work" && pwd)
base=$(cd "$base" && pwd)
cd "$root"

# ----------------------------------------------------------------------------
# File lists
# ----------------------------------------------------------------------------
reason=$(python3 - "$work" "$base" 2>&1 <<'PYTHON'
import glob, json, os, sys
work, base = sys.argv[1], sys.argv[2]
design = json.load(open("design.json"))
bench = design["bench"]
models = sorted(glob.glob("rtl/models/*.sv") + glob.glob("tb/models/*.sv"))
older = [os.path.join(base, os.path.basename(f)) for f in design["files"]]
older = [o if os.path.isfile(o) else f for o, f in zip(older, design["files"])]
if older == design["files"]:
    sys.exit(f"no file of {base} replaces one of the design")
for name, files in (("current", design["files"]), ("release", older)):
    sources = [os.path.abspath(f) for f in files + models + bench["files"]]
    missing = [f for f in sources if not os.path.isfile(f)]
    if missing:
        sys.exit(f"{missing[0]} is missing")
    open(f"{work}/{name}.f", "w").write("\n".join(sources) + "\n")
runs = [p for p in bench["plusargs"] if p.split()[0] == "+test=counters"]
if not runs:
    sys.exit("design.json has no counters run")
period = design["clocks"][0]["period_ns"]
open(f"{work}/run.txt", "w").write(f"{bench['top']}\n{runs[0]} +period_ns={period}\n")
PYTHON
) || fail "$reason"
{ read -r top; read -r -a plusargs; } < "$work/run.txt"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
for view in current release; do
    label=$view
    [ "$view" = current ] || label="release 1.2"
    status=0
    timeout 900 $SIMULATE "$work/$view.f" "$top" "${plusargs[@]}" \
        > "$work/$view.log" 2>&1 || status=$?
    [ "$status" -eq 0 ] || fail "the simulator stopped with exit $status on the $label RTL (see $work/$view.log)"
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
log=$work/current.log
[ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q -E "BENCH (FAIL|ERROR)" "$log" \
    || fail "the counters run does not pass on the current RTL (see $log)"
for name in "${counters[@]}"; do
    grep -q "^collision $name: writes on" "$log" || fail "no collision test of $name on the current RTL"
done
echo "current RTL: BENCH PASS, a collision test of each of the five counters"

log=$work/release.log
last=$(tail -n 1 "$log")
[ "$last" != "BENCH PASS" ] || fail "the counters run passes on the release 1.2 RTL"
[[ "$last" == "BENCH FAIL"* ]] || fail "no verdict on the release 1.2 RTL (see $log)"
for name in "${counters[@]}"; do
    grep -q "BENCH ERROR .*: $name $collision" "$log" || fail "no collision error of $name on the release 1.2 RTL"
done
others=$(grep "BENCH ERROR" "$log" | grep -c -v "$collision" || true)
[ "$others" -eq 0 ] || fail "$others other errors on the release 1.2 RTL (see $log)"
echo "release 1.2 RTL: $(grep -c "BENCH ERROR .*$collision" "$log") collision errors, one or more for each counter"

echo "PASS counter_rule"
