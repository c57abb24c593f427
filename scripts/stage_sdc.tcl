# ============================================================================
# stage_sdc.tcl : constraints that belong to a flow result
# ============================================================================

# A stage's own SDC where the flow wrote one; otherwise the last one before
# it: the filled layout's for the final and ECO databases, which carries the
# propagated clocks, and the floorplan's for a placement.
proc stage_sdc {stage} {
    if {[file exists $::env(RESULTS_DIR)/$stage.sdc]} {
        return $stage.sdc
    }
    if {[regexp {^[67]_} $stage]} {
        return 6_1_fill.sdc
    }
    return 2_floorplan.sdc
}
