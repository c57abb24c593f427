#!/usr/bin/env bash
# ============================================================================
# cell_models.sh : functional LVT and SLVT cell models from Liberty
# ============================================================================
# scripts/cell_models.sh OUT_FILE
#
# The kit has Verilog for its RVT cells only, so the models of the L and SL
# cells come from the functions of their typical Liberty files. Each flop
# keeps its state in a register without an initial value, so a simulation in
# four states starts from X. The clock gate has a statetable, which gives no
# model here: tb/models holds one.
set -euo pipefail

out=$1
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
work=$(dirname "$out")/liberty
mkdir -p "$work"

# Run-time copies of the libraries
files=()
for flavour in LVT SLVT; do
    for group in SIMPLE_${flavour}_TT_nldm_211120 AO_${flavour}_TT_nldm_211120 \
                 OA_${flavour}_TT_nldm_211120 INVBUF_${flavour}_TT_nldm_220122; do
        zcat "$libs/asap7sc7p5t_$group.lib.gz" > "$work/$group.lib"
        files+=("$work/$group.lib")
    done
    cp "$libs/asap7sc7p5t_SEQ_${flavour}_TT_nldm_220123.lib" "$work/SEQ_${flavour}.lib"
    files+=("$work/SEQ_${flavour}.lib")
done

# Models
yosys -q -l "$work/yosys.log" -p "read_liberty -ignore_miss_func ${files[*]}; write_verilog -noattr $out"
grep -q '^module SDFHx1_ASAP7_75t_SL' "$out"
