# ============================================================================
# macro_clocks.tcl : each macro's clock arrival, planned by query
# ============================================================================
# Worst slack (ps) of the paths to PINS, max or min, at CORNER; a large
# figure when no path is constrained
proc worst_slack_to {pins path_delay corner} {
    set ends [find_timing_paths -to $pins -path_delay $path_delay -corner $corner \
                  -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        return 1e6
    }
    expr {[[lindex $ends 0] slack] * 1e12}
}

# Worst hold slack (ps) of the paths from PINS at either corner
proc worst_hold_from {pins} {
    set worst 1e6
    foreach corner {slow fast} {
        set ends [find_timing_paths -from $pins -path_delay min -corner $corner \
                      -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} {
            set worst [expr {min($worst, [[lindex $ends 0] slack] * 1e12)}]
        }
    }
    return $worst
}

# Latest clock arrival (ps) at a macro's clock pins at FF
proc macro_clock_arrival {pins} {
    set worst ""
    foreach pin $pins {
        set arrival [clock_arrival $pin fast {\S+}]
        if {$arrival ne "" && ($worst eq "" || $arrival > $worst)} {
            set worst $arrival
        }
    }
    return $worst
}

# Feed BUFFER from the tree net NET through a tap buffer TAP beside the
# cell that drives NET, so that NET takes one short stub and the long wire
# towards the macro hangs on the tap
proc tap_tree_net {buffer tap net} {
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $net
    $tap setLocation {*}[box_center [[[$net getFirstOutput] getInst] getBBox]]
    set input [$buffer findITerm A]
    if {[$input getNet] ne [[$tap findITerm Y] getNet]} {
        $input disconnect
        $input connect [[$tap findITerm Y] getNet]
    }
}

# Clock MACRO, through BUFFER beside it, from one tree level higher at a
# time, each through a tap buffer beside that level's driver, until the
# worst hold slack at its inputs at FF reaches HOLD_TARGET (ps). A level is
# not taken if it would leave less than SETUP_FLOOR of setup slack at the
# inputs at SS or less than READ_FLOOR of hold slack at the read registers,
# or if it would clock the macro no earlier, as a far level can through its
# long wire. The clock port's net is never tapped.
proc plan_macro_clock {macro buffer hold_target setup_floor read_floor} {
    set cell   [get_cells $macro]
    set clocks [get_pins -of_objects $cell -filter "direction == input && is_clock"]
    set inputs [get_pins -of_objects $cell -filter "direction == input && !is_clock"]
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set feed   [[$buffer findITerm A] getNet]
    set hold   [worst_slack_to $inputs min fast]
    set first  $hold
    set setup  [worst_slack_to $inputs max slow]
    set start  [macro_clock_arrival $clocks]
    set tap    ""
    set net    $feed
    set levels 0
    while {$hold < $hold_target} {
        set next [clock_feed $net 0]
        if {$next eq "NULL" || [llength [$next getBTerms]]} {
            break
        }
        if {$tap eq ""} {
            set tap [clock_buffer "[$buffer getName]_tap" BUFx12_ASAP7_75t_L $next {*}[$buffer getLocation]]
        }
        tap_tree_net $buffer $tap $next
        estimate_parasitics -placement
        set next_setup [worst_slack_to $inputs max slow]
        set next_hold  [worst_slack_to $inputs min fast]
        set next_read  [worst_hold_from $outputs]
        if {$next_setup < $setup_floor || $next_read < $read_floor || $next_hold <= $hold} {
            if {$levels == 0} {
                [$buffer findITerm A] disconnect
                [$buffer findITerm A] connect $feed
                set output [[$tap findITerm Y] getNet]
                odb::dbInst_destroy $tap
                odb::dbNet_destroy $output
                set tap ""
            } else {
                tap_tree_net $buffer $tap $net
            }
            estimate_parasitics -placement
            break
        }
        set net   $next
        set setup $next_setup
        set hold  $next_hold
        incr levels
    }
    set arrival [macro_clock_arrival $clocks]
    utl::report [format "macro clock %s: %d levels above its leaf's feed, on %s, FF arrival %.1f ps (%+.1f), worst input hold at FF %.1f ps (%.1f before), setup at SS %.1f ps, read hold %.1f ps" \
                     $macro $levels [$net getName] $arrival [expr {$arrival - $start}] $hold $first $setup [worst_hold_from $outputs]]
}
