# ============================================================================
# check_floorplan.tcl : placed design held to the floorplan and scan targets
# ============================================================================
# Run by the Makefile's layout tool with FLOORPLAN_DEF and PLACED_DEF set.
# Exits 1 on any miss, and on a missing input.

source [file join [file dirname [info script]] .. flow outline.tcl]

set floorplan_def [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : ""}]
set placed_def    [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : ""}]
set config        [file join [file dirname [info script]] .. flow config.mk]
set kit           $::env(FLOW_HOME)/platforms/asap7/lef
set misses        0

proc miss {text} {
    global misses
    puts "MISS $text"
    incr misses
}

foreach file [list $floorplan_def $placed_def $config] {
    if {$file eq "" || ![file readable $file]} {
        puts "MISS input $file cannot be read"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
set channel [open $config]
set settings [read $channel]
close $channel
proc setting {name} {
    global settings
    if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(\\S+)" $settings -> value]} {
        miss "setting $name is not in the flow configuration"
        return ""
    }
    return $value
}

set utilization_target [setting RFC_UTILIZATION]
set macro_channel      [setting RFC_MACRO_CHANNEL]
set macro_halo         [setting RFC_MACRO_HALO]
if {[setting MIN_ROUTING_LAYER] ne "M2" || [setting MAX_ROUTING_LAYER] ne "M7"} {
    miss "signal routing layers are not M2 to M7"
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/fakeram_256x128.lef
read_lef $kit/fakeregfile_128x64.lef

# ----------------------------------------------------------------------------
# Outline of a design
# ----------------------------------------------------------------------------
proc load {def} {
    global block dbu width height notch_x notch_y l_area
    if {[ord::get_db_block] ne "NULL"} {
        odb::dbChip_destroy [[ord::get_db] getChip]
    }
    read_def $def
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set die    [$block getDieArea]
    set width  [$die xMax]
    set height [$die yMax]
    set notch_x ""
    lassign [notch_corner $block] notch_x notch_y
    if {$notch_x eq ""} {
        miss "die of $def is not an L"
        set notch_x $width
        set notch_y $height
    }
    set l_area [expr {(double($width) * $height - double($width - $notch_x) * ($height - $notch_y)) / $dbu / $dbu}]
}

proc is_physical {inst} {
    set type [[$inst getMaster] getType]
    return [expr {[string match CORE_WELLTAP* $type] || [string match ENDCAP* $type] ||
                  [string match CORE_SPACER* $type] || [string match *DECAP* [[$inst getMaster] getName]]}]
}

# ----------------------------------------------------------------------------
# Utilization of the L, at the floorplan
# ----------------------------------------------------------------------------
# Standard cells, with their scan flops, and macros over the area of the L.
load $floorplan_def
set area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_physical $inst]} {
        continue
    }
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match SDFH* [$master getName]]} {
        incr scan_flops
    }
}
set utilization [expr {$area / $l_area}]
puts [format "utilization of the L at the floorplan: %.1f%% (target %.1f%%), %d scan flops" \
    [expr {100 * $utilization}] [expr {100 * $utilization_target}] $scan_flops]
if {abs($utilization - $utilization_target) > 0.01} {
    miss [format "utilization %.1f%% is off the target %.1f%%" [expr {100 * $utilization}] [expr {100 * $utilization_target}]]
}
if {$scan_flops == 0} {
    miss "the floorplan holds no scan flops"
}

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------
load $placed_def
set notch [list $notch_x $notch_y $width $height]
proc overlaps {box xl yl xh yh} {
    expr {[$box xMin] < $xh && $xl < [$box xMax] && [$box yMin] < $yh && $yl < [$box yMax]}
}

# Macros: R0 or MY, against an outer edge, pins facing a free channel
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
if {[llength $macros] != 10} {
    miss "[llength $macros] macros in place of 10"
}
set reach   [expr {round($macro_channel * $dbu)}]
set halo    [expr {round($macro_halo * $dbu)}]
# A macro may stand up to one step of its placement grid (2.16 um, rows and
# M4 tracks) off the edge that it is held against.
set edge    [expr {round(2.2 * $dbu)}]
foreach inst $macros {
    set name   [$inst getName]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ne "R0" && $orient ne "MY"} {
        miss "macro $name is $orient"
        continue
    }
    if {![$inst isFixed]} {
        miss "macro $name is not fixed"
    }
    set pin_x [expr {$orient eq "R0" ? [$box xMin] : [$box xMax]}]
    set away  [expr {$orient eq "R0" ? -1 : 1}]
    set outer_left   [expr {[$box xMin] < $edge}]
    set outer_right  [expr {[$box xMax] > $width - $edge ||
                            ([$box xMax] > $notch_x - $edge && [$box yMax] > $notch_y)}]
    set outer_bottom [expr {[$box yMin] < $edge}]
    set outer_top    [expr {[$box yMax] > $height - $edge && [$box xMax] <= $notch_x}]
    if {!($outer_left || $outer_right || $outer_bottom || $outer_top)} {
        miss "macro $name stands against no outer edge"
    }
    if {($orient eq "R0" && $outer_left && !$outer_right) || ($orient eq "MY" && $outer_right)} {
        miss "macro $name has its pins against the edge"
    }
    set channel_low  [expr {min($pin_x, $pin_x + $away * $reach)}]
    set channel_high [expr {max($pin_x, $pin_x + $away * $reach)}]
    foreach other $macros {
        if {$other ne $inst && [overlaps [$other getBBox] $channel_low [$box yMin] $channel_high [$box yMax]]} {
            miss "macro [$other getName] stands in the pin channel of $name"
        }
    }
}

# Keep-outs: no cell in the notch or in a macro halo
set in_notch 0
set in_halo  0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    if {[overlaps $box {*}$notch]} {
        incr in_notch
    }
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[overlaps $box [expr {[$mbox xMin] - $halo + 1}] [expr {[$mbox yMin] - $halo + 1}] \
                           [expr {[$mbox xMax] + $halo - 1}] [expr {[$mbox yMax] + $halo - 1}]]} {
            incr in_halo
        }
    }
}
if {$in_notch} {
    miss "$in_notch cells in the notch"
}
if {$in_halo} {
    miss "$in_halo cells inside a macro halo"
}

# Pins: each interface on its edge and layer
set pin_misses 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set box  [$bterm getBBox]
    set layer ""
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            set layer [[$pin_box getTechLayer] getName]
        }
    }
    if {[string match fft_* $name]} {
        set ok [expr {[$box xMax] == $notch_x && [$box yMin] >= $notch_y && $layer eq "M4"}]
        set side "the notch edge on M4"
    } elseif {[string match feq_* $name] || [string match dec_* $name]} {
        set ok [expr {[$box yMax] == $height && [$box xMax] <= $notch_x && $layer eq "M5"}]
        set side "the top edge of the long leg on M5"
    } else {
        set ok [expr {[$box yMin] == 0 && $layer eq "M5"}]
        set side "the bottom edge on M5"
    }
    if {!$ok} {
        incr pin_misses
        if {$pin_misses <= 10} {
            miss "port $name is not on $side"
        }
    }
}
if {$pin_misses > 10} {
    miss "[expr {$pin_misses - 10}] more ports off their edges"
}

# Scan chains: each scan_out traced back through buffers, inverters and
# scan flops to its own scan_in. source_port gives the port behind a net,
# with a trailing "!" where the inverters are odd in number.
proc source_port {net} {
    set inverted 0
    for {set step 0} {$step < 100} {incr step} {
        foreach bterm [$net getBTerms] {
            return "[$bterm getName][expr {$inverted ? "!" : ""}]"
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName] -> kind]} {
            return ""
        }
        if {$kind in {INV CKINV}} {
            set inverted [expr {!$inverted}]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set flops 0
set off_enable 0
set on_chain [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
        if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
            incr off_enable
        }
    }
}
if {$off_enable} {
    miss "$off_enable scan flops are not driven by scan_en"
}
for {set chain 0} {$chain < 16} {incr chain} {
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$out eq "NULL"} {
        miss "no port scan_out\[$chain\]"
        continue
    }
    set net    [$out getNet]
    set length 0
    set start  ""
    for {set step 0} {$step < 100000} {incr step} {
        set ports [$net getBTerms]
        set port_name ""
        foreach port $ports {
            if {[string match scan_in* [$port getName]]} {
                set port_name [$port getName]
            }
        }
        if {$port_name ne ""} {
            set start $port_name
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[dict exists $on_chain [$inst getName]]} {
                miss "scan flop [$inst getName] is on two chains"
                break
            }
            dict set on_chain [$inst getName] $chain
            incr length
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
        if {$net eq "NULL"} {
            break
        }
    }
    if {$start ne "scan_in\[$chain\]"} {
        miss "chain $chain from scan_out\[$chain\] ends at '$start' after $length flops"
    } else {
        puts "chain $chain: $length flops"
    }
}
if {[dict size $on_chain] != $flops} {
    miss "[expr {$flops - [dict size $on_chain]}] of $flops scan flops are on no chain"
}

# Routing layers: signal wires stop at M7. The DEF's regular nets are read
# as text, since the wire objects differ between the tools.
set high_wires 0
set channel    [open $placed_def]
set in_nets    0
while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets} {
        incr high_wires [regexp -all {(?:ROUTED|NEW) M(?:8|9)\M} $line]
    }
}
close $channel
if {$high_wires} {
    miss "$high_wires signal wire segments above M7"
}

puts "check_floorplan: $misses misses"
exit [expr {$misses > 0}]
