# ============================================================================
# pdn.tcl : power grid from M1 rails to M9 supply pins
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M5 and M6 stay light, since signals route on them. M7 is as close as M6,
# because the delay-line macros, 8 um wide, fell between the M7 straps of a
# wider pitch and read 3.3% of drop. M8 and M9 carry the current from the
# bumps, so they are wide and close: a 16 um bump pad covers two straps of
# its net on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch 5.400  -offset 1.000 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.400  -offset 1.000 -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.400  -offset 2.000 -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 8.000  -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch 8.000  -offset 2.000

# Vias between M6 and M7, and between M8 and M9, are spread to the cut pitch
# that the spacing rules ask for; the generator's own arrays are too dense.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The memories have their supply rails on M4. M5 straps over each macro pick
# them up and meet the core grid's M6. They stand four times as close as the
# core's, since the delay-line pair draws about 12 mW in 562 um2.
define_pdn_grid -macro -name memories -cells {fakeram_256x128 fakeregfile_128x64} \
    -voltage_domains CORE

add_pdn_stripe -grid memories -layer M5 -width 0.120 -pitch 1.350 -offset 0.500 -snap_to_grid
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
