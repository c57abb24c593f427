# ============================================================================
# scan_place.tcl : first placement and scan stitching by location
# ============================================================================
# The ports are fixed at the floorplan, so the flow skips its own first
# placement. The chains are stitched by location, so one is run here.
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced > 0} {
    global_placement -density [place_density_with_lb_addon] \
        -pad_left  $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
        -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

source [file join [file dirname [info script]] scan_stitch.tcl]
