# -----------------------------------------------------------------------------
# recover.tcl  Vt swap and downsizing by setup slack, routed
# -----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS_DIR)
set reports  $::env(REPORTS_DIR)
set project  [file normalize [file join [file dirname [info script]] ..]]

# =============================================================================
# Routed design at the slow corner
# =============================================================================

# Setup alone is judged here, at SS. Hold and the routed result are checked
# at FF and SS in sessions of their own.
source $project/flow/libraries.tcl
define_corners slow
read_corner_libraries $platform slow
read_db $results/5_route.odb
source $platform/setRC.tcl

# The constraints are read afresh, not from 5_route.sdc: the port budgets
# follow the clock tree, and that file holds them from the global route's
# clock estimate, some 30 ps later than the routed tree
set clock_tree_built 1
read_sdc $project/flow/kagu_rau_flow.sdc

define_process_corner -ext_model_index 0 SS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_4_recover_slow.spef
read_spef $results/5_4_recover_slow.spef

proc worst_setup {} {
    return [expr {1e12 * [sta::worst_slack_cmd max]}]
}

set start_wns [worst_setup]

# Sign-off's extraction reads a few ps apart from this one, and sign-off wants
# 25 ps of setup, so every swapped cell keeps 30 ps here
set margin 30
puts [format "recover: start, setup wns %.2f ps" $start_wns]

# =============================================================================
# Candidates
# =============================================================================

# Every LVT cell with an RVT twin, except the clock network, dont_touch cells
# (the scan-enable tree) and spare cells
proc instance_slack {name} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The clock network: every cell on a net of a clock tree. Registers stay as
# they are, since another clock pin capacitance would move the leaf arrivals
# that the tree was balanced for.
set clock_cells {}
set pending {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [[ord::get_db_block] findBTerm [get_full_name $source]]
        if {$port ne "NULL"} {
            lappend pending [$port getNet]
        } else {
            lappend pending [[sta::sta_to_db_pin $source] getNet]
        }
    }
}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        lappend pending $net
    }
}
set visited {}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $visited $net]} {
        continue
    }
    dict set visited $net 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        dict set clock_cells [$inst getName] 1
        if {[$iterm isOutputSignal]} {
            continue
        }
        set output "NULL"
        foreach name {Y GCLK} {
            if {[$inst findITerm $name] ne "NULL"} {
                set output [$inst findITerm $name]
            }
        }
        set inputs 0
        foreach term [$inst getITerms] {
            incr inputs [$term isInputSignal]
        }
        if {$output ne "NULL" && ($inputs == 1 || [string match ICG* [[$inst getMaster] getName]])} {
            lappend pending [$output getNet]
        }
    }
}

set db [ord::get_db]
set candidates {}
set skipped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set lvt_name [$master getName]
    if {![string match *_ASAP7_75t_L $lvt_name] || [$master getType] ne "CORE"} {
        continue
    }
    set rvt_name [string replace $lvt_name end end R]
    if {[$db findMaster $rvt_name] eq "NULL" || [get_lib_cells -quiet */$rvt_name] eq ""} {
        continue
    }
    if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]
        || [dict exists $clock_cells [$inst getName]]} {
        incr skipped
        continue
    }
    set slack [instance_slack [$inst getName]]
    if {$slack >= $margin} {
        lappend candidates [list [$inst getName] $slack $lvt_name $rvt_name]
    }
}
set candidates [lsort -real -decreasing -index 1 $candidates]
puts "recover: [dict size $clock_cells] cells on the clock network, registers included"
puts "recover: [llength $candidates] candidates, $skipped LVT cells kept on the clock network or dont_touch"

# =============================================================================
# Changes by slack
# =============================================================================

# Slew, capacitance and fanout violators, counted by the same check that the
# electrical sign-off makes
proc electrical_violations {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    return [regexp -all {VIOLATED} $text]
}

# Cells change in groups, highest slack first. After each group the timer
# updates incrementally, and a cell whose own slack fell below the margin gets
# its old cell back; a group that adds an electrical violation goes back
# whole. Undoing only speeds paths up, so the cells kept stay above the margin.
proc change_group {group margin} {
    set kept {}
    set undone {}
    foreach candidate $group {
        lassign $candidate name slack old_cell new_cell
        replace_cell [get_cells $name] [lindex [get_lib_cells */$new_cell] 0]
    }
    foreach candidate $group {
        lassign $candidate name slack old_cell new_cell
        if {[instance_slack $name] < $margin} {
            replace_cell [get_cells $name] [lindex [get_lib_cells */$old_cell] 0]
            lappend undone $candidate
        } else {
            lappend kept $candidate
        }
    }
    if {[electrical_violations] > $::start_violations} {
        foreach candidate $kept {
            lassign $candidate name slack old_cell new_cell
            replace_cell [get_cells $name] [lindex [get_lib_cells */$old_cell] 0]
        }
        lappend undone {*}$kept
        set kept {}
    }
    return [list $kept $undone]
}

proc change_by_slack {candidates margin label} {
    set changed {}
    set pending $candidates
    foreach group_size {1000 100 10} {
        set retry {}
        for {set first 0} {$first < [llength $pending]} {incr first $group_size} {
            set group [lrange $pending $first [expr {$first + $group_size - 1}]]
            lassign [change_group $group $margin] kept undone
            lappend changed {*}$kept
            lappend retry {*}$undone
        }
        puts [format "recover: %s in groups of %d, %d changed, %d kept as they were, setup wns %.2f ps" \
            $label $group_size [llength $changed] [llength $retry] [worst_setup]]
        set pending $retry
    }
    return $changed
}

set start_violations [electrical_violations]
puts "recover: $start_violations electrical violations at the start"

set swapped [change_by_slack $candidates $margin "LVT to RVT"]

# =============================================================================
# Downsizing by slack
# =============================================================================

# The next smaller drive of the same function and flavour, narrower than the
# cell, outside the flow's list of weak cells (xp and x1p drives)
proc smaller_cell {name} {
    if {![regexp {^(.+?)x([0-9]+)f?_ASAP7_75t_([LR])$} $name -> base drive flavour]} {
        return ""
    }
    set width [[[ord::get_db] findMaster $name] getWidth]
    set best ""
    set best_drive 0
    foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$flavour] {
        set other [get_name $cell]
        if {![regexp {^(.+?)x([0-9]+)f?_ASAP7_75t_[LR]$} $other -> other_base other_drive]
            || $other_base ne $base || $other_drive >= $drive || $other_drive < $best_drive} {
            continue
        }
        set master [[ord::get_db] findMaster $other]
        if {$master eq "NULL" || [$master getWidth] >= $width} {
            continue
        }
        if {$other_drive == $best_drive && [$master getWidth] >= [[[ord::get_db] findMaster $best] getWidth]} {
            continue
        }
        set best $other
        set best_drive $other_drive
    }
    return $best
}

# The routing layers and capacity of the flow's global route. The
# incremental global route must see every resize from here on.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
global_route -start_incremental

# The nets of a smaller cell are routed again and can come out longer. At a
# margin of 30 ps the routed result fell to 18 ps, so a resized cell keeps 50.
set size_margin 50
#
# Buffers and inverters keep their size, hold buffers (hold*) among them.
# Into a light load a smaller buffer is faster: resized hold buffers took 4 ps
# of hold from an SRAM input at sign-off, and a resized input buffer 6 ps from
# the first flop of a scan chain at FF.
# A smaller drive about doubles the slew at its output, and the new route of
# its nets adds to that, so only outputs under a third of the slew limit
# (320 ps at SS) shrink. Without this, three pins came out over the limit.
set size_slew 100

proc output_slew {name} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Cells on a net that also feeds a scan input keep their size. A bare scan hop
# inside one clock leaf holds by some 10 ps at FF, and a smaller load on the
# launching flop's output took 9 ps of that in one run.
set scan_hop_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$scan_input getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            dict set scan_hop_cells [[$iterm getInst] getName] 1
        }
    }
}

# Cells that drive a hold buffer keep their size. Their nets are routed again
# after a resize and can come out shorter, and one such net lost 7 ps of hold
# at FF with its wire (fill_entry_data[259], 15.5 to 8.7 ps).
set hold_driver_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                dict set hold_driver_cells [[$driver getInst] getName] 1
            }
        }
    }
}

# A smaller buffer into a light load is faster, so a cell on a short path can
# take hold from it: an input buffer ahead of a chain's first flop lost 6 ps
# at FF. Only cells with 40 ps of hold at SS, some 20 ps at FF, shrink.
set size_hold 40

proc instance_hold_slack {name} {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set size_candidates {}
set smaller {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [string match spare_* $name] || [string match hold* $name]
        || [regexp {^(BUF|INV|HB)} $cell]
        || [dict exists $clock_cells $name] || [dict exists $scan_hop_cells $name]
        || [dict exists $hold_driver_cells $name]
        || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    if {![dict exists $smaller $cell]} {
        dict set smaller $cell [smaller_cell $cell]
    }
    set target [dict get $smaller $cell]
    if {$target eq ""} {
        continue
    }
    set slack [instance_slack $name]
    if {$slack < $size_margin || [output_slew $name] > $size_slew || [instance_hold_slack $name] < $size_hold} {
        continue
    }
    lappend size_candidates [list $name $slack $cell $target]
}
set size_candidates [lsort -real -decreasing -index 1 $size_candidates]
puts "recover: [llength $size_candidates] candidates for a smaller cell"

set resized [change_by_slack $size_candidates $size_margin "downsizing"]

# =============================================================================
# Final setup guard
# =============================================================================

# A change also moves the load on the cell's driver, which can slow a path
# that does not pass through the cell. Changed cells on the worst path get
# their old cells back until setup is no worse than the margin or than where
# it started.
set original {}
foreach candidate [concat $swapped $resized] {
    lassign $candidate name slack old_cell new_cell
    if {![dict exists $original $name]} {
        dict set original $name $old_cell
    }
}
set floor [expr {min($margin, $start_wns)}]
set restored 0
while {[worst_setup] < $floor} {
    set path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
    set changed 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
            continue
        }
        set name [get_full_name $cell]
        if {[dict exists $original $name] && [get_name [get_lib_cells -of_objects $cell]] ne [dict get $original $name]} {
            replace_cell $cell [lindex [get_lib_cells */[dict get $original $name]] 0]
            incr changed
        }
    }
    # No changed cell on the path: a changed cell that loads one of its nets
    # slowed it, so those side loads get their old cells back
    if {!$changed} {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[catch {get_nets -of_objects $pin} net] || $net eq ""} {
                continue
            }
            foreach load [get_pins -of_objects $net -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                set name [get_full_name $cell]
                if {[dict exists $original $name] && [get_name [get_lib_cells -of_objects $cell]] ne [dict get $original $name]} {
                    replace_cell $cell [lindex [get_lib_cells */[dict get $original $name]] 0]
                    incr changed
                }
            }
        }
    }
    # A port path counts from the reference register's clock arrival, which
    # the changes can move by a fraction of a picosecond without touching
    # the path. Up to 1 ps of such a loss stands and is reported.
    if {!$changed} {
        report_checks -path_delay max -format full_clock_expanded -fields {input_pins slew cap} -digits 2
        if {[worst_setup] >= $floor - 1.0} {
            puts [format "recover: setup %.2f ps, %.2f ps below the floor on a path with no changed cell on it or on its nets; kept" \
                [worst_setup] [expr {$floor - [worst_setup]}]]
            break
        }
        error "recover: setup [worst_setup] ps below $floor ps on a path with no changed cell on it or on its nets"
    }
    incr restored $changed
}
puts [format "recover: %d cells restored by the guard, setup wns %.2f ps" $restored [worst_setup]]

# A loss kept above sets the floor for the new wires too
set floor [expr {min($floor, [worst_setup])}]

# =============================================================================
# Legalization and routing of the resized cells
# =============================================================================

# A smaller cell keeps its origin and fits where it stood. Every other cell
# is locked while the placer checks it, and its nets lose their wires so that
# the router reaches the new pins.
set block [ord::get_db_block]
set moved {}
set touched {}
foreach candidate $resized {
    lassign $candidate name slack old_cell new_cell
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $new_cell} {
        continue
    }
    dict set moved $name 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched $net 1
        }
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $moved [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/5_4_recover_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    error "recover: $violations router violations after the incremental route"
}

# The gaps beside the smaller cells
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx1_ASAP7_75t_*
                  FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
puts "recover: [dict size $moved] cells resized, [dict size $touched] nets routed again"

# =============================================================================
# Setup on the new wires
# =============================================================================

# Nets routed again around the fixed wires take detours, which cost 10 ps of
# setup on route-15. Changed cells below the margin go back to LVT, a swap
# that needs no new routing, until setup is as good as before the route.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_4_recover_slow.spef
read_spef $results/5_4_recover_slow.spef
puts [format "recover: setup wns %.2f ps on the new wires" [worst_setup]]

set restorable {}
dict for {name old_cell} $original {
    if {[string match *_L $old_cell]} {
        lappend restorable $name
    }
}
set restored 0
while {[worst_setup] < $floor} {
    set changed 0
    foreach name $restorable {
        set cell [get_cells $name]
        set now [get_name [get_lib_cells -of_objects $cell]]
        if {[string match *_R $now] && [instance_slack $name] < $floor} {
            replace_cell $cell [lindex [get_lib_cells */[string replace $now end end L]] 0]
            incr changed
        }
    }
    if {!$changed} {
        error "recover: setup [worst_setup] ps below $floor ps on the new wires, with no swapped cell below it"
    }
    incr restored $changed
}
puts [format "recover: %d cells back to LVT on the new wires, setup wns %.2f ps" $restored [worst_setup]]

# =============================================================================
# Results
# =============================================================================

set channel [open $reports/5_4_recover_changes.txt w]
foreach name [lsort [dict keys $original]] {
    set now [[[$block findInst $name] getMaster] getName]
    if {$now ne [dict get $original $name]} {
        puts $channel [format "%-40s %-28s %-28s" $name [dict get $original $name] $now]
    }
}
close $channel

report_checks -path_delay max -group_path_count 20 -format end > $reports/5_4_recover.rpt
report_checks -path_delay max -group_path_count 3 >> $reports/5_4_recover.rpt

file delete $results/5_4_recover_slow.spef
write_db $results/5_4_recover.odb
file copy -force $results/5_route.sdc $results/5_4_recover.sdc
