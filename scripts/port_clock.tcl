# ============================================================================
# port_clock.tcl : insertion delay and skew at the port registers
# ============================================================================
# Run in the flow's environment with PORT_STAGE set to a routed result stem
# such as 7_eco. The specification holds every port register of clk within
# 30 ps of the mean arrival of the port registers, at every corner.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. flow port_registers.tcl]

set stage $::env(PORT_STAGE)
source [file join [file dirname [info script]] stage_sdc.tcl]
load_design $stage.odb [stage_sdc $stage]
source [file join [file dirname [info script]] extracted.tcl]
read_extracted $stage

set limit 30.0
set pins  [port_register_clock_pins]
if {[llength $pins] == 0} {
    puts "FAIL port_clock: no port registers found"
    exit 1
}

# ----------------------------------------------------------------------------
# Arrivals by corner
# ----------------------------------------------------------------------------
set failed 0
foreach corner $::env(CORNERS) {
    set arrivals {}
    foreach pin $pins {
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} {
            lappend arrivals [list $arrival [get_full_name $pin]]
        }
    }
    if {[llength $arrivals] == 0} {
        puts "FAIL port_clock: no clk arrival read at $corner"
        exit 1
    }
    set sum 0.0
    foreach entry $arrivals {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    set mean   [expr {$sum / [llength $arrivals]}]
    set sorted [lsort -real -index 0 $arrivals]
    set early  [lindex $sorted 0]
    set late   [lindex $sorted end]
    set spread [expr {max($mean - [lindex $early 0], [lindex $late 0] - $mean)}]
    puts [format "%s: %d port registers, insertion %.1f ps mean, %.1f to %.1f ps, %.1f ps from the mean (%s)" \
              $corner [llength $arrivals] $mean [lindex $early 0] [lindex $late 0] $spread \
              [expr {[lindex $late 0] - $mean > $mean - [lindex $early 0] ? [lindex $late 1] : [lindex $early 1]}]]
    if {$spread > $limit} {
        set failed 1
    }
}

if {$failed} {
    puts "FAIL port_clock: a port register lies more than $limit ps from the mean"
    exit 1
}
puts "PASS port_clock"
