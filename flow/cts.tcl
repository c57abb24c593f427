# ============================================================================
# cts.tcl : macro clock pins on the register tree, then timing repair
# ============================================================================

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# Each pin joins a leaf net of the register tree whose clock comes from the
# same port through buffers alone, so the macro is clocked with the registers
# around it and no clock gate stands in its path.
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

# Each pin joins the net that feeds the leaf buffer nearest to it, so that it
# is clocked one buffer ahead of the registers there, to pay for its wire.
foreach pin $::macro_clock_pins {
    lassign $pin iterm root
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e18
    dict for {net leaf} $leaves {
        lassign $leaf leaf_root feed x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$leaf_root eq $root && $distance < $best_distance} {
            set best $feed
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 962 "No register leaf of $root for [[$iterm getInst] getName]."
    }
    $iterm connect $best
    utl::info FLW 963 [format "%s joins %s, %.1f um from its buffer." \
        [[$iterm getInst] getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# ----------------------------------------------------------------------------
# Timing repair with the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival, which the constraints can
# give only once the tree exists, so they are read again here.
set ::clock_tree_built 1
read_sdc $::env(RFC_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

write_def $::env(RESULTS_DIR)/4_cts.def
