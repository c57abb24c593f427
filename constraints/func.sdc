# ============================================================================
# func.sdc : functional mode constraints of rodeo_rfc
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 889  [get_ports clk]
create_clock -name pclk -period 4000 [get_ports pclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros have one typical view only, so they carry 10% in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off, and every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers, not the pins, drive the resets of their domains.
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Core reset. The pin is asynchronous and only its synchronizer samples it,
# so it takes the slicer's budget to bound the wire.
set_input_delay  {*}$core_clock -max 445 [get_ports rst_n]
set_input_delay  {*}$core_clock -min 0   [get_ports rst_n]

# FFT tones, at the notch
set fft_inputs [get_ports {fft_tvalid fft_tdata* fft_tuser*}]
set_input_delay  {*}$core_clock -max 320 $fft_inputs
set_input_delay  {*}$core_clock -min 0   $fft_inputs
set_output_delay {*}$core_clock -max 320 [get_ports fft_tready]
set_output_delay {*}$core_clock -min 0   [get_ports fft_tready]

# FEQ tones
set feq_outputs [get_ports {feq_tvalid feq_tdata* feq_tuser*}]
set_output_delay {*}$core_clock -max 445 $feq_outputs
set_output_delay {*}$core_clock -min 0   $feq_outputs

# Decisions
set dec_inputs [get_ports {dec_tvalid dec_tdata* dec_tuser*}]
set_input_delay  {*}$core_clock -max 445 $dec_inputs
set_input_delay  {*}$core_clock -min 0   $dec_inputs
set_output_delay {*}$core_clock -max 445 [get_ports dec_tready]
set_output_delay {*}$core_clock -min 0   [get_ports dec_tready]

# Scan chains 0 to 14 carry no data in this mode and get half the period.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_clock -max 445 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0   $core_scan_inputs
set_output_delay {*}$core_clock -max 445 $core_scan_outputs
set_output_delay {*}$core_clock -min 0   $core_scan_outputs

# ----------------------------------------------------------------------------
# APB clock interfaces
# ----------------------------------------------------------------------------
set apb_clock [at_mean_arrival pclk]

# APB reset, asynchronous and bounded by the APB budget
set_input_delay  {*}$apb_clock -max 1800 [get_ports presetn]
set_input_delay  {*}$apb_clock -min 0    [get_ports presetn]

# APB
set apb_inputs  [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb_clock -max 1800 $apb_inputs
set_input_delay  {*}$apb_clock -min 0    $apb_inputs
set_output_delay {*}$apb_clock -max 1800 $apb_outputs
set_output_delay {*}$apb_clock -min 0    $apb_outputs

# Scan chain 15
set_input_delay  {*}$apb_clock -max 1800 [get_ports {scan_in[15]}]
set_input_delay  {*}$apb_clock -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max 1800 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0    [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
# The request, acknowledge and ready levels pass two-flop synchronizers, and
# the words that travel with them are held until the synchronized toggle is
# seen. Every path between the two clocks is therefore bounded to one core
# period of wire and logic, with latency ignored, and has no hold check.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
