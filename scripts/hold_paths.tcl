# ============================================================================
# hold_paths.tcl : hold paths of a routed stage, one line an endpoint
# ============================================================================
# Run in the flow's environment with HOLD_STAGE set to a result stem such
# as 7_eco and HOLD_TSV to the output file; HOLD_SPEF is described below,
# and HOLD_CORNER is fast (the default) or slow. For every endpoint, the
# worst hold path at that corner is broken into the terms of its
# slack:
#
#   slack = launch + own + buffers - capture - crpr - uncertainty - hold
#
# where launch and capture are the clock arrivals at the two registers (or
# macro; the external delay for an input port), crpr the common-path pessimism taken back (negative), own the
# launch clock-to-output and logic, and buffers the delay of the hold
# buffers (cells named hold<n>) on the path. Exits 1 on a missing input.
source $::env(SCRIPTS_DIR)/load.tcl

proc fail {text} {
    puts "FAIL hold_paths: $text"
    exit 1
}
foreach name {HOLD_STAGE HOLD_TSV} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}

set stage $::env(HOLD_STAGE)
set hold_corner fast
if {[info exists ::env(HOLD_CORNER)] && $::env(HOLD_CORNER) ne ""} {
    set hold_corner $::env(HOLD_CORNER)
}
source [file join [file dirname [info script]] stage_sdc.tcl]
load_design $stage.odb [stage_sdc $stage]
# HOLD_SPEF is a SPEF file, "global_route" or "placement" for the flow's
# estimates on a stage before extraction, or empty for extraction.
set parasitics ""
if {[info exists ::env(HOLD_SPEF)]} {
    set parasitics $::env(HOLD_SPEF)
}
if {$parasitics in {global_route placement}} {
    if {$parasitics eq "global_route"} {
        source $::env(PLATFORM_DIR)/setRC.tcl
    }
    estimate_parasitics -[string map {global_route global_routing} $parasitics]
} elseif {$parasitics ne ""} {
    if {![file readable $parasitics]} {
        fail "$parasitics cannot be read"
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $parasitics
    }
} else {
    source [file join [file dirname [info script]] extracted.tcl]
    read_extracted $stage
}

# Endpoint kind: a macro input, a scan input or scan output port, or any
# other (functional) endpoint
proc endpoint_kind {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port]} {
        return [expr {[string match scan_out* $name] ? "scan" : "data"}]
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
        return macro
    }
    if {[string match */SI $name]} {
        return scan
    }
    return data
}

proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

# Early clock arrival at a register's clock pin (ps), cached
proc early_arrival {pin} {
    global early_arrivals
    set name [get_full_name $pin]
    if {![info exists early_arrivals($name)]} {
        with_output_to_variable report [list report_arrival -scene $::hold_corner -digits 3 $pin]
        if {![regexp {\(\S+ \^\) r ([-0-9.]+):} $report -> early]} {
            fail "no clock arrival at $name"
        }
        set early_arrivals($name) $early
    }
    return $early_arrivals($name)
}

set out [open $::env(HOLD_TSV) w]
puts $out [join {kind endpoint startpoint slack hold uncertainty crpr launch capture own buffers buffer_delay} \t]
set ends [find_timing_paths -path_delay min -corner $hold_corner -group_path_count 1000000 -endpoint_path_count 1]
if {[llength $ends] < 1000} {
    fail "only [llength $ends] hold endpoints found"
}
set written 0
foreach end $ends {
    if {![$end is_check] && ![$end is_output_delay]} {
        continue
    }
    # The first point is the launching register's output, or the input
    # port with its external delay; the path's pins go on back through the
    # register's clock pin. Point arrivals are in the SDC's unit (ps).
    set points [get_property $end points]
    set start  [get_full_name [get_property [lindex $points 0] pin]]
    set launch [get_property [lindex $points 0] arrival]
    set clock_pin [lindex [[$end path] pins] [llength $points]]
    if {$clock_pin ne "" && ![$clock_pin is_top_level_port]} {
        set launch [early_arrival $clock_pin]
    }
    set count  0
    set delay  0.0
    set before ""
    foreach point $points {
        set pin  [get_property $point pin]
        set name [get_full_name $pin]
        if {[regexp {^hold[0-9]+/} $name]} {
            if {[sta::pin_direction $pin] eq "input"} {
                set before [get_property $point arrival]
            } elseif {$before ne ""} {
                set delay [expr {$delay + [get_property $point arrival] - $before}]
                incr count
                set before ""
            }
        }
    }
    set endpoint [get_property $end endpoint]
    set slack    [$end slack]
    set hold     [$end margin]
    set crpr     [$end check_crpr]
    set capture  [$end target_clk_delay]
    set required [$end data_required_time]
    set arrival  [$end data_arrival_time]
    set uncertainty [expr {$required - [$end target_clk_time] - $capture - $hold - $crpr}]
    set own [expr {[ps $arrival] - $launch - $delay}]
    puts $out [join [list [endpoint_kind $endpoint] [get_full_name $endpoint] $start \
                         [ps $slack] [ps $hold] [ps $uncertainty] [ps $crpr] [format %.2f $launch] \
                         [ps $capture] [format %.2f $own] $count [format %.2f $delay]] \t]
    incr written
}
close $out
puts "hold_paths: $written endpoints of $stage written to $::env(HOLD_TSV)"
puts "PASS hold_paths"
