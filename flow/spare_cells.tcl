# ============================================================================
# spare_cells.tcl : cells of one spare group
# ============================================================================
# Kind and cell of each member; a tie cell (TIELOx1) holds their inputs low.
set ::spare_cells {
    flop0  SDFHx1_ASAP7_75t_L
    flop1  SDFHx1_ASAP7_75t_L
    nand0  NAND2x1_ASAP7_75t_L
    nand1  NAND2x1_ASAP7_75t_L
    nor0   NOR2x1_ASAP7_75t_L
    nor1   NOR2x1_ASAP7_75t_L
    inv0   INVx1_ASAP7_75t_L
    inv1   INVx1_ASAP7_75t_L
    aoi0   AOI22x1_ASAP7_75t_L
    aoi1   AOI22x1_ASAP7_75t_L
    oai0   OAI22x1_ASAP7_75t_L
    oai1   OAI22x1_ASAP7_75t_L
    xor    XOR2x1_ASAP7_75t_L
    buf    BUFx4_ASAP7_75t_L
}
set ::spare_tie_cell TIELOx1_ASAP7_75t_L
