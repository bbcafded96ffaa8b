# -----------------------------------------------------------------------------
# route_global.tcl  Global route reports and database as DEF
# -----------------------------------------------------------------------------

source $::env(KAGU_FLOW_DIR)/timing_summary.tcl

set summary [timing_summary]
puts $summary

set report $::env(REPORTS_DIR)/5_global_route_timing.rpt
set channel [open $report w]
puts $channel $summary
close $channel
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $report

write_def $::env(RESULTS_DIR)/5_1_grt.def
