# ----------------------------------------------------------------------------
# rdec_func.sdc
# Functional mode constraints (ps, fF)
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Speed grade: RDEC_CORE_PS is the core_clk period in ps, 1000 for the
# requirements' grade (1.0 GHz) and 909 for the 1.1 GHz grade. Each sign-off
# configuration and the flow set it; without it the requirements' grade holds.
if {[info exists ::env(RDEC_CORE_PS)] && $::env(RDEC_CORE_PS) ne ""} {
    set core_ps $::env(RDEC_CORE_PS)
} else {
    set core_ps 1000
}
set cfg_ps [expr {2 * $core_ps}]

# cfg_clk is core_clk divided by two outside the block and rises with every
# second core_clk edge, so both clocks share one origin and every path between
# them is timed as synchronous
create_clock -name core_clk -period $core_ps -waveform [list 0 [expr {$core_ps / 2.0}]] [get_ports core_clk]
create_clock -name cfg_clk  -period $cfg_ps  -waveform [list 0 $core_ps] [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: clock gates follow their enables, reset synchronizers are
# in the path and scan flops take their functional data
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4  [get_ports s_llr_tready]
set_load 10 [get_ports {m_dec_tdata[*] m_dec_tvalid m_dec_tlast m_dec_tuser s_cfg_awready s_cfg_wready s_cfg_bresp[*] s_cfg_bvalid s_cfg_arready s_cfg_rdata[*] s_cfg_rresp[*] s_cfg_rvalid scan_out[*]}]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The macros have a typical view only, so they take a wider derate
set macros [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late  1.10 -cell_delay $macros

# ----------------------------------------------------------------------------
# core_clk ports
# ----------------------------------------------------------------------------

set core [at_mean_arrival core_clk]

# LLR stream, west
set llr_in  [get_ports {s_llr_tdata[*] s_llr_tvalid s_llr_tlast}]
set llr_out [get_ports s_llr_tready]
set_input_delay  {*}$core -max 400 $llr_in
set_input_delay  {*}$core -min 0   $llr_in
set_output_delay {*}$core -max 400 $llr_out
set_output_delay {*}$core -min 0   $llr_out

# Decoded stream, east
set dec_in  [get_ports m_dec_tready]
set dec_out [get_ports {m_dec_tdata[*] m_dec_tvalid m_dec_tlast m_dec_tuser}]
set_input_delay  {*}$core -max 500 $dec_in
set_input_delay  {*}$core -min 0   $dec_in
set_output_delay {*}$core -max 500 $dec_out
set_output_delay {*}$core -min 0   $dec_out

# Test ports of the core_clk chains, 40% of the period outside (400 ps at
# 1.0 GHz, 363.6 ps at 1.1 GHz)
set test_ps [expr {0.4 * $core_ps}]
set test_in  [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core -max $test_ps $test_in
set_input_delay  {*}$core -min 0   $test_in
set_output_delay {*}$core -max $test_ps $test_out
set_output_delay {*}$core -min 0   $test_out

# ----------------------------------------------------------------------------
# cfg_clk ports
# ----------------------------------------------------------------------------

set cfg [at_mean_arrival cfg_clk]

# AXI4-Lite slave, north
set axi_in  [get_ports {s_cfg_awaddr[*] s_cfg_awvalid s_cfg_wdata[*] s_cfg_wstrb[*] s_cfg_wvalid s_cfg_bready s_cfg_araddr[*] s_cfg_arvalid s_cfg_rready}]
set axi_out [get_ports {s_cfg_awready s_cfg_wready s_cfg_bresp[*] s_cfg_bvalid s_cfg_arready s_cfg_rdata[*] s_cfg_rresp[*] s_cfg_rvalid}]
set_input_delay  {*}$cfg -max 1100 $axi_in
set_input_delay  {*}$cfg -min 0    $axi_in
set_output_delay {*}$cfg -max 1100 $axi_out
set_output_delay {*}$cfg -min 0    $axi_out

# Scan chain 15 holds the cfg_clk flops, 40% of the cfg_clk period outside
set test_cfg_ps [expr {0.4 * $cfg_ps}]
set_input_delay  {*}$cfg -max $test_cfg_ps [get_ports {scan_in[15]}]
set_input_delay  {*}$cfg -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$cfg -max $test_cfg_ps [get_ports {scan_out[15]}]
set_output_delay {*}$cfg -min 0   [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both reset ports are asynchronous and reach only the first stage of their
# own two-flop synchronizer. The bound keeps that wire within one core period
# and the hold check is dropped because the synchronizer absorbs any arrival.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$cfg  0 [get_ports cfg_rst_n]
set_max_delay $core_ps -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
