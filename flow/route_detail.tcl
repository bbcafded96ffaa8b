# -----------------------------------------------------------------------------
# route_detail.tcl  Repair of the routed design and route checks
# -----------------------------------------------------------------------------

# Settings and routed repair of the layout tool in use, where the make include
# names them
if {[info exists ::env(TOOL_SETTINGS_TCL)]} {
    source $::env(TOOL_SETTINGS_TCL)
}
if {[info exists ::env(TOOL_ROUTED_REPAIR_TCL)]} {
    source $::env(TOOL_ROUTED_REPAIR_TCL)
}

source $::env(KAGU_FLOW_DIR)/timing_summary.tcl
puts [timing_summary]

# ASAP7's technology LEF has no antenna rules, so check_antennas has nothing to
# judge and repair adds no diode; the count is reported all the same
check_antennas -report_file $::env(REPORTS_DIR)/5_route_antennas.rpt
puts "Antenna violations: [ant::antenna_violation_count]"

set violations [detailed_route_num_drvs]
puts "Router violations left: $violations"
