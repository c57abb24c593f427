#!/usr/bin/env bash
# ============================================================================
# simulate.sh : one four-state run of a testbench in the simulator
# ============================================================================
# tools/simulate.sh FILE_LIST TOP [PLUSARGS..]; the file list holds sources
# and options in the simulator's -f form. Timing checks and specify paths are
# off, so a netlist runs with zero delay.
set -euo pipefail

list=$1
top=$2
shift 2
exec poppy sim -f "$list" --top "$top" --seed 1 --timescale 1ns/1ps -nospecify \
    --threads 4 --build-threads 4 "$@"
