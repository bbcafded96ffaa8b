# -----------------------------------------------------------------------------
# route_facts.tcl  Facts of the routed design for the route gate
# -----------------------------------------------------------------------------

# Writes CHECK_DIR/facts_MODE_CORNER.json: each item of the gate with its
# figure. The gate itself (scripts/route_check) judges them against
# tb/pending, and reads this session's log for constraints that match
# nothing.
#
# A session loads one corner (CHECK_CORNER, slow or fast), as sign-off does:
# the port budgets' reference register is chosen in the SDC against the mean
# clock arrival of every corner loaded, so with both loaded it sits between
# the two means and the inputs read several picoseconds more setup slack at
# SS than one corner alone gives. The slow session also makes the physical
# checks (func only) and the count of unconstrained end points.

set mode      $::env(CHECK_MODE)
set platform  $::env(PLATFORM_DIR)
set results   $::env(RESULTS_DIR)
set check_dir $::env(CHECK_DIR)
set project   [file normalize [file join [file dirname [info script]] ..]]
set design    [expr {[info exists ::env(CHECK_DESIGN)] ? $::env(CHECK_DESIGN) : "5_route"}]
set corner    $::env(CHECK_CORNER)
if {![dict exists {slow SS fast FF} $corner]} {
    error "route_facts: CHECK_CORNER is $corner, slow or fast expected"
}
set tag       [dict get {slow SS fast FF} $corner]

set facts {}
proc fact {key value} {
    upvar facts facts
    dict set facts $key $value
}

# =============================================================================
# Design at one corner
# =============================================================================

source $project/flow/libraries.tcl
define_corners $corner
read_corner_libraries $platform $corner
read_db $results/$design.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# =============================================================================
# Constraints of the mode
# =============================================================================

# The gate reads the warnings between these two lines
set clock_tree_built 1
puts "route_facts: constraints begin"
read_sdc $project/constraints/kagu_rau_$mode.sdc
puts "route_facts: constraints end"

# =============================================================================
# Physical checks, once
# =============================================================================

if {$mode eq "func" && $corner eq "slow"} {
    # Macros: placed and fixed, inside the die and on the manufacturing grid,
    # pins toward a channel (R0 or MY), clear of each other and of the monitor
    # keep-out
    set die [$block getDieArea]
    set grid [expr {max(1, [[[ord::get_db] getTech] getManufacturingGrid])}]
    set boxes {}
    set illegal 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set faults {}
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "status [$inst getPlacementStatus]"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "orientation [$inst getOrient]"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "outside the die"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "off the manufacturing grid"
        }
        foreach blockage [$block getBlockages] {
            set keep_out [$blockage getBBox]
            if {[$box xMin] < [$keep_out xMax] && [$keep_out xMin] < [$box xMax]
                && [$box yMin] < [$keep_out yMax] && [$keep_out yMin] < [$box yMax]} {
                lappend faults "over a placement blockage"
            }
        }
        foreach other $boxes {
            lassign $other name left bottom right top
            if {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]} {
                lappend faults "overlaps $name"
            }
        }
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[llength $faults]} {
            puts "route_facts: macro [$inst getName]: [join $faults {, }]"
            incr illegal
        }
    }
    fact macros:placement $illegal

    # Supplies: every supply pin on its net, and each net in one piece
    foreach supply {VDD VSS} {
        set open 0
        foreach inst [$block getInsts] {
            foreach iterm [$inst getITerms] {
                set type [[$iterm getMTerm] getSigType]
                if {$type ni {POWER GROUND}} {
                    continue
                }
                if {($type eq "POWER") != ($supply eq "VDD")} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getName] ne $supply} {
                    incr open
                }
            }
        }
        if {[catch {check_power_grid -net $supply -error_file $check_dir/grid_$supply.rpt} message]} {
            puts "route_facts: check_power_grid $supply: $message"
            incr open
        }
        fact grid:$supply $open
    }

    # Signal nets with two or more pins and no wire
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            incr unrouted
            if {$unrouted <= 20} {
                puts "route_facts: unrouted net [$net getName]"
            }
        }
    }
    fact routing:unrouted $unrouted
    fact routing:opens [check_wiring]

    # Rule check of all metal as it stands, the grid, the blockages and the
    # macros' own shapes included, which the router's count leaves out
    with_output_to_variable text {drt::check_drc -output_file $check_dir/drc.rpt}
    if {![regexp {check_drc: ([0-9]+) violations} $text -> violations]} {
        error "route_facts: the rule check gave no count"
    }
    fact routing:violations $violations
}

# =============================================================================
# Timing on extracted parasitics
# =============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Endpoints that no constraint reaches, counted in the slow session. check_setup
# also lists input ports that drive nothing (the reserved request bits), which
# end no path, and pins that only a set_max_delay bounds.
if {$corner eq "slow"} {
    set unconstrained_report $check_dir/unconstrained_$mode.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $unconstrained_report
    set channel [open $unconstrained_report]
    set unconstrained 0
    foreach line [split [read $channel] \n] {
        set name [string trim $line]
        if {![string match "  *" $line] || $name eq ""} {
            continue
        }
        set port [get_ports -quiet $name]
        if {[llength $port] && [get_property $port direction] eq "input"} {
            continue
        }

        # A reset synchronizer's first stage is bounded by set_max_delay alone
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set paths [find_timing_paths -to $pin -path_delay max]
            if {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e6} {
                continue
            }
        }
        incr unconstrained
        if {$unconstrained <= 20} {
            puts "route_facts: unconstrained $name"
        }
    }
    close $channel
    fact constrained:$mode $unconstrained
}

set scene_object [sta::find_scene $corner]
fact slack:setup/$mode/$tag [format %.2f [expr {1e12 * [sta::worst_slack_scene $scene_object max]}]]
fact slack:hold/$mode/$tag [format %.2f [expr {1e12 * [sta::worst_slack_scene $scene_object min]}]]
report_checks -path_delay max -group_path_count 10 -format end > $check_dir/paths_${mode}_$tag.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $check_dir/paths_${mode}_$tag.rpt

# =============================================================================
# Facts
# =============================================================================

set channel [open $check_dir/facts_${mode}_$tag.json w]
puts $channel "\{"
set entries {}
dict for {key value} $facts {
    lappend entries "  \"$key\": $value"
}
puts $channel [join $entries ",\n"]
puts $channel "\}"
close $channel
puts "route_facts: [dict size $facts] facts for $mode at $tag"
