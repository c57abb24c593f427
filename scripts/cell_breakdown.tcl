# ============================================================================
# cell_breakdown.tcl : placed cells of the routed block by origin
# ============================================================================
# Run by the router ($(LAYOUT) in the Makefile) with ROUTED_DB and SYNTH_DB
# set. Prints the table of the specification, section 12.

foreach variable {ROUTED_DB SYNTH_DB} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        puts "FAIL cell_breakdown: $variable does not name a readable database"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Cells of the synthesized netlist
# ----------------------------------------------------------------------------
read_db $::env(SYNTH_DB)
set synthesized [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        dict set synthesized [$inst getName] 1
    }
}
ord::clear

read_db $::env(ROUTED_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Endpoints behind a net
# ----------------------------------------------------------------------------
# A hold buffer often sits at the launching flop's output, ahead of logic,
# so the trace runs on through combinational cells to the macro inputs,
# flop and clock-gate inputs and output ports that the net finally reaches.
# A scan input (SI) or scan output port is a shift path, any other flop,
# clock-gate or port pin a functional one. Each level of logic is one level
# of recursion, hence the raised limit.
interp recursionlimit {} 20000

proc endpoint_kinds {net} {
    global kinds_of
    if {[info exists kinds_of($net)]} {
        return $kinds_of($net)
    }
    set kinds_of($net) {}
    set kinds {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend kinds macro
        } elseif {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
            lappend kinds [expr {[[$iterm getMTerm] getName] eq "SI" ? "scan" : "data"}]
        } else {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend kinds {*}[endpoint_kinds [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend kinds [expr {[string match scan_out* [$bterm getName]] ? "scan" : "data"}]
        }
    }
    set kinds_of($net) [lsort -unique $kinds]
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# Placed cells are counted as sign-off's placement check counts them: every
# standard cell of class CORE, ties included. Taps and end caps
# (CORE_WELLTAP), fill and decap (CORE_SPACER) and macros are left out.
#
# The names are those that the flow gives:
#   hold<n>         hold repair (repair_timing) at the tree stage, at global
#                   route and in the ECO
#   clkbuf_*        the tree builder (clkbuf_<level>_<n>_<net>,
#                   clkbuf_leaf_<n>_<net>) and the project's clock buffers
#                   (clkbuf_macro_, clkbuf_early_, clkbuf_port_)
#   input<n>        port buffers of the global placement stage
#   output<n>
#   rebuffer<n>     rebuffering by timing repair and timing-driven placement
#   load_slew<n>    slew repair (repair_design)
#   remap<n>        logic rebuilt by timing repair
#   spare_<n>_*     spare groups (flow/spares.tcl), their tie cells included
# A hold buffer that reaches more than one kind of endpoint is counted once,
# in the first of macro, scan and data that it reaches.
set rows {
    logic      "Synthesized logic"
    flops      "Synthesized flops"
    gates      "Synthesized clock gates"
    hold_macro "Hold buffers, macro inputs"
    hold_scan  "Hold buffers, scan shift paths"
    hold_data  "Hold buffers, functional paths"
    hold_none  "Hold buffers, no endpoint"
    clock      "Clock tree buffers"
    repair     "Repair buffers and inverters"
    rebuilt    "Logic rebuilt by timing repair"
    ports      "Port buffers"
    ties       "Tie cells"
    spares     "Spare cells, ties included"
    other      "Other inserted cells"
}
set count [dict create]
foreach {class label} $rows {
    dict set count $class 0
}
set left_out [dict create]
set unplaced 0
set shared   0
set shared_macro 0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    set name   [$inst getName]
    if {$type ne "CORE" && ![string match CORE_TIE* $type]} {
        dict incr left_out $type
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }

    if {[regexp {^spare_[0-9]+_} $name]} {
        set class spares
    } elseif {[string match CORE_TIE* $type]} {
        set class ties
    } elseif {[dict exists $synthesized $name]} {
        switch -regexp [$master getName] {
            {^(SDF|DFF)} { set class flops }
            {^ICG}       { set class gates }
            default      { set class logic }
        }
    } elseif {[regexp {^hold[0-9]+$} $name]} {
        set kinds {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set kinds [endpoint_kinds [$iterm getNet]]
            }
        }
        if {[llength $kinds] > 1} {
            incr shared
            if {"macro" in $kinds} {
                incr shared_macro
            }
        }
        set class hold_none
        foreach kind {macro scan data} {
            if {$kind in $kinds} {
                set class hold_$kind
                break
            }
        }
    } elseif {[string match clkbuf_* $name]} {
        set class clock
    } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
        set class ports
    } elseif {[regexp {^(rebuffer|load_slew)[0-9]+$} $name]} {
        set class repair
    } elseif {[regexp {^remap[0-9]+$} $name]} {
        set class rebuilt
    } else {
        set class other
    }
    dict incr count $class
}

if {$unplaced > 0} {
    puts "FAIL cell_breakdown: $unplaced cells of $::env(ROUTED_DB) are not placed"
    exit 1
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
proc thousands {number} {
    regsub -all {\d(?=(\d{3})+$)} $number {&,}
}

set total 0
set lines {}
foreach {class label} $rows {
    set cells [dict get $count $class]
    if {$cells > 0} {
        lappend lines [list $label [thousands $cells]]
        incr total $cells
    }
}
lappend lines [list "Placed cells" [thousands $total]]

set rule "[string repeat = 34]  [string repeat = 6]"
puts $rule
puts [format "%-34s  %6s" Class Cells]
puts $rule
foreach line $lines {
    puts [format "%-34s  %6s" {*}$line]
}
puts $rule

set remaining [expr {[dict get $count logic] + [dict get $count flops] + [dict get $count gates]}]
puts ""
puts "Synthesized netlist: [thousands [dict size $synthesized]] cells, [thousands $remaining] remain."
puts "Hold buffers reaching more than one kind of endpoint: $shared, $shared_macro of them a macro input."
puts -nonewline "Left out:"
dict for {type cells} $left_out {
    puts -nonewline " $type [thousands $cells]"
}
puts ""
