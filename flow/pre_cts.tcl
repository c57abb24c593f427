# ============================================================================
# pre_cts.tcl : clock wire model, macro clocks off the tree
# ============================================================================

# ----------------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------------
# The platform prices clock wires at about 51 ohm/um, while the tree runs on
# M5 and above at about 19.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder puts the macros on a macro tree of their own, clocked well
# ahead of the registers, which costs hold buffers at every macro input. The
# pins leave the net here and join a register leaf beside each macro after
# the tree is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
            if {[$iterm getNet] ne "NULL"} {
                lappend ::macro_clock_pins [list $iterm [[$iterm getNet] getName]]
                $iterm disconnect
            }
        }
    }
}
utl::info FLW 961 "[llength $::macro_clock_pins] macro clock pins held off the tree."
