#!/usr/bin/env bash
# ============================================================================
# eqcheck.sh : a layout's netlist against the RTL
# ============================================================================
# tools/eqcheck.sh LAYOUT SYNTH_DIR WORK_DIR SOURCES..
# LAYOUT is a routed database (.odb) or a netlist written from one (.v).
set -euo pipefail

layout=$(realpath "$1")
synth=$(realpath "$2")
work=$(realpath -m "$3")
shift 3
sources=("$@")
tools=$(realpath "$(dirname "$0")")
kit=$FLOW_HOME/platforms/asap7/lib/NLDM

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"

# Libraries at the slow corner, every flavour the layout may use
liberty=()
for flavour in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE; do
        liberty+=("$(ls $kit/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz)")
    done
    liberty+=("$kit/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib")
done
liberty+=("$kit/fakeram_256x128.lib" "$kit/fakeregfile_128x64.lib")

# Reference from the RTL, without the scan outputs
gatesyn ref --top rodeo_rfc \
    --lib "$kit/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" \
    --lib "$kit/fakeram_256x128.lib" --lib "$kit/fakeregfile_128x64.lib" \
    --remove-port scan_out \
    --findings "$work/in/reference.found" \
    -o "$work/in/reference.v" "${sources[@]}"

# Layout's netlist, without the scan outputs
case $layout in
*.odb)
    EQ_ODB=$layout EQ_NETLIST=$work/in/netlist.v \
        laypnr -threads 4 -exit "$tools/eqcheck_netlist.tcl" > "$work/netlist.log" 2>&1
    ;;
*.v)
    python3 "$tools/eqcheck_netlist.py" "$layout" "$work/in/netlist.v"
    ;;
*)
    echo "eqcheck.sh: $layout is neither a database nor a netlist" >&2
    exit 1
    ;;
esac

cp -r "$synth/stages" "$work/in/stages"

# An x, undriven net or full case of the RTL may take any value.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/reference.found"; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/reference.found"
fi

quoted=$(printf "'%s', " "${liberty[@]}")
sed -e "s|@LIBERTY@|${quoted%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
    "$tools/eqcheck.yaml.in" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
