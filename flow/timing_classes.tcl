# -----------------------------------------------------------------------------
# timing_classes.tcl  Worst paths by class, one mode and corner
# -----------------------------------------------------------------------------

# Each section of the report opens with a "==== section" line and closes with
# "==== end"; the reader fails on a section that is missing or not closed.

set mode     $::env(TIMING_MODE)
set corner   $::env(TIMING_CORNER)
set check    $::env(TIMING_CHECK)
set results  $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
set report   $::env(TIMING_REPORT)
set project  [file normalize [file join [file dirname [info script]] ..]]
set design   [expr {[info exists ::env(TIMING_DESIGN)] ? $::env(TIMING_DESIGN) : "6_final"}]

sta::set_thread_count [expr {[info exists ::env(TIMING_THREADS)] ? $::env(TIMING_THREADS) : 4}]

set path_delay  [dict get {setup max hold min} $check]
set class_paths 100
set worst_paths 1000
set fields      {input_pins fanout cap slew}

proc mark {text} {
    set channel [open $::report a]
    puts $channel $text
    close $channel
}

# =============================================================================
# Design, constraints and parasitics of this corner
# =============================================================================

# A stage database before routing (TIMING_ODB) is timed in the layout tool on
# parasitics estimated from placement, with clock wires on M5 as in the flow
set stage_db [expr {[info exists ::env(TIMING_ODB)] ? $::env(TIMING_ODB) : ""}]
set spef [expr {[info exists ::env(TIMING_SPEF)] ? $::env(TIMING_SPEF) : "$results/$design.spef"}]
set inputs [expr {$stage_db ne "" ? [list $stage_db] : [list $results/$design.v $spef]}]
foreach file [concat $inputs [list $project/constraints/kagu_rau_$mode.sdc]] {
    if {![file readable $file]} {
        error "timing_classes.tcl: cannot read $file"
    }
}

source $project/flow/libraries.tcl
define_corners $corner
read_corner_libraries $platform $corner
if {$stage_db ne ""} {
    read_db $stage_db
} else {
    read_verilog $results/$design.v
    link_design kagu_rau
}

# Before the clock tree stage the clocks are ideal
set clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $project/constraints/kagu_rau_$mode.sdc

# This timer passes no clock edge through a clock gate whose test enable is
# held at 1, which leaves every gated register untimed in shift. The case is
# moved from the port to the scan flops' enables, so the gates pass the clock.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name==SE"]
}

if {$stage_db ne ""} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    read_spef $spef
    set parasitics $spef
}

set channel [open $report w]
puts $channel "==== section session"
puts $channel "mode       $mode"
puts $channel "corner     $corner"
puts $channel "check      $check"
puts $channel "netlist    [expr {$stage_db ne "" ? $stage_db : "$results/$design.v"}]"
puts $channel "parasitics $parasitics"
puts $channel "==== end session"
close $channel

# =============================================================================
# Objects of the classes
# =============================================================================

set macros [get_cells -hierarchical -filter "ref_name=~fake*"]
if {[llength $macros] != 41} {
    error "timing_classes.tcl: [llength $macros] SRAM macros, 41 expected"
}
set macro_inputs [get_pins -of_objects $macros -filter "direction==input"]
set macro_data_inputs {}
foreach pin $macro_inputs {
    if {[get_property $pin lib_pin_name] ni {clk rclk wclk}} {
        lappend macro_data_inputs $pin
    }
}

mark "==== section macros"
foreach cell $macros {
    mark "macro [get_full_name $cell] [get_property $cell ref_name]"
}
mark "==== end macros"

# Registers by unit, from their names in the flat netlist; the SRAMs
# count as registers to the timer and are left out here
set bank_registers      {}
set event_registers     {}
set forward_registers   {}
set coalescer_registers {}
set queue_registers     {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[string match fake* [get_property $cell ref_name]]} {
        continue
    }
    if {[regexp {^g_bank\[\d+\]\.u_bank\.} $name]} {
        lappend bank_registers $cell
        if {[regexp {^g_bank\[\d+\]\.u_bank\.evt_} $name]} {
            lappend event_registers $cell
        }
        if {[regexp {^g_bank\[\d+\]\.u_bank\.(m_new|m_old|r_forward_m|r_slot)[\[$]} $name]} {
            lappend forward_registers $cell
        }
    } elseif {[regexp {^g_bank\[\d+\]\.u_coalescer\.} $name]} {
        lappend coalescer_registers $cell
    } elseif {[regexp {^u_event_queue\.} $name]} {
        lappend queue_registers $cell
    }
}
foreach {group count} [list bank_registers [llength $bank_registers] event_registers [llength $event_registers] \
        forward_registers [llength $forward_registers] \
        coalescer_registers [llength $coalescer_registers] queue_registers [llength $queue_registers]] {
    if {$count == 0} {
        error "timing_classes.tcl: no $group found by name"
    }
}

proc data_pins {cells} {
    return [get_pins -of_objects $cells -filter "lib_pin_name==D"]
}

# =============================================================================
# Paths of each class
# =============================================================================

# The worst path of each endpoint, sorted by slack across path groups
proc section {name args} {
    mark "==== section $::check $name"
    report_checks -path_delay $::path_delay -sort_by_slack -fields $::fields -digits 2 {*}$args >> $::report
    mark "==== end $::check $name"
}

section worst -group_path_count $worst_paths

foreach prefix {req rsp evt fill wb miss axil scan} {
    set inputs [get_ports -quiet ${prefix}_* -filter "direction==input"]
    if {[llength $inputs]} {
        section input_$prefix -from $inputs -group_path_count $class_paths
    }
    set outputs [get_ports -quiet ${prefix}_* -filter "direction==output"]
    if {[llength $outputs]} {
        section output_$prefix -to $outputs -group_path_count $class_paths
    }
}
section input_reset -from [get_ports {rst_n csr_rst_n}] -group_path_count $class_paths

section sram_outputs -from $macros -group_path_count $class_paths
section sram_inputs -to $macro_data_inputs -group_path_count $class_paths

section forwarding -from $bank_registers -to [data_pins $forward_registers] -group_path_count $class_paths
section coalescer_window -from [concat $bank_registers $coalescer_registers $queue_registers] \
    -to [data_pins $coalescer_registers] -group_path_count $class_paths
section coalescer_departure -from [concat $event_registers $coalescer_registers] -to [data_pins $queue_registers] -group_path_count $class_paths

section clk_to_csr_clk -from [get_clocks clk] -to [get_clocks csr_clk] -group_path_count $class_paths
section csr_clk_to_clk -from [get_clocks csr_clk] -to [get_clocks clk] -group_path_count $class_paths

section scan_inputs -to [get_pins -hierarchical */SI] -group_path_count $class_paths
section registers -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count $worst_paths

# =============================================================================
# Hold buffers: fan-in and fan-out of each
# =============================================================================

# The flow names every hold buffer hold<N>. Each one is listed with the kind
# of the first cell that drives it through other buffers, and the start and
# end points of its cones, so that the reader can class it.
proc pin_kind {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return "port:[lindex [split $name _] 0]"
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set lib_pin [regsub {\[.*} [get_property $pin lib_pin_name] {}]
    if {[string match fake* $master]} {
        return macro:$lib_pin
    }
    if {[string match ICG* $master]} {
        return gate:$lib_pin
    }
    if {[string match *DF* $master]} {
        return flop:$lib_pin
    }
    return logic:$lib_pin
}

proc is_buffer {cell} {
    return [regexp {^(BUF|HB)} [get_property $cell ref_name]]
}

proc tally {pins} {
    set counts [dict create]
    foreach pin $pins {
        dict incr counts [pin_kind $pin]
    }
    set words {}
    foreach kind [lsort [dict keys $counts]] {
        lappend words $kind=[dict get $counts $kind]
    }
    return [expr {[llength $words] ? [join $words ,] : "none"}]
}

# Every end point that a hold buffer serves, with its worst path through one
# Before the clock tree stage there are no hold buffers, and the two
# sections stay empty
set hold_cells [get_cells -quiet hold*]
if {$check eq "hold" && [llength $hold_cells]} {
    section buffered -through [get_pins -of_objects $hold_cells -filter "direction==output"] \
        -group_path_count 20000
} elseif {$check eq "hold"} {
    mark "==== section $check buffered"
    mark "No paths found."
    mark "==== end $check buffered"
}

if {$check eq "hold" && $mode eq "func"} {
    mark "==== section hold_buffers"
    set lines {}
    foreach cell $hold_cells {
        set master [get_property $cell ref_name]
        set input [get_pins -of_objects $cell -filter "direction==input"]
        set output [get_pins -of_objects $cell -filter "direction==output"]

        # First driver that is not a buffer, and the buffers in series up to it
        set driver $input
        set series 0
        while {1} {
            set source [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==output"]
            if {![llength $source]} {
                set source [get_ports -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==input"]
            }
            if {[llength $source] != 1} {
                error "timing_classes.tcl: [llength $source] drivers ahead of [get_full_name $cell]"
            }
            if {[string first / [get_full_name $source]] < 0 || ![is_buffer [get_cells -of_objects $source]]} {
                break
            }
            incr series
            set driver [get_pins -of_objects [get_cells -of_objects $source] -filter "direction==input"]
        }

        set starts [get_fanin -to $input -startpoints_only -flat -trace_arcs all]
        set ends [get_fanout -from $output -endpoints_only -flat -trace_arcs all]
        lappend lines "buffer [get_full_name $cell] $master driver=[pin_kind $source] series=$series\
            starts=[tally $starts] ends=[tally $ends]"
    }
    if {[llength $lines]} {
        mark [join $lines \n]
    }
    mark "==== end hold_buffers"
}

mark "==== complete"
