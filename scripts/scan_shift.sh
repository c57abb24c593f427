#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : shift simulation through every scan chain of a netlist
# ============================================================================
# SIMULATE=COMMAND scripts/scan_shift.sh WORK_DIR NETLIST CHAIN_LISTING
#
# The expected length of each chain is its count in the listing, and its
# polarity the count of inversions traced from scan_in to scan_out.
set -uo pipefail

work=$1
netlist=$2
listing=$3
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"
work=$(cd "$work" && pwd)

fail() {
    echo "$1"
    echo "SCAN FAIL"
    exit 1
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command given (SIMULATE)"
[ -f "$netlist" ] || fail "netlist $netlist is missing"
[ -f "$listing" ] || fail "chain listing $listing is missing"

# ----------------------------------------------------------------------------
# Chains traced in the netlist
# ----------------------------------------------------------------------------
python3 "$root/scripts/scan_trace.py" "$netlist" "$listing" "$work/chains.txt" > "$work/trace.txt"
traced=$?
[ -s "$work/chains.txt" ] || fail "the netlist could not be traced"

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------
"$root/scripts/cell_models.sh" "$work/cells/cells.v" || fail "no cell models"
printf '%s\n' "$work/cells/cells.v" "$root/tb/models/ICGx2_ASAP7_75t_L.sv" \
    "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" "$root/rtl/models/fakeregfile_128x64.sv" \
    "$netlist" "$root/tests/scan_shift_tb.sv" > "$work/files.f"

start=$SECONDS
timeout 900 $SIMULATE "$work/files.f" scan_shift_tb "+chains=$work/chains.txt" > "$work/run.log" 2>&1
status=$?
echo "simulation: $((SECONDS - start)) s, exit $status"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
grep -E '^chain ' "$work/run.log"
failed=0
if [ $traced -ne 0 ]; then
    echo "trace: the netlist's chains differ from the listing"
    cat "$work/trace.txt"
    failed=1
fi
if [ $status -ne 0 ] || [ "$(grep -c -E '^chain .* pass$' "$work/run.log")" -ne 16 ] \
    || ! grep -q '^SCAN PASS$' "$work/run.log"; then
    echo "shift: FAIL (see $work/run.log)"
    failed=1
fi

if [ $failed -eq 0 ]; then
    echo "SCAN PASS"
else
    echo "SCAN FAIL"
fi
exit $failed
