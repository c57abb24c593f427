# ============================================================================
# scan_order.tcl : scan chains stitched again in clock-tree order
# ============================================================================
# Each chain keeps its flops, its length and its last flop, which the
# stitching chose so that no chain ends on a synchronizer's first stage.

namespace eval scan_order {}

# Clock nets from the root down to the flop's own
proc scan_order::clock_path {inst} {
    set net  [[$inst findITerm CLK] getNet]
    set path [list $net]
    while {[set net [clock_feed $net 1]] ne "NULL"} {
        set path [linsert $path 0 $net]
    }
    return $path
}

# Clock arrival at FF (ps, midway between early and late) at every
# register's clock pin, by database instance name
proc scan_order::arrivals {} {
    set arrivals [dict create]
    foreach pin [all_registers -clock_pins] {
        set arrival [clock_arrival $pin fast {\S+}]
        if {$arrival ne ""} {
            dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] $arrival
        }
    }
    return $arrivals
}

proc scan_order::location {inst} {
    box_center [$inst getBBox]
}

# FLOPS in a nearest-neighbour path, starting nearest to AT (x y)
proc scan_order::nearest_path {flops at} {
    set left  $flops
    set order {}
    while {[llength $left]} {
        lassign $at x y
        set best 0
        set best_distance ""
        set index 0
        foreach inst $left {
            lassign [scan_order::location $inst] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $left $best]
        lappend order $inst
        set left [lreplace $left $best $best]
        set at [scan_order::location $inst]
    }
    return $order
}

# FLOPS in clock-tree order, with ARRIVALS by instance name: the tree is
# walked from its root, the branches of each node latest first by the mean
# arrival of the flops below them, so that a link between leaves runs from
# a later one to an earlier one wherever the tree allows
proc scan_order::order {flops arrivals} {
    # The tree above the flops: children of every net, flops of every leaf,
    # and the sum and count of arrivals below every net
    set children [dict create]
    set leaf_flops [dict create]
    set sum   [dict create]
    set count [dict create]
    set roots {}
    foreach inst $flops {
        set path    [scan_order::clock_path $inst]
        set arrival [dict get $arrivals [$inst getName]]
        set parent  ""
        foreach net $path {
            set name [$net getName]
            if {$parent eq ""} {
                if {$name ni $roots} {
                    lappend roots $name
                }
            } elseif {![dict exists $children $parent] || $name ni [dict get $children $parent]} {
                dict lappend children $parent $name
            }
            dict set sum $name [expr {[dict exists $sum $name] ? [dict get $sum $name] + $arrival : $arrival}]
            dict incr count $name
            set parent $name
        }
        dict lappend leaf_flops $parent $inst
    }

    # Depth first, latest branch first
    set order {}
    set at    [scan_order::location [lindex $flops 0]]
    set stack [lreverse [scan_order::latest_first $roots $sum $count]]
    while {[llength $stack]} {
        set name  [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $leaf_flops $name]} {
            set path [scan_order::nearest_path [dict get $leaf_flops $name] $at]
            lappend order {*}$path
            set at [scan_order::location [lindex $path end]]
        }
        if {[dict exists $children $name]} {
            lappend stack {*}[lreverse [scan_order::latest_first [dict get $children $name] $sum $count]]
        }
    }
    if {[llength $order] != [llength $flops]} {
        utl::error FLW 971 "Clock-tree order holds [llength $order] of [llength $flops] flops."
    }
    return $order
}

proc scan_order::latest_first {names sum count} {
    set ranked [lmap name $names {
        list $name [expr {[dict get $sum $name] / [dict get $count $name]}]
    }]
    lmap entry [lsort -real -decreasing -index 1 $ranked] {lindex $entry 0}
}

# Shift links whose capturing flop is clocked later than the launching one
# by more than 1 ps at FF
proc scan_order::uphill {flops arrivals} {
    set links 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
        set launch  [dict get $arrivals [[lindex $flops [expr {$i - 1}]] getName]]
        set capture [dict get $arrivals [[lindex $flops $i] getName]]
        if {$capture - $launch > 1.0} {
            incr links
        }
    }
    return $links
}

# Stitch every chain of LISTING (lines of "chain flop") again in
# clock-tree order, and write the listing anew.
proc scan_order::restitch {listing} {
    set block [ord::get_db_block]
    set chains [dict create]
    set channel [open $listing]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        lassign $line chain name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            utl::error FLW 972 "Scan flop $name of chain $chain is not in the design."
        }
        dict lappend chains $chain $inst
    }
    close $channel
    set arrivals [scan_order::arrivals]

    set channel [open $listing w]
    dict for {chain flops} $chains {
        set head   [[[lindex $flops 0] findITerm SI] getNet]
        set before [scan_order::uphill $flops $arrivals]
        set flops  [concat [scan_order::order [lrange $flops 0 end-1] $arrivals] [list [lindex $flops end]]]
        set previous $head
        foreach inst $flops {
            set si [$inst findITerm SI]
            if {[$si getNet] ne $previous} {
                $si disconnect
                $si connect $previous
            }
            set previous [[$inst findITerm QN] getNet]
            puts $channel "$chain [$inst getName]"
        }
        utl::report [format "scan chain %s: %d flops, links clocked later at capture by more than 1 ps: %d before, %d after" \
                         $chain [llength $flops] $before [scan_order::uphill $flops $arrivals]]
    }
    close $channel
}
