# ============================================================================
# detail_place.tcl : spares fixed, legal placement DEF
# ============================================================================
# Later legalisation leaves the spare groups where they stand.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

write_def $::env(RESULTS_DIR)/3_place.def
