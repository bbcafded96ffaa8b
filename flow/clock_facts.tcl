# -----------------------------------------------------------------------------
# clock_facts.tcl  Area and clock tree facts of one corner
# -----------------------------------------------------------------------------

# Run once for each corner, so that only that corner's libraries and
# parasitics are loaded.

set corner   $::env(FACTS_CORNER)
set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS_DIR)
set output   $::env(FACTS_FILE)
set project  [file normalize [file join [file dirname [info script]] ..]]
set design   [expr {[info exists ::env(FACTS_DESIGN)] ? $::env(FACTS_DESIGN) : "6_final"}]
set clocks   {clk csr_clk}

# =============================================================================
# Design, constraints and parasitics of this corner
# =============================================================================

source $project/flow/libraries.tcl
define_corners $corner
read_corner_libraries $platform $corner
read_db $results/$design.odb
source $platform/setRC.tcl

set clock_tree_built 1
read_sdc $project/constraints/kagu_rau_func.sdc
read_spef -corner $corner $results/$design.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines {}
lappend lines {[inputs]}
lappend lines [format "%-11s %s" corner $corner]
lappend lines [format "%-11s %s" database $results/$design.odb]
lappend lines [format "%-11s %s" parasitics $results/$design.spef]
lappend lines ""

# =============================================================================
# Areas
# =============================================================================

proc box_area {left bottom right top} {
    if {$right <= $left || $top <= $bottom} {
        return 0.0
    }
    return [expr {double($right - $left) * double($top - $bottom)}]
}

proc overlap {first second} {
    lassign $first left bottom right top
    lassign $second other_left other_bottom other_right other_top
    return [box_area [expr {max($left, $other_left)}] [expr {max($bottom, $other_bottom)}] \
        [expr {min($right, $other_right)}] [expr {min($top, $other_top)}]]
}

proc corners_of {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set core [corners_of [$block getCoreArea]]
set square [expr {double($dbu) * $dbu}]

set row_area 0.0
foreach row [$block getRows] {
    set row_area [expr {$row_area + [box_area {*}[corners_of [$row getBBox]]]}]
}

# Standard cells by LEF class: decaps are spacers in ASAP7, as fillers are
set count [dict create logic 0 taps 0 fillers 0 macros 0]
set area [dict create logic 0.0 taps 0.0 fillers 0.0 macros 0.0]
set macro_boxes {}
set macro_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [corners_of [$inst getBBox]]
    if {[$master isBlock]} {
        set kind macros
        lappend macro_boxes $box
        dict set macro_masters [$master getName] 1
        set cell_area [overlap $box $core]
    } else {
        switch -- [$master getType] {
            CORE_WELLTAP { set kind taps }
            CORE_SPACER  { set kind fillers }
            default      { set kind logic }
        }
        set cell_area [box_area {*}$box]
    }
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
}

# Placement blockages inside the core, less what macros already cover
set blockage_count 0
set blockage_area 0.0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [corners_of [$blockage getBBox]]
    set free [overlap $box $core]
    foreach macro $macro_boxes {
        set free [expr {$free - [overlap $box $macro]}]
    }
    incr blockage_count
    set blockage_area [expr {$blockage_area + max(0.0, $free)}]
}

lappend lines {[area]}
lappend lines "# item      count       um2"
lappend lines [format "%-9s %7d %13.4f" core 1 [expr {[box_area {*}$core] / $square}]]
lappend lines [format "%-9s %7d %13.4f" rows [llength [$block getRows]] [expr {$row_area / $square}]]
lappend lines [format "%-9s %7d %13.4f" blockages $blockage_count [expr {$blockage_area / $square}]]
foreach kind {macros logic taps fillers} {
    lappend lines [format "%-9s %7d %13.4f" $kind [dict get $count $kind] [expr {[dict get $area $kind] / $square}]]
}
lappend lines ""

# =============================================================================
# Clock arrival at the sinks
# =============================================================================

# Rise and fall times of a clock's waveform
proc clock_edges {clock} {
    with_output_to_variable text {report_clock_properties $clock}
    foreach line [split $text \n] {
        if {[lindex $line 0] eq $clock && [llength $line] >= 4} {
            return [lrange $line 2 3]
        }
    }
    error "clock_facts.tcl: no waveform of $clock"
}

# Early and late arrival of a clock edge at a pin, less the edge time; empty
# where that clock does not reach the pin
proc arrival {pin clock edge_name edge_time} {
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set head "($clock $edge_name) "
    foreach line [split $text \n] {
        if {![string match "$head*" [string trim $line]]} {
            continue
        }
        foreach {transition times} [lrange [string trim $line] 2 end] {
            if {[scan $times %f:%f early late] == 2} {
                return [list [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
            }
        }
    }
    return {}
}

# count, early min mean max, late min mean max, earliest and latest pin (late)
proc statistics {found} {
    if {![llength $found]} {
        return [format "%6d %s" 0 [join [lrepeat 8 -] " "]]
    }
    set sorted [lsort -real -index 2 $found]
    foreach column {1 2} {
        set values [lmap entry $found {lindex $entry $column}]
        lappend figures [tcl::mathfunc::min {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
    }
    return [format "%6d %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %s %s" [llength $found] {*}$figures \
        [lindex $sorted 0 0] [lindex $sorted end 0]]
}

# Macro instances by the timer's names, which escape no brackets
set macro_names {}
foreach master [dict keys $macro_masters] {
    foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
        dict set macro_names [get_full_name $cell] 1
    }
}
if {[dict size $macro_names] != [dict get $count macros]} {
    error "clock_facts.tcl: [dict size $macro_names] of [dict get $count macros] macros found by the timer"
}

lappend lines {[arrival]}
lappend lines "# clock  group       pins   early ps: min      mean       max   late ps: min      mean       max  earliest latest"
foreach clock $clocks {
    lassign [clock_edges $clock] rise fall
    set sinks [dict create registers {} macros {} gates {}]

    # Registers by the edge that triggers them
    foreach {option edge_name edge_time} [list -rise_clock ^ $rise -fall_clock v $fall] {
        foreach pin [all_registers $option $clock -edge_triggered -clock_pins] {
            set name [get_full_name $pin]
            if {[dict exists $macro_names [get_full_name [get_cells -of_objects $pin]]]} {
                continue
            }
            set times [arrival $pin $clock $edge_name $edge_time]
            if {![llength $times]} {
                error "clock_facts.tcl: $clock does not reach $name"
            }
            dict lappend sinks registers [list $name {*}$times]
        }
    }

    # Every clock pin of the SRAMs, the register file's write clock too, which
    # the register search leaves out; and the clock gates, whose enable check
    # report_clock_skew counts among its ends
    set macro_cells [get_cells [dict keys $macro_names]]
    set gate_cells [get_cells -quiet -hierarchical -filter is_clock_gate]
    foreach {group cells} [list macros $macro_cells gates $gate_cells] {
        foreach pin [get_pins -quiet -of_objects $cells -filter is_clock] {
            set times [arrival $pin $clock ^ $rise]
            if {[llength $times]} {
                dict lappend sinks $group [list [get_full_name $pin] {*}$times]
            }
        }
    }

    foreach group {registers macros gates} {
        lappend lines [format "%-8s %-9s %s" $clock $group [statistics [dict get $sinks $group]]]
    }
}
lappend lines ""

# =============================================================================
# Skew as the timer reports it
# =============================================================================

# Worst setup and hold skew over the clock's timing checks. The timer adds
# the uncertainty and the common-path term to the latency difference, each
# with the sign that it prints.
lappend lines {[skew]}
lappend lines "# clock  check      skew    source    target  uncertain      crpr  source pin, target pin"
foreach clock $clocks {
    foreach check {setup hold} {
        with_output_to_variable text {report_clock_skew -$check -clocks $clock -scenes $corner -digits 3}
        set pattern "(-?\[0-9.\]+) source latency (\\S+).*?(-?\[0-9.\]+) target latency (\\S+).*?"
        append pattern "(-?\[0-9.\]+) clock uncertainty.*?(-?\[0-9.\]+) CRPR.*?(-?\[0-9.\]+) $check skew"
        if {![regexp $pattern $text -> source source_pin target target_pin uncertainty crpr skew]} {
            error "clock_facts.tcl: no $check skew of $clock in:\n$text"
        }
        lappend lines [format "%-8s %-5s %9.3f %9.3f %9.3f %9.3f %9.3f  %s %s" $clock $check $skew $source \
            [expr {-$target}] $uncertainty $crpr $source_pin $target_pin]
    }
}

# =============================================================================
# Facts
# =============================================================================

file mkdir [file dirname $output]
set channel [open $output w]
puts $channel [join $lines \n]
close $channel
puts "clock_facts.tcl: $corner facts written to $output"
