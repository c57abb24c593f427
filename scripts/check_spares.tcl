# ============================================================================
# check_spares.tcl : spare groups complete, tied, near every register
# ============================================================================
# Run by the Makefile's layout tool with SPARE_DEF and SPARE_CHAINS set.
# Exits 1 on any miss, and on a missing input.

source [file join [file dirname [info script]] .. flow spare_cells.tcl]
source [file join [file dirname [info script]] .. flow port_registers.tcl]

set def_file    [expr {[info exists ::env(SPARE_DEF)] ? $::env(SPARE_DEF) : ""}]
set chains_file [expr {[info exists ::env(SPARE_CHAINS)] ? $::env(SPARE_CHAINS) : ""}]
set reach       30.0
set kit         $::env(FLOW_HOME)/platforms/asap7/lef
set misses      0

proc miss {text} {
    global misses
    puts "MISS $text"
    incr misses
}

foreach file [list $def_file $chains_file] {
    if {$file eq "" || ![file readable $file]} {
        puts "MISS input $file cannot be read"
        puts "FAIL check_spares"
        exit 1
    }
}

read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/fakeram_256x128.lef
read_lef $kit/fakeregfile_128x64.lef
read_def $def_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
set groups   [dict create]
set placed   0
set spare_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {[$master isBlock] || [string match CORE_WELLTAP* $type] || [string match ENDCAP* $type] ||
        [string match CORE_SPACER* $type] || [string match *DECAP* [$master getName]]} {
        continue
    }
    incr placed
    if {[regexp {^(spare_[0-9]+)_(\w+)$} [$inst getName] -> group kind]} {
        dict set groups $group $kind $inst
        incr spare_count
    }
}
if {![dict size $groups]} {
    miss "no spare group in $def_file"
}

# The plan keeps a group's box 2 um from every macro; legalization may move
# a cell by a few sites, so 1.5 um is held here.
set macro_gap 1.5
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}

# A spare whose inputs have left the tie net serves a fix and counts as used.
set complete {}
set used {}
dict for {group members} $groups {
    set faults {}
    if {![dict exists $members tie] || [[[dict get $members tie] getMaster] getName] ne $::spare_tie_cell} {
        lappend faults "no $::spare_tie_cell"
        set low NULL
    } else {
        set low [[[dict get $members tie] findITerm L] getNet]
    }
    foreach {kind cell} $::spare_cells {
        if {![dict exists $members $kind]} {
            lappend faults "no $kind"
            continue
        }
        set inst [dict get $members $kind]
        if {[[$inst getMaster] getName] ne $cell} {
            lappend faults "$kind is [[$inst getMaster] getName]"
        }
        set taken 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI} && [$iterm getNet] ne $low} {
                set taken 1
            }
        }
        if {$taken} {
            lappend used "$group $kind $cell"
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[string match SDFH* $cell]} {
                switch $pin {
                    D   { if {$net eq "NULL"} { lappend faults "$kind/D is open" } }
                    CLK { if {$net eq "NULL" || [root_port $net] ni {clk pclk}} { lappend faults "$kind/CLK has no clock" } }
                    SE  { if {$net eq "NULL" || [root_port $net] ne "scan_en"} { lappend faults "$kind/SE is off scan_en" } }
                    SI  { if {$net eq "NULL"} { lappend faults "$kind/SI is open" } }
                    QN  { if {$net eq "NULL"} { lappend faults "$kind/QN is open" } }
                }
            } elseif {[$iterm isInputSignal]} {
                if {$net eq "NULL"} {
                    lappend faults "$kind/$pin is open"
                }
            } elseif {!$taken && $net ne "NULL" && [llength [$net getITerms]] > 1} {
                lappend faults "$kind/$pin drives logic"
            }
        }
    }
    foreach macro $macros {
        dict for {kind inst} $members {
            set box  [$inst getBBox]
            set gap_x [expr {max([$macro xMin] - [$box xMax], [$box xMin] - [$macro xMax], 0)}]
            set gap_y [expr {max([$macro yMin] - [$box yMax], [$box yMin] - [$macro yMax], 0)}]
            if {hypot($gap_x, $gap_y) < $macro_gap * $dbu} {
                lappend faults "$kind within $macro_gap um of a macro"
            }
        }
    }
    if {[llength $faults]} {
        miss "$group: [join $faults {, }]"
        continue
    }
    set xs {}
    set ys {}
    dict for {kind inst} $members {
        lassign [box_center [$inst getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    lappend complete [list $group [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
                                  [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
}
puts [format "spare groups: %d complete of %d, %d cells, %.2f%% of %d placed cells" \
    [llength $complete] [dict size $groups] $spare_count [expr {100.0 * $spare_count / max($placed, 1)}] $placed]
puts "spare cells used: [llength $used], free: [expr {$spare_count - [dict size $groups] - [llength $used]}]"
foreach entry $used {
    puts "used $entry"
}
if {$spare_count < 0.01 * $placed || $spare_count > 0.02 * $placed} {
    miss "spare cells are not 1 to 2% of the placed cells"
}

# ----------------------------------------------------------------------------
# Distance from every register
# ----------------------------------------------------------------------------
set registers 0
set worst 0.0
set worst_name ""
set beyond 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    incr registers
    lassign [box_center [$inst getBBox]] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set nearest 1e9
    foreach group $complete {
        lassign $group name gx gy
        set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_name [$inst getName]
    }
    if {$nearest > $reach} {
        incr beyond
    }
}
puts [format "registers: %d, farthest from a complete group %.1f um (%s)" $registers $worst $worst_name]
if {$registers == 0} {
    miss "no register in $def_file"
}
if {$beyond} {
    miss [format "%d registers lie more than %.0f um from a complete group" $beyond $reach]
}

# ----------------------------------------------------------------------------
# Spare flops in the chains
# ----------------------------------------------------------------------------
set lengths [dict create]
set chained [dict create]
set channel [open $chains_file]
while {[gets $channel line] >= 0} {
    if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
        miss "chain listing: cannot read line '$line'"
        continue
    }
    dict incr lengths $chain
    dict set chained $name $chain
}
close $channel
dict for {group members} $groups {
    foreach kind {flop0 flop1} {
        if {[dict exists $members $kind] && ![dict exists $chained [[dict get $members $kind] getName]]} {
            miss "$group $kind is on no chain"
        }
    }
}
set core_lengths {}
dict for {chain length} $lengths {
    if {$chain != 15} {
        lappend core_lengths $length
    }
}
puts "chain lengths: [join [lmap chain [lsort -integer [dict keys $lengths]] {dict get $lengths $chain}] { }]"
if {[llength $core_lengths] != 15} {
    miss "[llength $core_lengths] clk chains in place of 15"
} elseif {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    miss "the clk chains differ by more than one flop"
}

if {$misses} {
    puts "FAIL check_spares"
    exit 1
}
puts "PASS check_spares"
