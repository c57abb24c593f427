# ============================================================================
# port_registers.tcl : clock pins and arrivals of the port registers
# ============================================================================

# Clock arrival at a register pin, midway between early and late, as
# sign-off takes it
proc clock_arrival {pin corner} {
    with_output_to_variable report [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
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
