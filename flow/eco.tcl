# ============================================================================
# eco.tcl : hold and port-register skew repair on the routed block
# ============================================================================

# ----------------------------------------------------------------------------
# Design, corners and parasitics
# ----------------------------------------------------------------------------
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(RFC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

# Each corner reads the SPEF by itself. Read once for both, fast-corner hold
# came out several ps off sign-off's.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco_start.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/7_eco_start.spef
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] port_registers.tcl]
set port_clock_pins [port_register_clock_pins]
utl::report "[llength $port_clock_pins] port registers"

# Sign-off holds each port register within 5% of the period (44 ps) of the
# mean arrival of the clock's registers.
set skew_limit 44.45

proc report_port_skew {label} {
    foreach corner $::env(CORNERS) {
        set mean  [mean_clock_arrival clk $corner]
        set worst 0.0
        set name  ""
        set over  0
        foreach pin $::port_clock_pins {
            set arrival [clock_arrival $pin $corner]
            if {$arrival eq ""} {
                continue
            }
            if {abs($arrival - $mean) > abs($worst)} {
                set worst [expr {$arrival - $mean}]
                set name  [get_full_name $pin]
            }
            if {abs($arrival - $mean) > $::skew_limit} {
                incr over
            }
        }
        utl::report [format "%s port skew %s: %+.1f ps at %s, mean %.1f ps, %d registers over" \
                         $label $corner $worst $name $mean $over]
    }
    report_worst_slack -max
    report_worst_slack -min
}
report_port_skew before

# ----------------------------------------------------------------------------
# Edit tracking
# ----------------------------------------------------------------------------
# Master, place and nets of every cell, to find the cells and nets that the
# edits below change.
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets [lmap iterm [$inst getITerms] {
            set net [$iterm getNet]
            expr {$net eq "NULL" ? "" : [$net getName]}
        }]
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
    }
    return $states
}

remove_fillers
global_route -start_incremental
set before [cell_states]

# ----------------------------------------------------------------------------
# Late port registers
# ----------------------------------------------------------------------------
# Registers within 4 ps of the limit at SS leave their leaf for a buffer of
# their own, fed from the net that feeds their leaf buffer and placed at its
# driver, so they are clocked about one leaf buffer earlier.
set late_limit [expr {$skew_limit - 4.0}]
set mean       [mean_clock_arrival clk slow]
set late       {}
foreach pin $port_clock_pins {
    set arrival [clock_arrival $pin slow]
    if {$arrival eq "" || $arrival - $mean <= $late_limit} {
        continue
    }
    set leaf   [[sta::sta_to_db_pin $pin] getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set feed [[[$driver getInst] findITerm A] getNet]
    dict lappend late [$feed getName] $pin
}

set branch 0
dict for {feed_name pins} $late {
    set feed   [$block findNet $feed_name]
    set driver [[$feed getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins \
                    -load_pins_on_diff_nets -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name clkbuf_port_$branch -net_name clknet_port_$branch]
    set input [[sta::sta_to_db_inst $buffer] findITerm A]
    $input disconnect
    $input connect $feed
    utl::report "[get_full_name $buffer] on $feed_name drives [llength $pins] late port registers"
    foreach pin $pins {
        utl::report [format "  %s at %+.1f ps" [get_full_name $pin] [expr {[clock_arrival $pin slow] - $mean}]]
    }
    incr branch
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# The margin covers the gap between this extraction and sign-off's, which
# was about 1 ps on the worst hold path.
repair_timing -hold -hold_margin 3

# ----------------------------------------------------------------------------
# Legalization of the new and resized cells
# ----------------------------------------------------------------------------
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        dict set changed $name 1
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
# A net is touched where one of its cells is new, resized or moved, or where
# one of its pins changed nets.
set after   [cell_states]
set touched {}
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} {
        continue
    }
    set nets [lindex $state 3]
    if {[dict exists $before $name]} {
        lappend nets {*}[lindex [dict get $before $name] 3]
    }
    foreach net $nets {
        if {$net ne ""} {
            dict set touched $net 1
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
utl::report "[dict size $changed] cells new or resized, [dict size $touched] nets rerouted"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/7_eco.spef
}
report_port_skew after
dict for {feed_name pins} $late {
    foreach pin $pins {
        utl::report [format "  %s at %+.1f ps" [get_full_name $pin] \
                         [expr {[clock_arrival $pin slow] - [mean_clock_arrival clk slow]}]]
    }
}

write_db $::env(RESULTS_DIR)/7_eco.odb

# The DEF leaves out the routing obstructions, as the flow's final DEF does.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $::env(RESULTS_DIR)/7_eco.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[get_lib_cells -quiet [$master getName]] eq ""} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $::env(RESULTS_DIR)/7_eco.v
