# ============================================================================
# accum_slack.tcl : setup slack of the accumulator loop at SS
# ============================================================================
# Run in the flow's environment with ACCUM_STAGE set to a result stem such
# as 3_place, 7_eco or 8_metal. A routed stage is extracted, a placed one
# estimated.
source $::env(SCRIPTS_DIR)/load.tcl

set stage $::env(ACCUM_STAGE)
source [file join [file dirname [info script]] stage_sdc.tcl]
load_design $stage.odb [stage_sdc $stage]

if {[regexp {^[5678]_} $stage]} {
    source [file join [file dirname [info script]] extracted.tcl]
    read_extracted $stage
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Loop registers
# ----------------------------------------------------------------------------
set registers [get_cells -quiet {u_covariance.u_accum.sum*}]
set count     [llength $registers]
if {$count != 216} {
    puts "FAIL accum_slack: found $count loop registers, expected 216"
    exit 1
}

set clock_pins [get_pins -of_objects $registers -filter "direction == input && is_clock"]
set data_pins  [get_pins -of_objects $registers -filter "direction == input && !is_clock"]

# ----------------------------------------------------------------------------
# Worst path around the loop
# ----------------------------------------------------------------------------
set paths [find_timing_paths -from $clock_pins -to $data_pins -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
    puts "FAIL accum_slack: no timed path from the loop registers to themselves"
    exit 1
}
set path  [lindex $paths 0]
set slack [expr {[get_property $path slack]}]
report_checks -from $clock_pins -to $data_pins -path_delay max -format full_clock_expanded

puts [format "accumulator loop at %s: worst setup slack %.1f ps over %d registers" $stage $slack $count]
if {$slack < 0} {
    puts "FAIL accum_slack"
    exit 1
}
puts "PASS accum_slack"
