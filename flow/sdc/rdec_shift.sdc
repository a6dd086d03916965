# ----------------------------------------------------------------------------
# rdec_shift.sdc
# Scan shift mode constraints (ps, fF)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clocks run at the tester's 100 MHz from one origin, so paths between
# them are timed as synchronous
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name cfg_clk  -period 10000 -waveform {0 5000} [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift: clock gates held open, reset synchronizers bypassed, every
# scan flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# test_mode holds the SE pin of every integrated clock gate at 1, and OpenSTA
# then passes no clock edge through the gate, which would leave every
# register and macro clock pin behind an rdec_clock_gate untimed in this
# mode. SE is held at 0 instead, so that the clock reaches those sinks
# through the gate's CLK to GCLK arc, the arc that it takes in test mode, and
# they are timed like every other register.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "name == SE"]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
# The tester loads every output alike, the LLR handshake too
set_load 10 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have a typical view only, so they take a wider derate
set macros [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late  1.10 -cell_delay $macros

# ----------------------------------------------------------------------------
# core_clk ports, 40% of the period outside
# ----------------------------------------------------------------------------

set core [at_mean_arrival core_clk]

# LLR stream, decoded stream, core reset, test control and core chains
set core_in  [get_ports {s_llr_tdata[*] s_llr_tvalid s_llr_tlast m_dec_tready core_rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out [get_ports {s_llr_tready m_dec_tdata[*] m_dec_tvalid m_dec_tlast m_dec_tuser scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core -max 4000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0    $core_out

# ----------------------------------------------------------------------------
# cfg_clk ports, 40% of the period outside
# ----------------------------------------------------------------------------

set cfg [at_mean_arrival cfg_clk]

# AXI4-Lite slave, cfg reset and chain 15
set cfg_in  [get_ports {s_cfg_awaddr[*] s_cfg_awvalid s_cfg_wdata[*] s_cfg_wstrb[*] s_cfg_wvalid s_cfg_bready s_cfg_araddr[*] s_cfg_arvalid s_cfg_rready cfg_rst_n scan_in[15]}]
set cfg_out [get_ports {s_cfg_awready s_cfg_wready s_cfg_bresp[*] s_cfg_bvalid s_cfg_arready s_cfg_rdata[*] s_cfg_rresp[*] s_cfg_rvalid scan_out[15]}]
set_input_delay  {*}$cfg -max 4000 $cfg_in
set_input_delay  {*}$cfg -min 0    $cfg_in
set_output_delay {*}$cfg -max 4000 $cfg_out
set_output_delay {*}$cfg -min 0    $cfg_out

# The reset synchronizers are bypassed in test mode, and their flops are off
# the chains, so nothing uses what their first stage captures from the pins.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}] \
    -to [get_pins {u_core_reset.stage1_n*/D u_cfg_reset.stage1_n*/D}]
