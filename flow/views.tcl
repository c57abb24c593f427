# ============================================================================
# views.tcl : hand-off timing view of one corner, abstract and parasitics
# ============================================================================
# Run once for each corner in a session of its own, slow first: with several
# corners loaded, the fast view takes the slow clock-to-output and hides hold
# at the top. VIEW_CORNER is slow or fast, VIEW_SDC the functional
# constraints without their driving cells, VIEW_DIR the hand-off folder and
# VIEW_DB the routed database: the ECO's result, or a metal-only fix's.

set corner $::env(VIEW_CORNER)
set out    $::env(VIEW_DIR)

read_db $::env(VIEW_DB)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}

# The kit has one set of extraction rules, so the slow session's SPEF
# serves both corners. Extraction alone leaves the timer without wires, so
# the arcs are timed on the SPEF read back.
if {$corner eq "slow"} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/rodeo_rfc.spef
}
read_spef $out/rodeo_rfc.spef

# The port delays count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The timing model counts source latency into its arcs, so it is taken out.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rodeo_rfc_$corner $out/rodeo_rfc_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/rodeo_rfc.lef
}
