# ============================================================================
# cts.tcl : macro clocks on the register tree, timing repair
# ============================================================================

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# Each macro is clocked from the register tree, through buffers alone from
# the same port, so it is clocked with the registers around it and no clock
# gate stands in its path.
set block [ord::get_db_block]

proc ungated_root {net} {
    for {set step 0} {$step < 64} {incr step} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|CKBUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            return ""
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

# Leaf buffers of the register tree, each with the net that feeds it
set leaves [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves $net] || [$net getBTerms] ne ""} {
        continue
    }
    set root   [ungated_root $net]
    set driver [$net getFirstOutput]
    if {$root ne "" && [$driver getInst] ne "NULL"} {
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal]} {
                set feed [$iterm getNet]
            }
        }
        set box [$driver getBBox]
        dict set leaves $net [list $root $feed [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# Each macro gets a clock buffer of its own, beside the leaf buffer nearest
# to its clock pins and fed from the net that feeds that leaf. The macro is
# then clocked about one leaf load ahead of the registers there, which pays
# for its wire, while the feed net takes one buffer input in place of the
# macro pins' 25 fF each, which had slowed every leaf below it.
source [file join [file dirname [info script]] port_registers.tcl]
set macro_pins [dict create]
foreach pin $::macro_clock_pins {
    lassign $pin iterm root
    dict lappend macro_pins [[$iterm getInst] getName] $pin
}
set index 0
dict for {macro pins} $macro_pins {
    set pin_x 0
    set pin_y 0
    foreach pin $pins {
        set box [[lindex $pin 0] getBBox]
        incr pin_x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
        incr pin_y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
    }
    set root [lindex $pins 0 1]
    set best ""
    set best_distance 1e18
    dict for {net leaf} $leaves {
        lassign $leaf leaf_root feed x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$leaf_root eq $root && $distance < $best_distance} {
            set best [list $feed $x $y]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 962 "No register leaf of $root for $macro."
    }
    lassign $best feed x y
    set buffer [clock_buffer clkbuf_macro_$index BUFx12_ASAP7_75t_L $feed $x $y]
    set net    [[$buffer findITerm Y] getNet]
    foreach pin $pins {
        [lindex $pin 0] connect $net
    }
    utl::info FLW 963 [format "%s takes %s from %s, %.1f um from its leaf buffer." \
        $macro [$buffer getName] [$feed getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
    dict set macro_buffers $macro $buffer
    incr index
}

# ----------------------------------------------------------------------------
# Macro clock plan
# ----------------------------------------------------------------------------
# A macro input holds for 50 ps after the macro's clock, and the registers
# that drive it change about 28 ps after theirs, so each macro is clocked
# ahead of them, from a higher level of the tree, by what its inputs need.
source [file join [file dirname [info script]] macro_clocks.tcl]
set ::clock_tree_built 1
read_sdc $::env(RFC_SDC_FILE)
estimate_parasitics -placement
dict for {macro buffer} $macro_buffers {
    plan_macro_clock $macro $buffer \
        [expr {$::env(HOLD_SLACK_MARGIN) + $::env(RFC_MACRO_HOLD_GUARD)}] $::env(RFC_MACRO_SETUP_FLOOR) \
        $::env(RFC_MACRO_READ_FLOOR)
}

# ----------------------------------------------------------------------------
# Scan chains in clock-tree order
# ----------------------------------------------------------------------------
# The chains were stitched by location before the tree existed.
source [file join [file dirname [info script]] scan_order.tcl]
scan_order::restitch $::env(RESULTS_DIR)/scan_chains.txt

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------
# The specification holds each port register within 30 ps of the mean
# arrival. Those that the tree clocks more than 20 ps late at SS, by
# placement estimates, get a buffer from their leaf's feed; the ECO on the
# routed block repeats this for any that extraction still finds late.
set ::clock_tree_built 1
read_sdc $::env(RFC_SDC_FILE)
estimate_parasitics -placement
clock_registers_earlier [late_port_registers [port_register_clock_pins] 20.0] clkbuf_early

# ----------------------------------------------------------------------------
# Timing repair with the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which the constraints can
# give only once the tree exists, so they are read again here, with the
# tree as changed above.
read_sdc $::env(RFC_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

write_def $::env(RESULTS_DIR)/4_cts.def
