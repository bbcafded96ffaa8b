# -----------------------------------------------------------------------------
# config_route.mk  Layout settings from the clock tree to the GDS
# -----------------------------------------------------------------------------

export KAGU_FLOW_DIR = $(FLOW_DIR)

# =============================================================================
# Clock tree
# =============================================================================

# One buffer class, so the two trees and the SRAM leaves stay alike. Skew is
# bounded below the port registers' window of 5% of the period around the mean.
# Leaves span 40 um at most and aim at 30 ps at the registers: routed leaves
# come out slower than estimated, one of 40 registers over the west port strip
# at 91 ps at typical, against a limit of 60.
export CTS_ARGS = -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
                  -max_skew 40 -max_slew 30 -sink_clustering_max_diameter 40 -apply_ndr none

export PRE_CTS_TCL  = $(FLOW_DIR)/clock_prepare.tcl

# Gated SRAMs are clocked at most this many ps before the registers behind
# their gate, at SS (flow/clock_finish.tcl)
export KAGU_SRAM_LEAD = 10

# Register leaves that arrive this many ps before the mean get a buffer
export KAGU_LEAF_TRIM = 12
# Registers whose clock is delayed for their input paths, and the number of
# delay buffers (flow/clock_finish.tcl). The request ready register drives
# a port, so sign-off's port skew bounds its lead over the mean arrival (5%
# of the period, 41.7 ps at 1.2 GHz): two buffers put it 45.1 ps after the
# mean (signoff-release-6), one leaves it near the mean and the request
# inputs +30.8 ps at 1.2 GHz (run base-d8)
export KAGU_LATE_CLOCKS = u_ingress.req_ready$$_DFF_P_ 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_finish.tcl

# Port budgets follow the tree, so timing is repaired in POST_CTS_TCL once the
# constraints are read again; SDC_FILE is unset by then
export SKIP_CTS_REPAIR_TIMING = 1
export KAGU_FLOW_SDC          = $(FLOW_DIR)/kagu_rau_flow.sdc

# Hold and setup are repaired at both corners with a margin for extraction.
# Setup keeps 40 ps after the tree, because global routing took 11 ps of it
# and the recovery stage after routing swaps cells down to a 30 ps margin.
# Hold keeps 13 ps: the flow's repair at 10 ps left 8.9 ps at sign-off in
# release 1.1, whose SPEF-read timing of the port paths is 1 to 2 ps worse.
export HOLD_SLACK_MARGIN  = 13
export SETUP_SLACK_MARGIN = 40

# =============================================================================
# Routing
# =============================================================================

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_global.tcl
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_detail.tcl
export POST_FILLCELL_TCL     = $(FLOW_DIR)/route_fill.tcl

# =============================================================================
# Finishing
# =============================================================================

# The platform's fillers and decaps of the two flavours in use. Metal fill
# (USE_FILL) needs rules that the ASAP7 platform lacks, and its deck has no
# density rule.
export USE_FILL = 0

export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl

# The SRAMs are black boxes in the GDS
export GDS_ALLOW_EMPTY = fake.*
