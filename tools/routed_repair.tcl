# -----------------------------------------------------------------------------
# routed_repair.tcl  laypnr repair on extracted parasitics after routing
# -----------------------------------------------------------------------------

# Clock pins first: routed leaves come out slower than their estimate, and
# sign-off holds clock-pin slew to 60 ps at typical (about 67 ps at SS)
repair_clock_tree \
    -max_slew 55 \
    -max_skew 40 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]

# Port budgets follow the routed tree: the stage's constraints (5_1_grt.sdc)
# hold them from the global route's clock estimate, which left a request
# input path 5 ps short at 1.2 GHz that the repair below saw as met
extract_parasitics -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
source $::env(KAGU_FLOW_SDC)

# The last incremental global route detours some nets after the repair there,
# and extraction differs from the global-route estimate; this repair times the
# routed wires, mends setup and hold (13 ps, as before routing), and routes
# the changes again. Setup aims at 35 ps, so that the recovery stage starts
# above its 30 ps margin.
repair_routed_timing \
    -setup_margin 35 \
    -hold_margin 13 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]

# Markers that the repairs' routing left
finish_route
