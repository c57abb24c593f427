# ============================================================================
# scan_stitch.tcl : sixteen scan chains stitched by location
# ============================================================================
# Chain 15 holds every pclk flop, and chains 0 to 14 share the clk flops in
# fifteen strips of equal count across the die, so that no chain mixes the
# clocks. Each strip runs up its left half and down its right half, so both
# ends lie near the bottom edge where the scan pins stand. Every SDFH passes
# its scan input to QN inverted, so each chain inverts at every stage.

namespace eval scan {
    variable roots
    array set roots {}
}

# The port at the root of a clock net, through buffers, inverters and clock
# gates; empty if the net has no such root.
proc scan::clock_root {net} {
    variable roots
    if {[info exists roots($net)]} {
        return $roots($net)
    }
    set root ""
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
        set root [[lindex $bterms 0] getName]
    } else {
        set input [scan::through_input [$net getFirstOutput] 1]
        if {$input ne ""} {
            set root [scan::clock_root $input]
        }
    }
    set roots($net) $root
    return $root
}

# The input net behind a driver pin that only repeats it: a buffer, an
# inverter or, where gates are allowed, the clock pin of a clock gate.
proc scan::through_input {driver gates} {
    if {$driver eq "NULL" || $driver eq ""} {
        return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$gates && [string match ICG* $master]} {
        return [[$inst findITerm CLK] getNet]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] == 1 && [regexp {^(BUF|INV|CKINV|HB)} $master]} {
        return [[lindex $inputs 0] getNet]
    }
    return ""
}

proc scan::is_flop {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# A flop that samples a foreign signal: its data input is fed through
# buffers alone by a port, or through logic by a flop of another clock. Such
# a flop may be a synchronizer's first stage and must not end a chain.
proc scan::samples_foreign {inst domain} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "" && $net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set net [scan::through_input [$net getFirstOutput] 0]
    }

    set front [list [[$inst findITerm D] getNet]]
    set seen  {}
    for {set depth 0} {$depth < 8 && [llength $front] && [llength $seen] < 2000} {incr depth} {
        set next {}
        foreach net $front {
            if {$net eq "NULL" || [dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set source [$driver getInst]
            if {[scan::is_flop $source]} {
                if {[scan::clock_root [[$source findITerm CLK] getNet]] ne $domain} {
                    return 1
                }
                continue
            }
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set front $next
    }
    return 0
}

# Flops in chain order: up the left half of their span, down the right half.
proc scan::serpentine {flops} {
    set placed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend placed [list $inst $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set half   [expr {[llength $placed] / 2}]
    set up     [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
    set down   [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
    return [lmap entry [concat $up $down] {lindex $entry 0}]
}

proc scan::port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 951 "The port $name is missing."
    }
    return [$bterm getNet]
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
set core_flops {}
set apb_flops  {}
foreach inst [$block getInsts] {
    if {![scan::is_flop $inst]} {
        continue
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        utl::error FLW 952 "[$inst getName] is no scan flop; run the scan swap first."
    }
    switch [scan::clock_root [[$inst findITerm CLK] getNet]] {
        clk     { lappend core_flops $inst }
        pclk    { lappend apb_flops $inst }
        default { utl::error FLW 953 "The clock of [$inst getName] comes from no clock port." }
    }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Strips of clk flops by x, assigned to chains 0 to 14 in the order of their
# scan inputs along the edge where those are placed.
set core_chains 15
set by_x {}
foreach inst $core_flops {
    lappend by_x [list $inst [lindex [$inst getLocation] 0]]
}
set by_x [lmap entry [lsort -integer -index 1 $by_x] {lindex $entry 0}]

set pins {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set x $chain
    if {[$bterm getFirstPinPlacementStatus] ni {NONE UNPLACED}} {
        set x [lindex [$bterm getFirstPinLocation] 1]
    }
    lappend pins [list $chain $x]
}
set chain_order [lmap entry [lsort -integer -index 1 $pins] {lindex $entry 0}]

set total [llength $by_x]
set start 0
for {set strip 0} {$strip < $core_chains} {incr strip} {
    set end [expr {($strip + 1) * $total / $core_chains}]
    set chain [lindex $chain_order $strip]
    set chains($chain) [scan::serpentine [lrange $by_x $start [expr {$end - 1}]]]
    set domains($chain) clk
    set start $end
}
set chains(15)  [scan::serpentine $apb_flops]
set domains(15) pclk

# The last flop of a chain drives a port, so it must not be a flop that
# samples a foreign signal, nor one whose output is already a port.
for {set chain 0} {$chain < 16} {incr chain} {
    set flops $chains($chain)
    set last  [expr {[llength $flops] - 1}]
    for {set at $last} {$at >= 0} {incr at -1} {
        set inst [lindex $flops $at]
        set qn   [[$inst findITerm QN] getNet]
        if {![scan::samples_foreign $inst $domains($chain)] &&
            ($qn eq "NULL" || ![llength [$qn getBTerms]])} {
            break
        }
    }
    if {$at < 0} {
        utl::error FLW 954 "Chain $chain has no flop that may end it."
    }
    set chains($chain) [concat [lreplace $flops $at $at] [list [lindex $flops $at]]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set listing [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
    set previous [scan::port_net $block "scan_in\[$chain\]"]
    foreach iterm [$previous getITerms] {
        if {[regexp {^input[0-9]+$} [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
            set previous [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    foreach inst $chains($chain) {
        [$inst findITerm SI] connect $previous
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
            $qn connect [odb::dbNet_create $block "[$inst getName].scan_qn"]
        }
        set previous [$qn getNet]
        puts $listing "$chain [$inst getName]"
    }

    # The RTL ties the scan output low until now: the tie goes, and the
    # port joins the last QN. When the chains are stitched again after
    # placement has buffered the ports, the port buffer takes the last QN.
    set bterm  [$block findBTerm "scan_out\[$chain\]"]
    set tied   [$bterm getNet]
    set driver [expr {$tied eq "NULL" ? "NULL" : [$tied getFirstOutput]}]
    if {$driver ne "NULL" && $driver ne "" && [regexp {^output[0-9]+$} [[$driver getInst] getName]]} {
        [[$driver getInst] findITerm A] connect $previous
        set tied NULL
    } else {
        $bterm connect $previous
    }
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        foreach iterm [$tied getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {![llength [$tied getITerms]]} {
            odb::dbNet_destroy $tied
        }
    }
    utl::info FLW 955 "Chain $chain on $domains($chain): [llength $chains($chain)] flops."
}
close $listing
