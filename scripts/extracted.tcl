# ============================================================================
# extracted.tcl : extracted parasitics for timing at every corner
# ============================================================================

# Extraction alone leaves the timer without wires in some tools, so the
# parasitics go through a SPEF, read once for each corner.
proc read_extracted_spef {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

# The same for a check on a result stage, with the SPEF among the objects
proc read_extracted {stage} {
    read_extracted_spef [file join $::env(OBJECTS_DIR) ${stage}_check.spef]
}
