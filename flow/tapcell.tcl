# ============================================================================
# tapcell.tcl : rows around the macros, well taps and end caps
# ============================================================================
# Taps stand 25 um apart in a checkerboard, so no cell is more than about
# 13 um from a tap along either of its wells, against 30 um allowed.
set halo $::env(RFC_MACRO_HALO)

tapcell \
    -distance       25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master  $::env(TAP_CELL_NAME) \
    -halo_width_x   $halo \
    -halo_width_y   $halo
