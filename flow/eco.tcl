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
source [file join [file dirname [info script]] .. scripts extracted.tcl]
read_extracted_spef $::env(RESULTS_DIR)/7_eco_start.spef

set block [ord::get_db_block]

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

# ----------------------------------------------------------------------------
# One round: edits, legalization and routing of the touched nets
# ----------------------------------------------------------------------------
# The edits run between the start and end of an incremental global route.
# New and resized cells are legalized with every other cell locked, and a
# net is rerouted where one of its cells is new, resized or moved, or where
# one of its pins changed nets.
proc eco_round {round edits} {
    set block [ord::get_db_block]
    global_route -start_incremental
    set before [cell_states]
    uplevel #0 $edits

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
    utl::report "round $round: [dict size $changed] cells new or resized, [dict size $touched] nets rerouted"

    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1

    # Timing then reads the new wires
    read_extracted_spef $::env(RESULTS_DIR)/7_eco_round.spef
}

remove_fillers

# ----------------------------------------------------------------------------
# Round 1: late port registers and hold
# ----------------------------------------------------------------------------
# Port registers more than 30 ps (the specification's figure) after the mean
# arrival at SS get a buffer from their leaf's feed, in clusters that each
# hold the clock slew limit. Hold is then repaired on the extracted wires,
# with a margin for the gap between this extraction and sign-off's
# (specification, section 11.6).
set hold_margin $::env(RFC_ECO_HOLD_MARGIN)
set late [late_port_registers $port_clock_pins 30.0]
eco_round 1 {
    clock_registers_earlier $late clkbuf_port
    repair_timing -hold -hold_margin $hold_margin
}
report_port_skew "round 1"

# ----------------------------------------------------------------------------
# Further rounds: hold on the rerouted wires
# ----------------------------------------------------------------------------
# Repair in a round sees estimates on the nets it touches; their detailed
# wires can leave a few endpoints below the margin, which the next round
# repairs.
for {set round 2} {$round <= 3 && [worst_slack -min] < $hold_margin} {incr round} {
    eco_round $round {
        repair_timing -hold -hold_margin $hold_margin
    }
    report_port_skew "round $round"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
read_extracted_spef $::env(RESULTS_DIR)/7_eco.spef
report_port_skew after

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
