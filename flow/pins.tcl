# ============================================================================
# pins.tcl : port placement on the edges of the L
# ============================================================================
# Each interface is spread evenly over the free length of its edge, on M4
# for vertical edges and M5 for horizontal ones. Slots skip the stretches
# held by macros and the supply straps already on the pin layer.

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [$die xMax]
set height [$die yMax]

source [file join [file dirname [info script]] outline.tcl]
lassign [notch_corner $block] notch_x notch_y

# Pin shapes, in database units: 0.024 um wide, reaching 0.084 um inside.
set pin_width  24
set pin_depth  84
set corner_gap [expr {2 * $dbu}]

# ----------------------------------------------------------------------------
# Ports by interface
# ----------------------------------------------------------------------------
# Bits of a bus lie in order; the buses follow the order named here.
proc ports_of {patterns} {
    upvar block block
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name]} {
                regexp {\[(\d+)\]$} $name -> index
                if {![info exists index]} {
                    set index 0
                }
                lappend bits [list $index $name]
                unset index
            }
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend names [lindex $bit 1]
        }
    }
    return $names
}

set fft_ports    [ports_of {fft_tready fft_tvalid fft_tuser* fft_tdata*}]
set top_ports    [ports_of {feq_tvalid feq_tuser* feq_tdata* dec_tready dec_tvalid dec_tuser* dec_tdata*}]
set bottom_ports [ports_of {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_prdata*
                            apb_pready apb_pslverr presetn pclk clk rst_n
                            scan_en scan_mode scan_in* scan_out*}]

set edge_ports [concat $fft_ports $top_ports $bottom_ports]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[lsearch -exact $edge_ports [$bterm getName]] < 0} {
        utl::error FLW 911 "Port [$bterm getName] has no edge."
    }
}

# ----------------------------------------------------------------------------
# Free slots along an edge
# ----------------------------------------------------------------------------
# An edge runs along x (horizontal) or y (vertical) from low to high at a
# fixed coordinate. A slot is a track of the layer clear of the supply
# straps on that layer and of any macro on the edge, with its channels.
proc edge_slots {layer_name along fixed low high} {
    upvar block block tech tech dbu dbu pin_width pin_width corner_gap corner_gap
    set layer   [$tech findLayer $layer_name]
    set tracks  [$block findTrackGrid $layer]
    if {$along eq "x"} {
        lassign [$tracks getGridPatternX 0] offset count pitch
    } else {
        lassign [$tracks getGridPatternY 0] offset count pitch
    }
    set spacing [$layer getSpacing]
    set reach   [expr {2 * $dbu}]
    set keep    [expr {round($::env(RFC_MACRO_CHANNEL) * $dbu)}]

    set blocked {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        set box [$inst getBBox]
        if {$along eq "x"} {
            set near [expr {abs([$box yMin] - $fixed) < $reach || abs([$box yMax] - $fixed) < $reach}]
            set span [list [$box xMin] [$box xMax]]
        } else {
            set near [expr {abs([$box xMin] - $fixed) < $reach || abs([$box xMax] - $fixed) < $reach}]
            set span [list [$box yMin] [$box yMax]]
        }
        if {$near} {
            lappend blocked [list [expr {[lindex $span 0] - $keep}] [expr {[lindex $span 1] + $keep}]]
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox getTechLayer] ne $layer} {
                    continue
                }
                if {$along eq "x"} {
                    lappend blocked [list [expr {[$sbox xMin] - $spacing - $pin_width}] [expr {[$sbox xMax] + $spacing + $pin_width}]]
                } else {
                    lappend blocked [list [expr {[$sbox yMin] - $spacing - $pin_width}] [expr {[$sbox yMax] + $spacing + $pin_width}]]
                }
            }
        }
    }

    set slots {}
    set first [expr {int(ceil(double($low + $corner_gap - $offset) / $pitch))}]
    set last  [expr {int(floor(double($high - $corner_gap - $offset) / $pitch))}]
    for {set track $first} {$track <= $last} {incr track} {
        set position [expr {$offset + $track * $pitch}]
        set free 1
        foreach span $blocked {
            if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend slots $position
        }
    }
    return $slots
}

# ----------------------------------------------------------------------------
# Spread a list of ports over slots
# ----------------------------------------------------------------------------
proc place_ports {ports slots layer_name along fixed inward} {
    upvar dbu dbu pin_width pin_width pin_depth pin_depth
    set count [llength $ports]
    if {$count > [llength $slots]} {
        utl::error FLW 912 "$count ports need more than the [llength $slots] free slots on $layer_name."
    }
    set step [expr {double([llength $slots]) / $count}]
    set index 0
    foreach port $ports {
        set position [lindex $slots [expr {int(($index + 0.5) * $step)}]]
        set depth_centre [expr {$fixed + $inward * $pin_depth / 2}]
        if {$along eq "x"} {
            set location [list [expr {double($position) / $dbu}] [expr {double($depth_centre) / $dbu}]]
            set size     [list [expr {double($pin_width) / $dbu}] [expr {double($pin_depth) / $dbu}]]
        } else {
            set location [list [expr {double($depth_centre) / $dbu}] [expr {double($position) / $dbu}]]
            set size     [list [expr {double($pin_depth) / $dbu}] [expr {double($pin_width) / $dbu}]]
        }
        place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size
        incr index
    }
}

# ----------------------------------------------------------------------------
# FFT on the notch's vertical inner edge
# ----------------------------------------------------------------------------
set slots [edge_slots M4 y $notch_x $notch_y $height]
place_ports [lreverse $fft_ports] $slots M4 y $notch_x -1

# ----------------------------------------------------------------------------
# FEQ and decisions on the top edge of the long leg
# ----------------------------------------------------------------------------
set slots [edge_slots M5 x $height 0 $notch_x]
place_ports $top_ports $slots M5 x $height -1

# ----------------------------------------------------------------------------
# APB, clocks, resets and scan on the bottom edge
# ----------------------------------------------------------------------------
set slots [edge_slots M5 x 0 0 $width]
place_ports $bottom_ports $slots M5 x 0 1
