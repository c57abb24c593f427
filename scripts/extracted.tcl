# ============================================================================
# extracted.tcl : extracted parasitics for timing at every corner
# ============================================================================

# Extraction alone leaves the timer without wires in some tools, so the
# parasitics go through a SPEF, read once for each corner.
proc read_extracted {stage} {
    set spef [file join $::env(OBJECTS_DIR) ${stage}_check.spef]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
