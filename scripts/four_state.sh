#!/usr/bin/env bash
# ============================================================================
# four_state.sh : unknown control outputs after reset, RTL and netlist
# ============================================================================
# SIMULATE=COMMAND scripts/four_state.sh WORK_DIR RTL_DIR [NETLIST]
#
# Each view starts from X and runs tests/four_state_tb.sv. The reset flops
# behind clock gates come from the RTL elaborated with both resets held.
set -uo pipefail

work=$1
rtl=$2
netlist=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"
work=$(cd "$work" && pwd)

fail() {
    echo "$1"
    echo "FOUR-STATE FAIL"
    exit 1
}

[ -n "${SIMULATE:-}" ] || fail "no simulator command given (SIMULATE)"
ls "$rtl"/*.sv > /dev/null 2>&1 || fail "no RTL in $rtl"
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "netlist $netlist is missing"

macros=("$rtl"/models/*.sv "$root/tb/models/fakeram_256x128.sv" "$root/tb/models/ICGx2_ASAP7_75t_L.sv")

# ----------------------------------------------------------------------------
# Reset flops behind clock gates
# ----------------------------------------------------------------------------
held="connect -set scan_mode 1'1; connect -set rst_n 1'0; connect -set presetn 1'0"
fold=$(printf 'opt_expr -mux_undef; %.0s' 1 2 3 4 5 6 7 8)
TMPDIR=/tmp yosys -q -l "$work/reset_view.log" -p "read_slang $rtl/*.sv ${macros[*]} --top rodeo_rfc; \
    hierarchy -top rodeo_rfc; proc; flatten; opt_clean; $held; $fold write_json $work/reset_view.json" \
    > /dev/null 2>&1 || fail "the RTL does not elaborate (see $work/reset_view.log)"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
views=(rtl)
[ -z "$netlist" ] || views+=(netlist)
failed=0

for view in "${views[@]}"; do
    mkdir -p "$work/$view"
    if [ "$view" = rtl ]; then
        python3 "$root/scripts/gated_resets.py" "$work/reset_view.json" "$work/$view/gated_resets.svh" \
            > "$work/$view/gated.txt" || { cat "$work/$view/gated.txt"; failed=1; continue; }
        sources=("$rtl"/*.sv "${macros[@]}")
    else
        python3 "$root/scripts/gated_resets.py" "$work/reset_view.json" "$work/$view/gated_resets.svh" \
            --netlist "$netlist" > "$work/$view/gated.txt" || { cat "$work/$view/gated.txt"; failed=1; continue; }
        [ -f "$work/cells/cells.v" ] || "$root/scripts/cell_models.sh" "$work/cells/cells.v" \
            || fail "no cell models"
        sources=("$work/cells/cells.v" "${macros[@]}" "$netlist")
    fi
    {
        echo "+incdir+$work/$view"
        printf '%s\n' "${sources[@]}" "$root/tests/four_state_tb.sv"
    } > "$work/$view/files.f"

    start=$SECONDS
    timeout 900 $SIMULATE "$work/$view/files.f" four_state_tb > "$work/$view/run.log" 2>&1
    status=$?
    echo "--- $view ($((SECONDS - start)) s): $(cat "$work/$view/gated.txt")"
    grep -E '^(unknown|reset flops|core outputs|apb outputs|fft_tready)' "$work/$view/run.log"
    if [ $status -ne 0 ] || [ "$(grep -E '^FOUR-STATE (PASS|FAIL)$' "$work/$view/run.log")" != "FOUR-STATE PASS" ]; then
        echo "$view: FAIL (exit $status, see $work/$view/run.log)"
        failed=1
    else
        echo "$view: pass"
    fi
done

if [ $failed -eq 0 ]; then
    echo "FOUR-STATE PASS"
else
    echo "FOUR-STATE FAIL"
fi
exit $failed
