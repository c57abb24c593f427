# ============================================================================
# post_pdn.tcl : supply checks, ports and the floorplan DEF
# ============================================================================

# ----------------------------------------------------------------------------
# Supply checks
# ----------------------------------------------------------------------------
# Every supply pin must be on its net, and each net's shapes must form one
# grid that reaches every macro and row.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            utl::error FLW 921 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected."
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] pins.tcl]

write_def $::env(RESULTS_DIR)/2_floorplan.def
