# ============================================================================
# macros.tcl : memory macros against the outer edges of the L
# ============================================================================
# A macro's signal pins are all on its left edge in R0, on M4. Macros that
# stand against the left edge of the L are mirrored (MY) so that the pins
# face the logic, those against a right edge stay R0. Each keeps a channel
# on its pin side for the hold buffers and the registers beside it.

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set die      [$block getDieArea]
set width    [expr {double([$die xMax]) / $dbu}]
set height   [expr {double([$die yMax]) / $dbu}]
set channel  $::env(RFC_MACRO_CHANNEL)

set first_row  [lindex [$block getRows] 0]
set site       [$first_row getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

source [file join [file dirname [info script]] outline.tcl]
lassign [notch_corner $block] notch_x notch_y
set notch_x [expr {double($notch_x) / $dbu}]
set notch_y [expr {double($notch_y) / $dbu}]

# ----------------------------------------------------------------------------
# Macros by memory, bank and column
# ----------------------------------------------------------------------------
set memory [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [string map {\\ ""} [$inst getName]]
    if {$master eq "fakeram_256x128" &&
        [regexp {^(u_\w+)\.bank\[(\d)\]\.column\[(\d)\]\.} $name -> unit bank column]} {
        dict set memory $unit$bank$column $inst
    } elseif {$master eq "fakeregfile_128x64" &&
        [regexp {^u_delay\.u_line_(low|high)\.} $name -> half]} {
        dict set memory delay_$half $inst
    } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
        utl::error FLW 901 "Macro $name ($master) has no place in the floorplan."
    }
}

foreach key {u_wt_mem00 u_wt_mem10 u_ch_mem00 u_ch_mem10
             u_cov_mem00 u_cov_mem01 u_cov_mem10 u_cov_mem11
             delay_low delay_high} {
    if {![dict exists $memory $key]} {
        utl::error FLW 902 "Macro $key is missing from the netlist."
    }
}

set ram [dict get $memory u_wt_mem00]
set ram_width      [expr {double([[$ram getMaster] getWidth]) / $dbu}]
set ram_height     [expr {double([[$ram getMaster] getHeight]) / $dbu}]
set regfile [dict get $memory delay_low]
set regfile_width  [expr {double([[$regfile getMaster] getWidth]) / $dbu}]
set regfile_height [expr {double([[$regfile getMaster] getHeight]) / $dbu}]
set pitch          [expr {ceil(($ram_width + $channel) / $site_width - 1e-6) * $site_width}]
set right_x        [expr {floor(($width - $ram_width) / $site_width + 1e-6) * $site_width}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# x is snapped to the site grid. y is snapped to a row that also puts the
# macro's M4 pins on M4 tracks, or the router finds no access to them. A
# position is the lower-left corner of the macro.
set m4_tracks [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
lassign [$m4_tracks getGridPatternY 0] track_offset track_count track_pitch
set row_dbu [$site getHeight]

proc place_memory {inst x y orient {snap down}} {
    upvar site_width site_width row_height row_height dbu dbu
    upvar track_offset track_offset track_pitch track_pitch row_dbu row_dbu
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
            set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            break
        }
    }
    set x   [expr {floor($x / $site_width + 1e-6) * $site_width}]
    set row [expr {$snap eq "down" ? int(floor($y / $row_height + 1e-6)) : int(ceil($y / $row_height - 1e-6))}]
    while {($row * $row_dbu + $pin_centre - $track_offset) % $track_pitch} {
        incr row [expr {$snap eq "down" ? -1 : 1}]
    }
    set y [expr {double($row * $row_dbu) / $dbu}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return $y
}

# Region A: weight banks in the upper-left corner and along the top edge,
# the delay-line pair on the notch edge beside the FFT pins.
place_memory [dict get $memory u_wt_mem00] 0                    [expr {$height - $ram_height}] MY
place_memory [dict get $memory u_wt_mem10] $pitch               [expr {$height - $ram_height}] MY
set low_y [place_memory [dict get $memory delay_low] [expr {$notch_x - $regfile_width}] $notch_y R0]
place_memory [dict get $memory delay_high] [expr {$notch_x - $regfile_width}] \
    [expr {$low_y + $regfile_height}] R0 up

# Region B: channel banks on the left edge, covariance bank 0 along the
# bottom edge, each mirrored so its pins face east.
place_memory [dict get $memory u_ch_mem00]  0                      0 MY
place_memory [dict get $memory u_ch_mem10]  0                      [expr {($height - $ram_height) / 2}] MY
place_memory [dict get $memory u_cov_mem00] $pitch                 0 MY
place_memory [dict get $memory u_cov_mem01] [expr {2 * $pitch}]    0 MY

# Region C: covariance bank 1 in the lower-right corner, pins facing west.
place_memory [dict get $memory u_cov_mem11] $right_x                      0 R0
place_memory [dict get $memory u_cov_mem10] [expr {$right_x - $pitch}]   0 R0

# ----------------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------------
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
dict for {key inst} $memory {
    set name   [$inst getName]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ne "R0" && $orient ne "MY"} {
        utl::error FLW 903 "Macro $name is turned $orient; only R0 and MY keep its pins on a vertical edge."
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid || [$box yMin] % [$site getHeight]} {
        utl::error FLW 904 "Macro $name is off the manufacturing or row grid."
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        utl::error FLW 905 "Macro $name lies outside the die."
    }
    if {[$box xMax] > $notch_x * $dbu && [$box yMax] > $notch_y * $dbu} {
        utl::error FLW 906 "Macro $name reaches into the notch."
    }
    foreach other $boxes {
        lassign $other other_name xl yl xh yh
        if {[$box xMin] < $xh && $xl < [$box xMax] && [$box yMin] < $yh && $yl < [$box yMax]} {
            utl::error FLW 907 "Macros $name and $other_name overlap."
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts [format "Macro %-40s %-3s at %8.3f %8.3f" $name $orient \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
