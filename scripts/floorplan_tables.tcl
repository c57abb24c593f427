# ============================================================================
# floorplan_tables.tcl : floorplan and clock tables of a routed block
# ============================================================================
# FLOORPLAN_ODB, FLOORPLAN_SDC (with propagated clocks) and FLOORPLAN_SPEF
# name the routed inputs. The tables go to FLOORPLAN_RST, or to the log.
# Exits 1 on a missing input or an object that the queries do not find.

proc fail {text} {
    puts "FAIL floorplan_tables: $text"
    exit 1
}

foreach name {FLOORPLAN_ODB FLOORPLAN_SDC FLOORPLAN_SPEF FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {FLOORPLAN_ODB FLOORPLAN_SDC FLOORPLAN_SPEF} {
    if {![file readable $::env($name)]} {
        fail "$name ($::env($name)) cannot be read"
    }
}

set out stdout
if {[info exists ::env(FLOORPLAN_RST)] && $::env(FLOORPLAN_RST) ne ""} {
    set out [open $::env(FLOORPLAN_RST) w]
}

set project [file normalize [file join [file dirname [info script]] ..]]
source [file join $project flow outline.tcl]
source [file join $project flow port_registers.tcl]
source [file join $project flow macro_clocks.tcl]

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
set channel [open [file join $project flow config.mk]]
set settings [read $channel]
close $channel
if {![regexp -line {^export\s+RFC_MACRO_CHANNEL\s*\??=\s*(\S+)} $settings -> macro_channel]} {
    fail "RFC_MACRO_CHANNEL is not in the flow configuration"
}

# ----------------------------------------------------------------------------
# Libraries, database, constraints and parasitics
# ----------------------------------------------------------------------------
# The kit's LVT and SLVT views at SS and FF, as the flow uses them. The
# macros have one typical view, read at both corners.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners slow fast
foreach {corner kit_corner} {slow SS fast FF} {
    set libraries [lsort [glob -nocomplain \
        $kit/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_${kit_corner}_nldm_*.lib*]]
    if {[llength $libraries] != 10} {
        fail "found [llength $libraries] of 10 cell libraries at $kit_corner"
    }
    foreach library [concat $libraries $kit/fakeram_256x128.lib $kit/fakeregfile_128x64.lib] {
        read_liberty -corner $corner $library
    }
}
read_db $::env(FLOORPLAN_ODB)
read_sdc $::env(FLOORPLAN_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOORPLAN_SPEF)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set width  [$die xMax]
set height [$die yMax]
lassign [notch_corner $block] notch_x notch_y
if {$notch_x eq ""} {
    fail "the die is not an L"
}

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Table printing
# ----------------------------------------------------------------------------
# A simple reStructuredText table: every column as wide as its widest cell.
proc rst_table {caption headers rows} {
    set widths {}
    foreach header $headers {
        lappend widths [string length $header]
    }
    foreach row $rows {
        set column 0
        foreach cell $row {
            lset widths $column [expr {max([lindex $widths $column], [string length $cell])}]
            incr column
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    puts $::out ""
    puts $::out $caption
    puts $::out ""
    puts $::out $rule
    puts $::out [string trimright [join [lmap header $headers width $widths {format %-*s $width $header}] "  "]]
    puts $::out $rule
    foreach row $rows {
        puts $::out [string trimright [join [lmap cell $row width $widths {format %-*s $width $cell}] "  "]]
    }
    puts $::out $rule
}

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
proc is_physical {inst} {
    set master [$inst getMaster]
    expr {[string match CORE_WELLTAP* [$master getType]] || [string match ENDCAP* [$master getType]] ||
          [string match CORE_SPACER* [$master getType]] || [regexp {^(DECAP|TAP|FILLER)} [$master getName]]}
}
proc is_register {inst} {
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}
proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}
proc cell_area {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
proc top_unit {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^(u_[A-Za-z_]+(\[\d+\])?)\.} $name -> unit]} {
        return $unit
    }
    if {[string match spare_* $name]} {
        return "spare groups"
    }
    return "flow's buffers"
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}
proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# A is the far end of the long leg, B the corner and C the short leg.
set regions [list \
    A [list 0 $notch_y $notch_x $height] \
    B [list 0 0 $notch_x $notch_y] \
    C [list $notch_x 0 $width $notch_y]]

proc region_of {x y} {
    foreach {name box} $::regions {
        lassign $box xl yl xh yh
        if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
            return $name
        }
    }
    return "-"
}

set unit_area [dict create]
set unit_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || [is_physical $inst]} {
        continue
    }
    set unit [top_unit [$inst getName]]
    set box  [$inst getBBox]
    set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict incr unit_cells $unit
    dict set unit_area $unit $region [expr {[cell_area $inst] + ([dict exists $unit_area $unit $region] ? [dict get $unit_area $unit $region] : 0.0)}]
}
set rows {}
foreach unit [lsort [dict keys $unit_area]] {
    set total 0.0
    dict for {region area} [dict get $unit_area $unit] {
        set total [expr {$total + $area}]
    }
    set row [list $unit [dict get $unit_cells $unit] [format %.0f $total]]
    foreach region {A B C} {
        set area [expr {[dict exists $unit_area $unit $region] ? [dict get $unit_area $unit $region] : 0.0}]
        lappend row [format %.0f%% [expr {100.0 * $area / $total}]]
    }
    lappend rows $row
}
rst_table "The placed cells of each unit (without taps, decaps and fill) lie in the regions as follows. The flow's buffers are the clock, hold and repair buffers, which belong to no unit, and the spare groups are listed apart." \
    {Unit Cells {Area um2} A B C} $rows

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
if {[llength $macros] == 0} {
    fail "no macros in the database"
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

# The signal pins of a macro stand on one vertical edge: west in R0 and
# east in MY.
proc pin_edge {inst} {
    set box [$inst getBBox]
    set xs {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set pin_box [$iterm getBBox]
            lappend xs [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        }
    }
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[tcl::mathfunc::max {*}$xs] < $middle} {
        return west
    }
    if {[tcl::mathfunc::min {*}$xs] > $middle} {
        return east
    }
    return mixed
}

# Units that a macro's read data reaches, one register stage beyond its
# own wrapper. Scan paths are left out.
proc wrapper_of {inst} {
    regsub {(\.bank\[\d+\]\.column\[\d+\])?\.[^.]+$} [string map {\\ ""} [$inst getName]] {} wrapper
    return $wrapper
}

proc units_of_pins {pins wrapper} {
    set units [dict create]
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [regexp {/S[IE]$} [get_full_name $pin]]} {
            continue
        }
        set name [get_full_name $cell]
        set unit [top_unit $name]
        if {![string match $wrapper.* $name] && $unit ne "flow's buffers"} {
            dict set units $unit 1
        }
    }
    return [lsort [dict keys $units]]
}

proc macro_users {inst} {
    set name    [string map {\\ ""} [$inst getName]]
    set wrapper [wrapper_of $inst]
    set outputs [get_pins -quiet $name/* -filter "direction == output"]

    # Read data: the registers that the macro's outputs reach, then the
    # registers beyond those inside the wrapper
    set first [get_fanout -from $outputs -flat -endpoints_only]
    set read_units [units_of_pins $first $wrapper]
    if {[llength $read_units] == 0} {
        set cells [get_cells -quiet -of_objects $first]
        set read_units [units_of_pins [get_fanout -from [get_pins -quiet -of_objects $cells -filter "direction == output"] \
                                           -flat -endpoints_only] $wrapper]
    }
    return $read_units
}

set rows {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend rows [list [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] \
        "[um [$box xMin]], [um [$box yMin]]" [$inst getOrient] [pin_edge $inst] \
        [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [join [macro_users $inst] ", "]]
}
rst_table "The macros are placed as listed in the following table (lower-left corner in um)." \
    {Instance Macro Origin Orient. {Pin edge} Region {Read by}} $rows

# ----------------------------------------------------------------------------
# Channels at the macro pin edges
# ----------------------------------------------------------------------------
# The channel is the strip of the flow's channel width beside the pin edge,
# as tall as the macro. Its width is measured to the next macro or die edge
# facing the pins. Hold buffers are those on an input net between the pin
# and the cell that drives it.
proc facing_gap {inst edge} {
    set box   [$inst getBBox]
    set limit [expr {$edge eq "east" ? $::width : 0}]
    set pin_x [expr {$edge eq "east" ? [$box xMax] : [$box xMin]}]
    if {[$box yMax] > $::notch_y && $edge eq "east"} {
        set limit $::notch_x
    }
    foreach other $::macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
            continue
        }
        if {$edge eq "east" && [$other_box xMin] >= $pin_x} {
            set limit [expr {min($limit, [$other_box xMin])}]
        }
        if {$edge eq "west" && [$other_box xMax] <= $pin_x} {
            set limit [expr {max($limit, [$other_box xMax])}]
        }
    }
    expr {abs($limit - $pin_x)}
}

proc hold_chain {net} {
    set buffers {}
    for {set step 0} {$step < 32} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq "" || ![is_buffer [$driver getInst]]} {
            break
        }
        lappend buffers [$driver getInst]
        set net [input_net [$driver getInst]]
    }
    return $buffers
}

proc is_tie {net} {
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && $driver ne "" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]}
}

set channel_dbu [expr {round($macro_channel * $dbu)}]
set rows {}
foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    set box  [$inst getBBox]
    set edge [pin_edge $inst]
    set inputs 0
    set outputs 0
    set read_registers {}
    set buffers {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set net   [$iterm getNet]
        if {[$mterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            if {[is_tie $net]} {
                continue
            }
            incr inputs
            lappend buffers {*}[hold_chain $net]
        } else {
            set loads 0
            foreach sink [$net getITerms] {
                if {$sink ne $iterm} {
                    incr loads
                    if {[is_register [$sink getInst]]} {
                        lappend read_registers [$sink getInst]
                    }
                }
            }
            if {$loads} {
                incr outputs
            }
        }
    }

    # Cells in the strip beside the pin edge
    if {$edge eq "east"} {
        set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel_dbu}] [$box yMax]]
    } else {
        set strip [list [expr {[$box xMin] - $channel_dbu}] [$box yMin] [$box xMin] [$box yMax]]
    }
    lassign $strip sxl syl sxh syh
    set strip_area 0.0
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] getType] eq "BLOCK" || [is_physical $cell]} {
            continue
        }
        set cell_box [$cell getBBox]
        set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
        set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
        if {$x < $sxl || $x > $sxh || $y < $syl || $y > $syh} {
            continue
        }
        set strip_area [expr {$strip_area + [cell_area $cell]}]
    }
    set fill [expr {100.0 * $strip_area / (double($sxh - $sxl) * ($syh - $syl) / $dbu / $dbu)}]

    # Worst hold at the macro's data and control pins at FF
    set pins  [get_pins -quiet $name/* -filter "direction == input && !is_clock"]
    set paths [find_timing_paths -to $pins -path_delay min -corner fast -group_path_count 1]
    set hold  [expr {[llength $paths] ? [format %+.1f [get_property [lindex $paths 0] slack]] : "n/a"}]

    lappend rows [list $name [um [expr {round([facing_gap $inst $edge])}]] "$inputs / $outputs" \
        [llength [lsort -unique $read_registers]] [llength $buffers] [format %.0f%% $fill] $hold]
}
rst_table "The channels beside the macro pin edges are measured in the following table. The gap runs from the pin edge to the next macro or die edge. Pins count the connected inputs and the outputs that drive a load. Hold buffers stand between an input pin and the cell that drives it. The strip fill is the cell area in the [format %.1f $macro_channel] um beside the pins, and the hold slack the worst at the macro's inputs at FF (ps)." \
    {Instance {Gap um} {Pins in / out} {Read registers} {Hold buffers} {Strip fill} {Hold FF}} $rows

# ----------------------------------------------------------------------------
# Ports by edge
# ----------------------------------------------------------------------------
# Ports are listed along each edge in increasing x or y, with each run of
# bits of one bus as a row.
proc port_edge {box} {
    if {[$box xMax] == $::notch_x && [$box yMin] >= $::notch_y} {
        return [list "notch, vertical" y]
    }
    if {[$box yMax] == $::height} {
        return [list "top of long leg" x]
    }
    if {[$box yMin] == 0} {
        return [list bottom x]
    }
    if {[$box xMin] == 0} {
        return [list left y]
    }
    if {[$box xMax] == $::width} {
        return [list right y]
    }
    return [list other x]
}

set edges [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    lassign [port_edge $box] edge axis
    set layer ""
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            set layer [[$pin_box getTechLayer] getName]
        }
    }
    set position [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    dict lappend edges $edge [list $position [$bterm getName] $layer]
}

set rows {}
foreach edge [lsort [dict keys $edges]] {
    set run {}
    foreach port [concat [lsort -integer -index 0 [dict get $edges $edge]] {{"" "" ""}}] {
        lassign $port position name layer
        set bus [regsub {\[\d+\]$} $name {}]
        regexp {\[(\d+)\]$} $name -> bit
        if {[llength $run] && ($bus ne [dict get $run bus] || $layer ne [dict get $run layer])} {
            set bits [dict get $run bits]
            set label [dict get $run bus]
            if {[lindex $bits 0] ne ""} {
                set label "$label\[[lindex $bits 0]:[lindex $bits end]\]"
            }
            lappend rows [list $edge [dict get $run layer] $label [llength $bits] \
                [um [dict get $run from]] [um [dict get $run to]]]
            set run {}
        }
        if {$name eq ""} {
            break
        }
        if {![llength $run]} {
            set run [dict create bus $bus layer $layer from $position bits {}]
        }
        dict set run to $position
        dict lappend run bits [expr {[info exists bit] ? $bit : ""}]
        unset -nocomplain bit
    }
}
rst_table "The ports stand on the edges listed in the following table, in increasing x or y (um)." \
    {Edge Layer Ports Count From To} $rows

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Width and pitch of the straps of each supply layer, from the special
# wires of VDD and VSS; the pitch is that of one net's straps across the
# core, and macro straps are those inside a macro's outline.
proc inside_macro {shape} {
    foreach macro $::macros {
        set box [$macro getBBox]
        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
            [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

set straps [dict create]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "no supply net $net_name"
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            # Via stacks leave short pads on the layers between
            if {[$shape isVia] || max([$shape getDX], [$shape getDY]) < $::dbu} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set vertical [expr {[$shape getDY] > [$shape getDX]}]
            set strap_width [expr {$vertical ? [$shape getDX] : [$shape getDY]}]
            set centre [expr {$vertical ? ([$shape xMin] + [$shape xMax]) / 2 : ([$shape yMin] + [$shape yMax]) / 2}]
            set kind [expr {[inside_macro $shape] ? "macro" : "core"}]
            dict lappend straps "$layer $kind" [list $net_name $strap_width $centre [expr {$vertical ? "vertical" : "horizontal"}]]
        }
    }
}

set rows {}
foreach key [lsort [dict keys $straps]] {
    lassign $key layer kind
    set shapes [dict get $straps $key]
    set widths [lsort -unique -integer [lmap shape $shapes {lindex $shape 1}]]
    set direction [lindex $shapes 0 3]
    set counts {}
    set pitches {}
    foreach net_name {VDD VSS} {
        set centres [lsort -unique -integer [lmap shape $shapes {
            expr {[lindex $shape 0] eq $net_name ? [lindex $shape 2] : [continue]}
        }]]
        lappend counts [llength $centres]
        for {set index 1} {$index < [llength $centres]} {incr index} {
            dict incr pitches [expr {[lindex $centres $index] - [lindex $centres [expr {$index - 1}]]}]
        }
    }
    # The pitch is the commonest spacing between neighbouring straps of a net
    set pitch ""
    set most 0
    dict for {spacing count} $pitches {
        if {$count > $most} {
            set pitch $spacing
            set most $count
        }
    }
    lappend rows [list $layer $kind $direction [join [lmap value $widths {um $value}] ", "] \
        [expr {$pitch eq "" ? "rails" : [um $pitch]}] [join $counts " / "]]
}
rst_table "The supply grid is measured in the following table (um). Rails follow every row, so their count is that of the rows." \
    {Layer Where Direction Width Pitch {Straps VDD / VSS}} $rows

# ----------------------------------------------------------------------------
# Clock tree levels
# ----------------------------------------------------------------------------
# A cell's level is its place on the path from the clock port, the first
# buffer being level 1. Sinks are counted at the level of their driver.
proc is_clock_cell {inst} {
    regexp {^(BUF|CKBUF|INV|CKINV|ICG|HB)} [[$inst getMaster] getName]
}

proc count_up {name args} {
    upvar $name counts
    set value [expr {[dict exists $counts {*}$args] ? [dict get $counts {*}$args] : 0}]
    dict set counts {*}$args [incr value]
}

set clock_levels [dict create]
set macro_clock_pins {}
foreach clock_name {clk pclk} {
    set port [$block findBTerm $clock_name]
    if {$port eq "NULL"} {
        fail "no clock port $clock_name"
    }
    set queue [list [list [$port getNet] 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net level
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_clock_cell $inst]} {
                set master [[$inst getMaster] getName]
                set kind [expr {[string match ICG* $master] ? "gate $master" : "buffer $master"}]
                count_up clock_levels $clock_name [expr {$level + 1}] $kind
                set next [output_net $inst]
                if {$next ne ""} {
                    lappend queue [list $next [expr {$level + 1}]]
                }
            } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
                count_up clock_levels $clock_name $level "macro pins"
                lappend macro_clock_pins [list $iterm $level]
            } else {
                count_up clock_levels $clock_name $level "register pins"
            }
        }
    }
}

set rows {}
dict for {clock_name levels} $clock_levels {
    foreach level [lsort -integer [dict keys $levels]] {
        set counts [dict get $levels $level]
        set buffers {}
        set gates 0
        dict for {kind count} $counts {
            if {[string match "buffer *" $kind]} {
                lappend buffers "$count [regsub {_ASAP7_75t_\w+$} [lindex $kind 1] {}]"
            } elseif {[string match "gate *" $kind]} {
                incr gates $count
            }
        }
        set registers [expr {[dict exists $counts "register pins"] ? [dict get $counts "register pins"] : 0}]
        set macro_pins [expr {[dict exists $counts "macro pins"] ? [dict get $counts "macro pins"] : 0}]
        lappend rows [list $clock_name $level [expr {[llength $buffers] ? [join [lsort $buffers] ", "] : "-"}] \
            $gates $registers $macro_pins]
    }
}
rst_table "The clock trees have the levels listed in the following table. A level's sinks are those driven from it, and gates are clock gates." \
    {Clock Level Buffers Gates {Register pins} {Macro pins}} $rows

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Arrivals of the rising clock edge are midway between early and late, in
# ps, as sign-off takes them.
proc arrivals {pins corner clock_name} {
    set values {}
    foreach pin $pins {
        set arrival [clock_arrival $pin $corner $clock_name]
        if {$arrival ne ""} {
            lappend values $arrival
        }
    }
    return $values
}
proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

set register_pins [dict create]
foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    foreach clock_name {clk pclk} {
        if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock_name] >= 0} {
            dict lappend register_pins $clock_name $pin
        }
    }
}
set port_pins [dict create]
foreach pin [port_register_clock_pins] {
    foreach clock_name {clk pclk} {
        if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock_name] >= 0} {
            dict lappend port_pins $clock_name $pin
        }
    }
}

set mean_arrival [dict create]
set rows {}
foreach clock_name {clk pclk} {
    if {![dict exists $register_pins $clock_name] || ![dict exists $port_pins $clock_name]} {
        fail "no registers or port registers on $clock_name"
    }
    foreach {corner label} {slow SS fast FF} {
        set values [arrivals [dict get $register_pins $clock_name] $corner $clock_name]
        set ports  [arrivals [dict get $port_pins $clock_name] $corner $clock_name]
        if {[llength $values] == 0 || [llength $ports] == 0} {
            fail "no arrival of $clock_name at $label"
        }
        set all_mean  [mean $values]
        set port_mean [mean $ports]
        dict set mean_arrival $clock_name $corner $all_mean
        set port_spread [expr {max([tcl::mathfunc::max {*}$ports] - $port_mean, $port_mean - [tcl::mathfunc::min {*}$ports])}]
        lappend rows [list $clock_name $label [llength $values] \
            [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f $all_mean] [format %.1f [tcl::mathfunc::max {*}$values]] \
            [llength $ports] [format %.1f $port_mean] [format %.1f $port_spread]]
    }
}
rst_table "The clock arrivals at the register clock pins (ps, macros left out) are measured in the following table, with the port registers alone in the last three columns." \
    {Clock Corner Registers Earliest Mean Latest {Port registers} {Their mean} {Farthest from it}} $rows

# ----------------------------------------------------------------------------
# Macro clock buffers
# ----------------------------------------------------------------------------
set rows {}
foreach entry [lsort -index 0 -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $macro_clock_pins] {
    lassign $entry iterm level
    set macro  [$iterm getInst]
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    set pin_box    [$iterm getBBox]
    set driver_box [$driver getBBox]
    set distance [expr {abs(([$pin_box xMin] + [$pin_box xMax]) / 2 - ([$driver_box xMin] + [$driver_box xMax]) / 2) +
                        abs(([$pin_box yMin] + [$pin_box yMax]) / 2 - ([$driver_box yMin] + [$driver_box yMax]) / 2)}]
    set pin [get_pins "[string map {\\ ""} [$macro getName]]/[[$iterm getMTerm] getName]"]
    set row [list "[string map {\\ ""} [$macro getName]]/[[$iterm getMTerm] getName]" [$driver getName] \
        [regsub {_ASAP7_75t_\w+$} [[$driver getMaster] getName] {}] $level [um $distance]]
    foreach corner {slow fast} {
        lappend row [format %+.1f [expr {[clock_arrival $pin $corner clk] - [dict get $mean_arrival clk $corner]}]]
    }
    set inputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input && !is_clock"]
    foreach {path_delay corner} {min fast max slow} {
        set slack [worst_slack_to $inputs $path_delay $corner]
        if {$slack >= 1e6} {
            fail "no timed input of [get_full_name $pin]"
        }
        lappend row [format %.1f $slack]
    }
    lappend rows $row
}
rst_table "Each macro clock pin hangs on the register tree through a buffer of its own, as listed in the following table, with its arrival less the mean arrival at the registers and the worst slack at the macro's inputs (ps)." \
    {{Clock pin} Buffer Cell Level {Distance um} SS FF {Input hold FF} {Input setup SS}} $rows

# ----------------------------------------------------------------------------
# Port-register clock buffers
# ----------------------------------------------------------------------------
# A buffer whose every load is a port register was added for them; the
# others are the tree's own leaves.
set rows {}
set port_names [dict create]
dict for {clock_name pins} $port_pins {
    foreach pin $pins {
        dict set port_names [get_full_name $pin] 1
    }
}
dict for {clock_name pins} $port_pins {
    set drivers [dict create]
    foreach pin $pins {
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict set drivers [[[$net getFirstOutput] getInst] getName] $net
    }
    set own 0
    dict for {name net} $drivers {
        set only_ports 1
        foreach sink [$net getITerms] {
            if {[[$sink getMTerm] getIoType] eq "INPUT" &&
                ![dict exists $port_names "[string map {\\ ""} [[$sink getInst] getName]]/[[$sink getMTerm] getName]"]} {
                set only_ports 0
                break
            }
        }
        incr own $only_ports
    }
    lappend rows [list $clock_name [llength $pins] [dict size $drivers] $own]
}
rst_table "The port registers take their clock from the drivers counted in the following table." \
    {Clock {Port registers} {Clock drivers} {Drivers of port registers alone}} $rows

if {$out ne "stdout"} {
    close $out
}
puts "PASS floorplan_tables"
