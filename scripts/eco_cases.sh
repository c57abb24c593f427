#!/usr/bin/env bash
# ============================================================================
# eco_cases.sh : the ECO patch script on its small cases
# ============================================================================
# eco_cases.sh CASES WORK
#
# Runs scripts/eco_patch.py on each case of CASES (tests/cases/eco, whose
# README lists them) and checks its exit status and the message that names
# the result. Prints PASS or FAIL for each case and exits 1 if any case ends
# otherwise than listed, or if a case's input is missing.
set -uo pipefail

cases=${1:?cases folder}
work=${2:?work folder}
script="$(dirname "$0")/eco_patch.py"
rm -rf "$work"
mkdir -p "$work"

failed=0
# run NAME STATUS PATTERN ARGUMENTS...: expects the exit status and a line
# of the output that matches the pattern
run() {
    local name=$1 status=$2 pattern=$3
    shift 3
    python3 "$script" "$@" --top eco_case > "$work/$name.log" 2>&1
    local got=$?
    if [[ $got -eq $status ]] && grep -qE "$pattern" "$work/$name.log"; then
        echo "PASS $name: exit $got, $(grep -m1 -E "$pattern" "$work/$name.log")"
    else
        echo "FAIL $name: exit $got (expected $status), no line matching '$pattern'"
        tail -3 "$work/$name.log" | sed 's/^/    /'
        failed=1
    fi
}

for file in base.v new.v bad_cell.v bad_line.v no_top.v broken_patch/patch.json broken_patch/patch.v; do
    if [[ ! -f $cases/$file ]]; then
        echo "FAIL eco_cases: $cases/$file is missing"
        exit 1
    fi
done
cp -r "$cases/broken_patch" "$work/broken_patch"

run changed    0 'patch of 2 cells' "$cases/base.v" "$cases/new.v" "$work/changed"
grep -q 'changed  register:r1' "$work/changed.log" && grep -q 'new      register:r2' "$work/changed.log" || {
    echo "FAIL changed: r1 not found changed or r2 not found new"; failed=1; }
run same       0 'patch of 0 cells' "$cases/base.v" "$cases/base.v" "$work/same"
run bad_cell   1 'AND2x9_ASAP7_75t_L of u_and is in no Liberty file' "$cases/bad_cell.v" "$cases/new.v" "$work/bad_cell"
run bad_line   1 'bad_line.v:28: cannot read' "$cases/bad_line.v" "$cases/new.v" "$work/bad_line"
run no_top     1 'no module eco_case' "$cases/no_top.v" "$cases/new.v" "$work/no_top"
run broken     1 '1 of 4 compare points disagree' "$cases/base.v" "$cases/new.v" "$work/broken_patch" --verify-only

if [[ $failed -ne 0 ]]; then
    echo "FAIL eco_cases"
    exit 1
fi
echo "PASS eco_cases"
