# -----------------------------------------------------------------------------
# kagu_rau_shift.sdc  Scan shift mode constraints
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================

# Both clock ports carry the 100 MHz scan clock, in phase
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 50 [get_clocks csr_clk]
set_clock_uncertainty -hold  8  [get_clocks {clk csr_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Mode
# =============================================================================

# Every scan flop takes its scan input, and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Variation
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# =============================================================================
# Port drive and load
# =============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set csr_edge  [at_mean_arrival csr_clk]

# =============================================================================
# clk: scan chains 0 to 14
# =============================================================================

# The tester drives and strobes the chains with a fifth of the shift period
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_edge -max 2000 $core_scan_inputs
set_input_delay  {*}$core_edge -min 0    $core_scan_inputs
set_output_delay {*}$core_edge -max 2000 $core_scan_outputs
set_output_delay {*}$core_edge -min 0    $core_scan_outputs

# =============================================================================
# clk: functional ports, held at their functional budgets
# =============================================================================

set core_inputs  [get_ports {req_valid req_data[*] rsp_ready evt_ready fill_valid fill_id[*] fill_data[*] wb_credit miss_credit}]
set core_outputs [get_ports {req_ready rsp_valid rsp_data[*] evt_valid evt_data[*] fill_credit wb_valid wb_addr[*] wb_data[*] miss_valid miss_addr[*] miss_id[*]}]

set_input_delay  {*}$core_edge -max 445 $core_inputs
set_input_delay  {*}$core_edge -min 0   $core_inputs
set_output_delay {*}$core_edge -max 445 $core_outputs
set_output_delay {*}$core_edge -min 0   $core_outputs

# =============================================================================
# csr_clk: scan chain 15 and the AXI4-Lite slave
# =============================================================================

set_input_delay  {*}$csr_edge -max 2000 [get_ports {scan_in[15]}]
set_input_delay  {*}$csr_edge -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$csr_edge -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$csr_edge -min 0    [get_ports {scan_out[15]}]

set axil_inputs  [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]

set_input_delay  {*}$csr_edge -max 710 $axil_inputs
set_input_delay  {*}$csr_edge -min 0   $axil_inputs
set_output_delay {*}$csr_edge -max 710 $axil_outputs
set_output_delay {*}$csr_edge -min 0   $axil_outputs

# =============================================================================
# Resets
# =============================================================================

# rst_n is asynchronous and feeds only the first stage of its clk synchronizer.
# The wire is bounded as in functional mode.
set_max_delay -ignore_clock_latency 833.333 -from [get_ports rst_n]

# A synchronizer input has no hold requirement
set_false_path -hold -from [get_ports rst_n]

# csr_rst_n is asynchronous and feeds only the first stage of its csr_clk
# synchronizer. The wire is bounded as in functional mode.
set_max_delay -ignore_clock_latency 833.333 -from [get_ports csr_rst_n]

# A synchronizer input has no hold requirement
set_false_path -hold -from [get_ports csr_rst_n]
