# -----------------------------------------------------------------------------
# route_detail.tcl  Repair of the routed design and route checks
# -----------------------------------------------------------------------------

# =============================================================================
# Detoured input port nets
# =============================================================================

# Input port nets that the router detoured by more than twice their box and
# 20 um are routed again, ahead of the routed repair, so that it sees their
# true hold delay. The top sees such a wire as one lumped load on the port:
# fill_data[125] had 104 um of wire for a 23 um hop, and its timing model
# differed from flat timing by 5.2 ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set detoured {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [$net getWire] eq "NULL"} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set xs [list [$box xCenter]]
    set ys [list [$box yCenter]]
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    set length [expr {double([[$net getWire] getLength]) / $dbu}]
    if {$length > 2.0 * $span + 20.0} {
        lappend detoured $net
    }
}
puts "Detoured input port nets routed again: [llength $detoured] [lmap net $detoured {$net getName}]"
if {[llength $detoured]} {
    global_route -start_incremental
    foreach net $detoured {
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_detour_drc.rpt -bottom_routing_layer M2 \
        -top_routing_layer M7 -verbose 1
}

# =============================================================================
# Routed repair and checks
# =============================================================================

# Settings and routed repair of the layout tool in use, where the make include
# names them
if {[info exists ::env(TOOL_SETTINGS_TCL)]} {
    source $::env(TOOL_SETTINGS_TCL)
}
if {[info exists ::env(TOOL_ROUTED_REPAIR_TCL)]} {
    source $::env(TOOL_ROUTED_REPAIR_TCL)
}

# Input ports whose buffer the repair rewrote get one again
source $::env(KAGU_FLOW_DIR)/port_buffers.tcl
mend_port_buffers port_buffer_routed

source $::env(KAGU_FLOW_DIR)/timing_summary.tcl
puts [timing_summary]

# ASAP7's technology LEF has no antenna rules, so check_antennas has nothing to
# judge and repair adds no diode; the count is reported all the same
check_antennas -report_file $::env(REPORTS_DIR)/5_route_antennas.rpt
puts "Antenna violations: [ant::antenna_violation_count]"

set violations [detailed_route_num_drvs]
puts "Router violations left: $violations"
