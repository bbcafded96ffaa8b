# -----------------------------------------------------------------------------
# place_repair.tcl  Setup repair of the placed design
# -----------------------------------------------------------------------------

# Placement repairs only slew and load, so setup is repaired here, ahead of
# the clock tree, and the placement is legalized again
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

report_tns
report_wns
report_checks -path_delay max -group_path_count 30 -format end > $::env(REPORTS_DIR)/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} > $::env(REPORTS_DIR)/3_place_paths.rpt

write_def $::env(RESULTS_DIR)/3_place.def
