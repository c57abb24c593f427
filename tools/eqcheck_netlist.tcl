# ============================================================================
# eqcheck_netlist.tcl : placed netlist for the equivalence check
# ============================================================================
# Reads EQ_ODB and writes EQ_NETLIST without the scan outputs, which the
# reference lacks, and without the cells that have no function.

read_db $::env(EQ_ODB)
set block [ord::get_db_block]

for {set chain 0} {$chain < 16} {incr chain} {
    odb::dbBTerm_destroy [$block findBTerm "scan_out\[$chain\]"]
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(EQ_NETLIST)
