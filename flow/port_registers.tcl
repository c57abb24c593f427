# ============================================================================
# port_registers.tcl : port registers, their clock arrivals and clock buffers
# ============================================================================

# Clock arrival at a register pin, midway between early and late, as
# sign-off takes it; CLOCK is a clock name or a pattern such as \S+
proc clock_arrival {pin corner {clock clk}} {
    with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# Centre of a box in database units
proc box_center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock pins of the registers that take an input or drive an output
proc port_register_clock_pins {} {
    set clock_pins {}
    set input_ends [lmap path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                                   -group_path_count 100000 -endpoint_path_count 1] {
        get_property $path endpoint
    }]
    foreach pin [concat $input_ends [get_fanin -to [all_outputs] -flat -startpoints_only]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            continue
        }
        foreach clock_pin [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock"] {
            dict set clock_pins [get_full_name $clock_pin] $clock_pin
        }
    }
    return [dict values $clock_pins]
}

# Clock pins among PINS that the clock reaches more than LIMIT ps after the
# mean arrival of the clock's registers at SS, each reported
proc late_port_registers {pins limit} {
    set mean [mean_clock_arrival clk slow]
    set late {}
    foreach pin $pins {
        set arrival [clock_arrival $pin slow]
        if {$arrival ne "" && $arrival - $mean > $limit} {
            lappend late $pin
            utl::report [format "late port register %s at %+.1f ps" [get_full_name $pin] [expr {$arrival - $mean}]]
        }
    }
    utl::report [format "%d port registers more than %.0f ps after the mean arrival of %.1f ps at SS" \
                     [llength $late] $limit $mean]
    return $late
}

# The clock net one level up from NET: the input of the buffer or inverter
# that drives it, or with GATES the clock input of a clock gate too; NULL at
# the clock port or behind any other cell
proc clock_feed {net gates} {
    if {[llength [$net getBTerms]]} {
        return NULL
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
        return NULL
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$gates && [string match ICG* $master]} {
        return [[$inst findITerm CLK] getNet]
    }
    if {![regexp {^(BUF|CKBUF|INV|CKINV|HB)} $master]} {
        return NULL
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The port behind NET through buffers, inverters and clock gates; empty
# behind any other cell
proc root_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set net [clock_feed $net 1]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Earlier clock for chosen registers
# ----------------------------------------------------------------------------
# Registers that must be clocked earlier leave their leaf for a buffer of
# their own, fed from the net that feeds their leaf buffer, so their clock
# skips the leaf buffer's load. The registers of one feed are split by
# location into clusters of at most max_loads, each with a buffer at its
# centre. Returns the new buffers.
proc cluster_by_location {points max_loads} {
    if {[llength $points] <= $max_loads} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half   [expr {[llength $sorted] / 2}]
    concat [cluster_by_location [lrange $sorted 0 [expr {$half - 1}]] $max_loads] \
           [cluster_by_location [lrange $sorted $half end] $max_loads]
}

# A clock buffer NAME of master CELL at x, y (database units), fed from the
# net FEED and driving a new net clknet_NAME
proc clock_buffer {name cell feed x y} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net    [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    return $buffer
}

proc clock_registers_earlier {pins prefix {max_loads 12} {cell BUFx8_ASAP7_75t_L}} {
    set block [ord::get_db_block]
    set feeds [dict create]
    foreach pin $pins {
        set iterm  [sta::sta_to_db_pin $pin]
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} {
            continue
        }
        set leaf_buffer [$driver getInst]
        if {![regexp {^BUF} [[$leaf_buffer getMaster] getName]]} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        dict lappend feeds [[[$leaf_buffer findITerm A] getNet] getName] \
            [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    set buffers {}
    dict for {feed_name points} $feeds {
        set feed [$block findNet $feed_name]
        foreach cluster [cluster_by_location $points $max_loads] {
            set index [llength $buffers]
            set x [expr {round([tcl::mathop::+ {*}[lmap point $cluster {lindex $point 0}]] / double([llength $cluster]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]] / double([llength $cluster]))}]
            set buffer [clock_buffer ${prefix}_$index $cell $feed $x $y]
            set net    [[$buffer findITerm Y] getNet]
            foreach point $cluster {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $net
            }
            utl::report "[$buffer getName] on $feed_name drives [llength $cluster] registers"
            lappend buffers $buffer
        }
    }
    return $buffers
}
