#!/usr/bin/env bash
# ============================================================================
# bridge_hold.sh : APB answer words held against core resets
# ============================================================================
# SIMULATE=COMMAND scripts/bridge_hold.sh WORK_DIR [RTL_DIR]
#
# Runs tests/bridge_hold_tb.sv on the RTL of RTL_DIR (default rtl).
set -uo pipefail

work=${1:?usage: bridge_hold.sh WORK_DIR [RTL_DIR]}
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${2:-$root/rtl}

fail() {
    echo "FAIL bridge_hold: $1"
    exit 1
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command given (SIMULATE)"
[ -f "$rtl/rodeo_rfc.sv" ] || fail "no top module in $rtl"
mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd)
rtl=$(cd "$rtl" && pwd)

# ----------------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------------
sources=("$rtl"/*.sv "$rtl"/models/*.sv "$root"/tb/models/*.sv "$root/tests/bridge_hold_tb.sv")
for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "$file is missing"
done
printf '%s\n' "${sources[@]}" > "$work/files.f"

# ----------------------------------------------------------------------------
# Run and verdict
# ----------------------------------------------------------------------------
log=$work/run.log
status=0
timeout 900 $SIMULATE "$work/files.f" bridge_hold_tb > "$log" 2>&1 || status=$?
[ "$status" -eq 0 ] || fail "the simulator stopped with exit $status (see $log)"
grep -E '^(transfers|acknowledge windows|core resets|answer word changes)' "$log"
verdict=$(grep -E '^BRIDGE-HOLD (PASS|FAIL)' "$log" | tail -n 1)
[ -n "$verdict" ] || fail "no verdict (see $log)"
if [ "$verdict" != "BRIDGE-HOLD PASS" ]; then
    first=$(grep -m 1 '^error' "$log" | cut -c 1-200)
    fail "${verdict#BRIDGE-HOLD FAIL: }, first: ${first:-none} (see $log)"
fi
echo "PASS bridge_hold"
