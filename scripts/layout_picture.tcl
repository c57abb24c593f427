# ============================================================================
# layout_picture.tcl : small PNG of a placed or routed DEF
# ============================================================================
# Run by make picture in OpenROAD's GUI, drawn offscreen, with LAYOUT_DEF and
# LAYOUT_PNG set.
set kit $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/fakeram_256x128.lef
read_lef $kit/fakeregfile_128x64.lef
read_def $::env(LAYOUT_DEF)

# Supply straps above M4 hide the cells, so only the rails are drawn.
foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# Cells are smaller than a pixel at this size, so each unit is drawn in a
# highlight colour of its own.
set group 0
foreach unit {u_weight u_delay u_residual u_covariance u_merge u_sched u_lane u_regs} {
    select -type Inst -name "${unit}*" -highlight $group
    incr group
}

# The image needs an explicit area when no window is shown.
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set area  [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width 420 $::env(LAYOUT_PNG)
