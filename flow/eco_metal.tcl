# ============================================================================
# eco_metal.tcl : functional patch on spare cells, metal only
# ============================================================================
# Every cell stays where it is: the patch's gates and flops take free spares
# of their own master, pins are reconnected, and only the touched nets are
# routed again. METAL_PLAN names the plan that scripts/eco_plan.py writes.

# ----------------------------------------------------------------------------
# Design, corners and parasitics
# ----------------------------------------------------------------------------
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(RESULTS_DIR)/7_eco.odb
set ::clock_tree_built 1
read_sdc $::env(RFC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] .. scripts extracted.tcl]
source [file join [file dirname [info script]] port_registers.tcl]
source $::env(METAL_PLAN)

set block [ord::get_db_block]
set out   $::env(METAL_DIR)
read_extracted_spef $out/8_metal_start.spef
utl::report "before: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------
# A spare is free while every input sits on its group's tie net.
set free [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+)_(\w+)$} [$inst getName] -> group kind] || $kind eq "tie"} {
        continue
    }
    set low  [$block findNet ${group}_low]
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI} && [$iterm getNet] ne $low} {
            set used 1
        }
    }
    if {$used} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        set master "$master/[root_port [[$inst findITerm CLK] getNet]]"
    }
    dict lappend free $master $inst
}

# ----------------------------------------------------------------------------
# Patch nets
# ----------------------------------------------------------------------------
# A patch net is a net of the layout (base), the output of a spare flop
# that holds a new register (register), or a new net (new).
# Names as the netlist gives them; the database escapes the brackets of
# flattened arrays but not a bus bit's own
proc db_find {kind name} {
    global block
    set escaped [string map {[ \\[ ] \\]} $name]
    foreach candidate [list $name $escaped [regsub {\\\[([0-9]+)\\\]$} $escaped {[\1]}]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

set nets [dict create]
proc patch_net {name} {
    global nets block
    if {[dict exists $nets $name]} {
        return [dict get $nets $name]
    }
    if {[string match base:* $name]} {
        set net [db_find Net [string range $name 5 end]]
        if {$net eq "NULL"} {
            utl::error FLW 985 "The plan names the net $name, which the layout lacks."
        }
    } else {
        set net [odb::dbNet_create $block eco_$name]
    }
    dict set nets $name $net
    return $net
}
foreach input $eco_inputs {
    lassign $input name kind value
    if {$kind eq "net"} {
        set net [db_find Net $value]
    } else {
        set slash [string last / $value]
        set inst  [db_find Inst [string range $value 0 [expr {$slash - 1}]]]
        set net   NULL
        if {$inst ne "NULL" && [$inst findITerm [string range $value [expr {$slash + 1}] end]] ne "NULL"} {
            set net [[$inst findITerm [string range $value [expr {$slash + 1}] end]] getNet]
        }
    }
    if {$net eq "NULL"} {
        utl::error FLW 981 "The plan's input $name names $value, which the layout lacks."
    }
    dict set nets $name $net
}

# Place of a patch net: its driver's, where the layout or a taken spare
# drives it
proc net_place {name} {
    global nets
    if {[string match base:* $name]} {
        patch_net $name
    }
    if {![dict exists $nets $name]} {
        return ""
    }
    set net [dict get $nets $name]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set box [$bterm getBBox]
            return [box_center $box]
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
        return ""
    }
    box_center [[$driver getInst] getBBox]
}

# ----------------------------------------------------------------------------
# Spares for the patch
# ----------------------------------------------------------------------------
# Cells are taken in the plan's order, registers first, each the free spare
# of its master nearest to the centre of the places that it connects. A new
# register stands between the cone of its data input and the patch's
# reconnected pins.
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}

# The spares and their tie nets are dont_touch against the flow's sweeps;
# the patch lifts that from the cells and nets it changes, and sets it back
# once they are connected.
set held {}
proc release {object} {
    global held
    if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
    }
}
proc nearest_spare {master points} {
    global free
    if {![dict exists $free $master] || ![llength [dict get $free $master]]} {
        utl::error FLW 982 "No free spare $master is left."
    }
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    set x [expr {$x / max([llength $points], 1)}]
    set y [expr {$y / max([llength $points], 1)}]
    set best ""
    set best_distance ""
    foreach inst [dict get $free $master] {
        lassign [box_center [$inst getBBox]] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set left [dict get $free $master]
    dict set free $master [lsearch -all -inline -not -exact $left $best]
    return $best
}

# Reconnection targets by patch output
set targets [dict create]
foreach output $eco_outputs {
    lassign $output name inst_name pin
    set inst [db_find Inst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        utl::error FLW 983 "The plan reconnects $inst_name/$pin, which the layout lacks."
    }
    dict lappend targets $name [$inst findITerm $pin]
}

# A first guess of where each new net will be driven: the mean place of the
# inputs of its gate, from the layout's nets forward through the patch
set guess [dict create]
for {set pass 0} {$pass < 8} {incr pass} {
    foreach cell $eco_cells {
        lassign $cell name master pins
        set xs {}
        set ys {}
        set outputs {}
        foreach {pin net_name} $pins {
            set iterm [[[ord::get_db] findMaster $master] findMTerm $pin]
            if {[$iterm getIoType] eq "OUTPUT"} {
                lappend outputs $net_name
                continue
            }
            set place [net_place $net_name]
            if {$place eq "" && [dict exists $guess $net_name]} {
                set place [dict get $guess $net_name]
            }
            if {$place ne ""} {
                lappend xs [lindex $place 0]
                lappend ys [lindex $place 1]
            }
        }
        if {[llength $xs]} {
            foreach net_name $outputs {
                dict set guess $net_name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                               [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
            }
        }
    }
}

proc target_points {names} {
    global targets guess
    set points {}
    foreach name $names {
        set place [net_place $name]
        if {$place eq "" && [dict exists $guess $name]} {
            set place [dict get $guess $name]
        }
        if {$place ne ""} {
            lappend points $place
        }
        if {[dict exists $targets $name]} {
            foreach iterm [dict get $targets $name] {
                lappend points [box_center [[$iterm getInst] getBBox]]
            }
        }
    }
    return $points
}

# The edits run inside an incremental global route.
global_route -start_incremental
set report {}
foreach register $eco_registers {
    lassign $register name clock d_net qn_net
    set flop [nearest_spare "SDFHx1_ASAP7_75t_L/$clock" [target_points [concat [list $d_net] [dict keys $targets]]]]
    set d [$flop findITerm D]
    touch [$d getNet]
    release [$d getNet]
    $d disconnect
    $d connect [patch_net $d_net]
    touch [$d getNet]
    if {$qn_net ne "-"} {
        dict set nets $qn_net [[$flop findITerm QN] getNet]
    }
    touch [[$flop findITerm QN] getNet]
    lappend report "$name on [$flop getName]"
}

foreach cell $eco_cells {
    lassign $cell name master pins
    set spare [nearest_spare $master [target_points [dict values $pins]]]
    release $spare
    foreach {pin net_name} $pins {
        set iterm [$spare findITerm $pin]
        if {$iterm eq "NULL"} {
            utl::error FLW 984 "$master has no pin $pin."
        }
        touch [$iterm getNet]
        release [$iterm getNet]
        $iterm disconnect
        $iterm connect [patch_net $net_name]
        touch [$iterm getNet]
    }
    lappend report "$name ($master) on [$spare getName]"
}

# ----------------------------------------------------------------------------
# Reconnection and routing
# ----------------------------------------------------------------------------
dict for {name iterms} $targets {
    foreach iterm $iterms {
        touch [$iterm getNet]
        $iterm disconnect
        $iterm connect [patch_net $name]
        touch [$iterm getNet]
        lappend report "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes [[patch_net $name] getName]"
    }
}
foreach object $held {
    $object setDoNotTouch 1
}
foreach line $report {
    utl::report $line
}

set wire_before 0
dict for {name net} $touched {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr wire_before [[$net getWire] getLength]
        odb::dbWire_destroy [$net getWire]
    }
}
utl::report "[llength $eco_registers] registers and [llength $eco_cells] gates on spares, [dict size $touched] nets rerouted"
global_route -end_incremental
detailed_route -output_drc $out/8_metal_drc.rpt -droute_end_iter 64 -verbose 1

set wire_after 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        incr wire_after [[$net getWire] getLength]
    }
}
set dbu [$block getDbUnitsPerMicron]
utl::report [format "touched nets: %.1f um of wire before, %.1f um after" \
                 [expr {double($wire_before) / $dbu}] [expr {double($wire_after) / $dbu}]]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
read_extracted_spef $out/8_metal.spef
foreach corner $::env(CORNERS) {
    utl::report [format "%s: setup %.1f ps, hold %.1f ps" $corner \
                     [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
set patch_pins {}
dict for {name net} $nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend patch_pins [sta::db_to_sta_pin $iterm]
        }
    }
}
foreach corner $::env(CORNERS) {
    foreach delay {max min} {
        report_checks -through $patch_pins -path_delay $delay -scene $corner -format full_clock_expanded \
            > $out/8_metal_${corner}_$delay.rpt
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
write_db $out/8_metal.odb
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $out/8_metal.def

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[get_lib_cells -quiet [$master getName]] eq ""} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $out/8_metal.v
