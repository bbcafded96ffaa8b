# -----------------------------------------------------------------------------
# final_timing.tcl  Final timing with the parasitics read for each corner
# -----------------------------------------------------------------------------

source $::env(KAGU_FLOW_DIR)/timing_summary.tcl

# The report above read the SPEF once for all corners. Read at each corner
# alone, fast-corner hold agrees with sign-off's.
foreach scene {slow fast} {
    read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

set summary [timing_summary]
puts $summary

set report $::env(REPORTS_DIR)/6_final_timing.rpt
set channel [open $report w]
puts $channel $summary
close $channel
report_clock_skew -scenes slow >> $report
report_clock_skew -scenes fast >> $report
report_clock_latency -clocks {clk csr_clk} -scenes slow >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $report
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report
