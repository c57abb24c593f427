# ============================================================================
# global_place.tcl : spares, chains, checks and DEF after placement
# ============================================================================

# ----------------------------------------------------------------------------
# Spare groups and chains
# ----------------------------------------------------------------------------
# The groups follow the registers of the timing-driven placement, and the
# chains are stitched again by location with the spare flops among them.
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every endpoint must be timed, the scan ports included once the chains are
# stitched. The report lists any that are not, and the flow stops on them.
set report $::env(REPORTS_DIR)/3_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report
set channel [open $report]
set text    [read $channel]
close $channel
# A clean design gives an empty report, so any text at all stops the flow.
if {[string trim $text] ne ""} {
    utl::error FLW 931 "check_setup is not clean, see $report."
}

# ----------------------------------------------------------------------------
# Timing and DEF
# ----------------------------------------------------------------------------
report_worst_slack -max
report_tns
report_checks -path_delay max -sort_by_slack -group_path_count 5 -format full_clock_expanded \
    > $::env(REPORTS_DIR)/3_3_setup_paths.rpt

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
