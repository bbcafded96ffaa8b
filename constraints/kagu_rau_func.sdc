# -----------------------------------------------------------------------------
# kagu_rau_func.sdc  Functional mode constraints of both speed grades
# -----------------------------------------------------------------------------

# =============================================================================
# Speed grade
# =============================================================================

# KR_GRADE names the grade, as a Tcl or an environment variable: 1125 for
# 1.125 GHz (kagu_rau), 1200 for 1.2 GHz (kagu_rau_1200). Each grade has its
# periods, port budgets, scan port delays (a fifth of the period) and reset
# bounds (one clk period); everything else is common.
if {[info exists ::KR_GRADE]} {
    set kr_grade $::KR_GRADE
} elseif {[info exists ::env(KR_GRADE)]} {
    set kr_grade $::env(KR_GRADE)
} else {
    error "kagu_rau_func.sdc: KR_GRADE is not set (1125 or 1200)"
}

#                   clk      csr_clk   req in  rsp/evt  fill in  wb/miss  axil   scan   scan csr
switch -exact -- $kr_grade {
    1125 { lassign {888.889 1777.778 400     355      445      445      710    178    356} \
               clk_period csr_period west_in west_out east_in east_out axil_budget scan_core scan_csr }
    1200 { lassign {833.333 1666.667 375     332.8    417.2    417.2    665.6  166.7  333.3} \
               clk_period csr_period west_in west_out east_in east_out axil_budget scan_core scan_csr }
    default { error "kagu_rau_func.sdc: unknown KR_GRADE '$kr_grade' (1125 or 1200)" }
}

# =============================================================================
# Clocks
# =============================================================================

create_clock -name clk -period $clk_period [get_ports clk]

# csr_clk is clk divided by two outside the block with aligned rising edges.
# Paths between the two domains are timed, so there are no clock groups.
create_clock -name csr_clk -period $csr_period -waveform [list 0 $clk_period] [get_ports csr_clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 50 [get_clocks csr_clk]
set_clock_uncertainty -hold  8  [get_clocks {clk csr_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# =============================================================================
# Mode
# =============================================================================

# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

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
# clk: west edge, request, response and event
# =============================================================================

set west_inputs  [get_ports {req_valid req_data[*] rsp_ready evt_ready}]
set west_outputs [get_ports {req_ready rsp_valid rsp_data[*] evt_valid evt_data[*]}]

set_input_delay  {*}$core_edge -max $west_in $west_inputs
set_input_delay  {*}$core_edge -min 0   $west_inputs
set_output_delay {*}$core_edge -max $west_out $west_outputs
set_output_delay {*}$core_edge -min 0   $west_outputs

# =============================================================================
# clk: east edge, fill, writeback and miss
# =============================================================================

set east_inputs  [get_ports {fill_valid fill_id[*] fill_data[*] wb_credit miss_credit}]
set east_outputs [get_ports {fill_credit wb_valid wb_addr[*] wb_data[*] miss_valid miss_addr[*] miss_id[*]}]

set_input_delay  {*}$core_edge -max $east_in $east_inputs
set_input_delay  {*}$core_edge -min 0   $east_inputs
set_output_delay {*}$core_edge -max $east_out $east_outputs
set_output_delay {*}$core_edge -min 0   $east_outputs

# =============================================================================
# clk: scan chains 0 to 14
# =============================================================================

set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_edge -max $scan_core $core_scan_inputs
set_input_delay  {*}$core_edge -min 0   $core_scan_inputs
set_output_delay {*}$core_edge -max $scan_core $core_scan_outputs
set_output_delay {*}$core_edge -min 0   $core_scan_outputs

# =============================================================================
# csr_clk: north edge, AXI4-Lite slave and scan chain 15
# =============================================================================

set axil_inputs  [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]

set_input_delay  {*}$csr_edge -max $axil_budget $axil_inputs
set_input_delay  {*}$csr_edge -min 0   $axil_inputs
set_output_delay {*}$csr_edge -max $axil_budget $axil_outputs
set_output_delay {*}$csr_edge -min 0   $axil_outputs

set_input_delay  {*}$csr_edge -max $scan_csr [get_ports {scan_in[15]}]
set_input_delay  {*}$csr_edge -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$csr_edge -max $scan_csr [get_ports {scan_out[15]}]
set_output_delay {*}$csr_edge -min 0   [get_ports {scan_out[15]}]

# =============================================================================
# Resets
# =============================================================================

# rst_n is asynchronous and feeds only the first stage of its clk synchronizer.
# The wire is bounded to one clk period.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]

# A synchronizer input has no hold requirement
set_false_path -hold -from [get_ports rst_n]

# csr_rst_n is asynchronous and feeds only the first stage of its csr_clk
# synchronizer. The wire is bounded to one clk period.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports csr_rst_n]

# A synchronizer input has no hold requirement
set_false_path -hold -from [get_ports csr_rst_n]
