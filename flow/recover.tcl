# -----------------------------------------------------------------------------
# recover.tcl  LVT to RVT swap by setup slack, routed
# -----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS_DIR)
set reports  $::env(REPORTS_DIR)
set project  [file normalize [file join [file dirname [info script]] ..]]

# =============================================================================
# Routed design at the slow corner
# =============================================================================

# Setup alone is judged here, at SS. A swap to RVT only slows data paths, and
# hold is checked at FF in a session of its own.
source $project/flow/libraries.tcl
define_corners slow
read_corner_libraries $platform slow
read_db $results/5_route.odb
source $platform/setRC.tcl
read_sdc $results/5_route.sdc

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
# Swap by slack
# =============================================================================

# Cells go in groups, highest slack first. After each group the timer updates
# incrementally, and a cell whose own slack fell below the margin goes back to
# LVT. Undoing only speeds paths up, so the cells kept stay above the margin.
proc swap_group {group margin} {
    set kept {}
    set undone {}
    foreach candidate $group {
        lassign $candidate name slack lvt_name rvt_name
        replace_cell [get_cells $name] [lindex [get_lib_cells */$rvt_name] 0]
    }
    foreach candidate $group {
        lassign $candidate name slack lvt_name rvt_name
        if {[instance_slack $name] < $margin} {
            replace_cell [get_cells $name] [lindex [get_lib_cells */$lvt_name] 0]
            lappend undone $candidate
        } else {
            lappend kept $candidate
        }
    }
    return [list $kept $undone]
}

set swapped {}
set pending $candidates
foreach group_size {1000 100 10} {
    set retry {}
    for {set first 0} {$first < [llength $pending]} {incr first $group_size} {
        set group [lrange $pending $first [expr {$first + $group_size - 1}]]
        lassign [swap_group $group $margin] kept undone
        lappend swapped {*}$kept
        lappend retry {*}$undone
    }
    puts [format "recover: groups of %d, %d swapped, %d back to LVT, setup wns %.2f ps" \
        $group_size [llength $swapped] [llength $retry] [worst_setup]]
    set pending $retry
}

# =============================================================================
# Final setup guard
# =============================================================================

# A swap also changes the load on the cell's driver, which can slow a path that
# does not pass through the cell. Cells on the worst path go back until setup
# is no worse than the margin or than where it started.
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
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_R $master] && [lsearch -exact -index 0 $swapped [$inst getName]] >= 0} {
            replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[string replace $master end end L]] 0]
            incr changed
        }
    }
    if {!$changed} {
        error "recover: setup [worst_setup] ps below $floor ps on a path with no swapped cell"
    }
    incr restored $changed
}
puts [format "recover: %d cells restored by the guard, setup wns %.2f ps" $restored [worst_setup]]

# =============================================================================
# Results
# =============================================================================

set channel [open $reports/5_4_recover_swaps.txt w]
foreach candidate [lsort -index 0 $swapped] {
    lassign $candidate name slack lvt_name rvt_name
    if {[[[ord::get_db_block] findInst $name] getMaster] ne [$db findMaster $rvt_name]} {
        continue
    }
    puts $channel [format "%-40s %-28s %9.2f" $name $rvt_name $slack]
}
close $channel

report_checks -path_delay max -group_path_count 20 -format end > $reports/5_4_recover.rpt
report_checks -path_delay max -group_path_count 3 >> $reports/5_4_recover.rpt

file delete $results/5_4_recover_slow.spef
write_db $results/5_4_recover.odb
file copy -force $results/5_route.sdc $results/5_4_recover.sdc
