# ============================================================================
# floorplan.tcl : L-shaped outline sized from the utilization
# ============================================================================

# ----------------------------------------------------------------------------
# Area to fit
# ----------------------------------------------------------------------------
# Plain flops are counted at the size of the scan flop that replaces them
# after the floorplan, so the outline holds the scan netlist.
set db         [ord::get_db]
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
set flops      0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        if {$twin ne "NULL"} {
            set master $twin
            incr flops
        }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The L is the bounding box less its upper-right quadrant, so its area is
# 0.75 W H = 0.75 x 1.4 W^2. The half width lands on the site and M5 track
# grids (0.432 um) and the half height on an even row (0.54 um).
set utilization $::env(RFC_UTILIZATION)
set aspect      $::env(RFC_ASPECT)
set l_area      [expr {($cell_area + $macro_area) / $utilization}]

if {[info exists ::env(RFC_OUTLINE_WIDTH)] && $::env(RFC_OUTLINE_WIDTH) ne ""} {
    set width_target $::env(RFC_OUTLINE_WIDTH)
} else {
    set width_target [expr {sqrt($l_area / (0.75 * $aspect))}]
}
set half_width  [expr {round($width_target / 2 / 0.432) * 0.432}]
set half_height [expr {round($width_target * $aspect / 2 / 0.54) * 0.54}]
set width       [expr {2 * $half_width}]
set height      [expr {2 * $half_height}]
set outline_area [expr {0.75 * $width * $height}]

puts [format "Outline: L of %.3f x %.3f um, %.0f um2 (notch %.3f x %.3f)" \
    $width $height $outline_area $half_width $half_height]
puts [format "Outline: %d flops counted as scan flops, cells %.0f um2, macros %.0f um2" \
    $flops $cell_area $macro_area]
puts [format "Outline: utilization of the L %.1f%% (target %.1f%%)" \
    [expr {100 * ($cell_area + $macro_area) / $outline_area}] [expr {100 * $utilization}]]

# The die is the six-point L itself. The core is the same polygon with the
# notch's lower edge one row down: the grid generator drops a rail that lies
# on that edge, which would leave the top row of the short leg unsupplied.
set row_height 0.27
set die_outline [list \
    0           0 \
    $width      0 \
    $width      $half_height \
    $half_width $half_height \
    $half_width $height \
    0           $height]
set core_outline [list \
    0           0 \
    $width      0 \
    $width      [expr {$half_height - $row_height}] \
    $half_width [expr {$half_height - $row_height}] \
    $half_width $height \
    0           $height]
set ::env(DIE_AREA)  $die_outline
set ::env(CORE_AREA) $core_outline
