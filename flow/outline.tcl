# ============================================================================
# outline.tcl : inner corner of the L outline
# ============================================================================

# The inner corner is the one polygon point off the bounding box, in
# database units. The point list is a Tcl list in one tool and a vector
# object in another.
proc notch_corner {block} {
    set die    [$block getDieArea]
    set points [[$block getDieAreaPolygon] getPoints]
    if {[llength [lindex $points 0]] != 2} {
        set vector $points
        set points {}
        for {set index 0} {$index < [$vector size]} {incr index} {
            set point [$vector get $index]
            lappend points [list [$point getX] [$point getY]]
        }
    }
    foreach point $points {
        lassign $point x y
        if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
            return [list $x $y]
        }
    }
    return {}
}
