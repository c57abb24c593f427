# ============================================================================
# synth.tcl : gatesyn synthesis of rodeo_rfc at the slow corner
# ============================================================================
# gatesyn tools/synth.tcl OUT_DIR SDC SOURCES..

set out_dir [lindex $argv 0]
set sdc     [lindex $argv 1]
set sources [lrange $argv 2 end]
set kit     $::env(FLOW_HOME)/platforms/asap7

file mkdir $out_dir
set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT is read first, so it sets the units and is the main flavour. SLVT
# serves the late paths. Its leakage price below holds it under the
# specification's 25% of the cells (8.8% in the routed block, run R12).
foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
    }
    read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
read_liberty $kit/lib/NLDM/fakeregfile_128x64.lib

read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $kit/lef/fakeram_256x128.lef
read_lef $kit/lef/fakeregfile_128x64.lef
flow_source $kit/setRC.tcl

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Every flop must have a scan twin of the same size: DFFHQNx1 to x3 become
# SDFHx1 to x3 after the floorplan. DFFHQx4, the falling-edge, set and
# reset flops have none. Scan flops, latches and clock gates come only from
# the RTL, and the kit's narrow cells are left out as the platform does.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_*
    DFFLQ*
    DFFASRHQN*
    SDF*
    DHL*
    DLL*
    ICG*
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# The layout runs the stock flow's scripts, which build longer wires and
# deeper clock trees than the default estimate assumes. With the default, the
# netlist met the clock by the estimate and missed it by 140 ps at global
# placement in the trial before run R01. These figures are fitted to that flow.
set_layout_estimate -figures {
    leak_price      0.1
    wires           1.5
    wire_lag        0.7
    latency_buffers 2.6
    latency_growth  0.3
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Registers keep their names and polarity, and none is joined or dropped, so
# that the sign-off's register-by-register check of the netlist holds.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Hierarchy
# ----------------------------------------------------------------------------
# Logic is optimised across the units as in a flat build, but each cell keeps
# the path of its unit in its name, so that the layout can find units by
# query.
set_keep_hierarchy -all -across

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
read_rtl -top rodeo_rfc $sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist -flat -paths $out_dir/rodeo_rfc.v
file copy -force $sdc $out_dir/rodeo_rfc.sdc

report_results                   > $out_dir/results.rpt
report_cell_usage                > $out_dir/cells.rpt
report_estimate -path_count 4    > $out_dir/estimate.rpt
report_checks -group_count 20    > $out_dir/paths.rpt
write_register_record -flat $out_dir/registers.tsv
