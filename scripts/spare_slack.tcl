# ============================================================================
# spare_slack.tcl : worst slack at the registers near each spare group
# ============================================================================
# Run in the flow's environment with SPARE_STAGE (a routed result stem) and
# SPARE_GROUPS (a group listing). The same listing can be read on a layout
# without spares, to compare the registers at the same places.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] stage_sdc.tcl]
source [file join [file dirname [info script]] extracted.tcl]
source [file join [file dirname [info script]] .. flow port_registers.tcl]

set stage $::env(SPARE_STAGE)
load_design $stage.odb [stage_sdc $stage]
read_extracted $stage

set near 10.0
set groups {}
set channel [open $::env(SPARE_GROUPS)]
while {[gets $channel line] >= 0} {
    if {![regexp {^(spare_[0-9]+) ([0-9.]+) ([0-9.]+) } $line -> name x y]} {
        puts "FAIL spare_slack: cannot read '$line'"
        exit 1
    }
    lappend groups [list $name $x $y]
}
close $channel
if {![llength $groups]} {
    puts "FAIL spare_slack: no group in $::env(SPARE_GROUPS)"
    exit 1
}

# ----------------------------------------------------------------------------
# Registers by group
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pins  [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    lassign [box_center [$inst getBBox]] x y
    foreach group $groups {
        lassign $group name gx gy
        if {hypot(double($x) / $dbu - $gx, double($y) / $dbu - $gy) <= $near} {
            dict lappend pins $name [sta::db_to_sta_pin [$inst findITerm D]]
        }
    }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# Both corners are loaded, so setup is the worst of SS and FF (SS in
# practice) and hold the worst of both (FF in practice).
set setup_worst 1e9
set hold_worst  1e9
set counted 0
foreach group $groups {
    set name [lindex $group 0]
    if {![dict exists $pins $name]} {
        puts [format "%s: no register within %.0f um" $name $near]
        continue
    }
    set setup 1e9
    set hold  1e9
    foreach pin [dict get $pins $name] {
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold  [expr {min($hold, [get_property $pin slack_min])}]
    }
    puts [format "%s: %d registers, setup %+.1f ps, hold %+.1f ps" \
              $name [llength [dict get $pins $name]] $setup $hold]
    set setup_worst [expr {min($setup_worst, $setup)}]
    set hold_worst  [expr {min($hold_worst, $hold)}]
    incr counted
}
if {!$counted} {
    puts "FAIL spare_slack: no register near any group"
    exit 1
}
puts [format "near the groups: setup %+.1f ps, hold %+.1f ps" $setup_worst $hold_worst]

# ----------------------------------------------------------------------------
# Power of the spares
# ----------------------------------------------------------------------------
# At SS with the timer's default activity; the flops' clock pins toggle
# every cycle, so they draw internal power while unused.
set spares [get_cells -quiet spare_*]
if {[llength $spares]} {
    with_output_to_variable report {report_power -instances $spares -corner slow}
    set leakage 0.0
    set total   0.0
    set counted 0
    foreach line [split $report \n] {
        if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+spare_} $line -> internal switching leak sum]} {
            set leakage [expr {$leakage + $leak}]
            set total   [expr {$total + $sum}]
            incr counted
        }
    }
    if {$counted != [llength $spares]} {
        puts "FAIL spare_slack: power read for $counted of [llength $spares] spare cells"
        exit 1
    }
    puts [format "spare cells at SS: %d, leakage %.1f uW, total %.1f uW" $counted [expr {$leakage * 1e6}] [expr {$total * 1e6}]]
}
puts "PASS spare_slack"
