# ============================================================================
# pre_route.tcl : notch obstruction opened at the FFT pins
# ============================================================================
# The router's tool covers the notch with an obstruction on every layer and
# takes it as wide metal of no net. The FFT pins end on the notch edge, so
# each of them drew a short and an end-of-line marker. At the chip the FFT
# block's pin carries each wire on, so the obstruction on the pin layer is
# opened ahead of each pin by the spacing to wide metal. Wires must keep that
# spacing from the far side of an opening, so they still stay inside the die.

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign [notch_corner $block] notch_x notch_y
if {$notch_x eq ""} {
    return
}

# ----------------------------------------------------------------------------
# Pin shapes on the notch edge, by layer
# ----------------------------------------------------------------------------
set pin_boxes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMax] == $notch_x && [$box yMin] >= $notch_y} {
                dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box yMin] [$box yMax]]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Openings
# ----------------------------------------------------------------------------
foreach layer_name [dict keys $pin_boxes] {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]

    set notch_boxes {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [$box xMin] == $notch_x} {
            lappend notch_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            odb::dbObstruction_destroy $obstruction
        }
    }

    set count 0
    foreach box $notch_boxes {
        lassign $box x_low y_low x_high y_high
        set y $y_low
        foreach pin [lsort -integer -index 0 [dict get $pin_boxes $layer_name]] {
            lassign $pin pin_low pin_high
            set clearance [$layer findV55Spacing [expr {$x_high - $x_low}] [expr {$pin_high - $pin_low}]]
            set low  [expr {$pin_low - $clearance}]
            set high [expr {$pin_high + $clearance}]
            if {$low < $y || $high > $y_high} {
                continue
            }
            if {$low > $y} {
                odb::dbObstruction_create $block $layer $x_low $y $x_high $low
            }
            odb::dbObstruction_create $block $layer [expr {$x_low + $clearance}] $low $x_high $high
            set y $high
            incr count
        }
        odb::dbObstruction_create $block $layer $x_low $y $x_high $y_high
    }
    puts [format "Notch: %d of %d pins on %s opened in %d obstructions, %.3f um deep" \
        $count [llength [dict get $pin_boxes $layer_name]] $layer_name [llength $notch_boxes] \
        [expr {$count ? double($clearance) / $dbu : 0.0}]]
}
