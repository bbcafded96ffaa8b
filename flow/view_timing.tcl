# -----------------------------------------------------------------------------
# view_timing.tcl  Timer facts for the hand-off view check
# -----------------------------------------------------------------------------

# One session of the static timer for one role and one corner:
#   sdc   a mode's constraints read on the final netlist
#   flat  the netlist with the corner's parasitics, by interface
#   top   a wrapper around the block's timing model, by interface
# The facts go to VIEW_FACTS as Tcl dict lines, which scripts/check_views
# judges. Times are in ps.

set role      $::env(VIEW_ROLE)
set corner    $::env(VIEW_CORNER)
set platform  $::env(PLATFORM_DIR)
set facts     $::env(VIEW_FACTS)
set project   [file normalize [file join [file dirname [info script]] ..]]

set channel [open $facts w]
proc fact {key value} {
    global channel
    puts $channel "$key\t[join $value { }]"
    flush $channel
}

# Interfaces by port prefix
set interfaces {req rsp evt fill wb miss axil scan}

# Worst slack of the paths from the inputs and to the outputs of each
# interface; "none" where no constrained path starts or ends there
proc interface_slacks {} {
    global interfaces
    foreach interface $interfaces {
        set inputs  [get_ports -quiet -filter "direction == input" ${interface}_*]
        set outputs [get_ports -quiet -filter "direction == output" ${interface}_*]
        foreach {check side} {setup max hold min} {
            foreach {direction ports option} [list in $inputs -from out $outputs -to] {
                set worst none
                if {[llength $ports]} {
                    foreach path [find_timing_paths $option $ports -path_delay $side -group_path_count 1] {
                        set slack [get_property $path slack]
                        if {$slack < 1e6 && ($worst eq "none" || $slack < $worst)} {
                            set worst $slack
                        }
                    }
                }
                fact slack/$interface/$direction/$check [expr {$worst eq "none" ? "none" : [format %.3f $worst]}]
            }
        }
    }
}

# =============================================================================
# Libraries of the corner
# =============================================================================

source $project/flow/libraries.tcl
define_corners $corner
read_corner_libraries $platform $corner

# =============================================================================
# Mode constraints on the final netlist
# =============================================================================

if {$role eq "sdc"} {
    read_verilog $::env(VIEW_NETLIST)
    link_design kagu_rau

    # The check reads every line between these two markers
    set clock_tree_built 1
    puts "view_timing: constraints begin"
    read_sdc $::env(VIEW_SDC)
    puts "view_timing: constraints end"

    # Ports without a delay. The timer leaves clock sources and case-analysis
    # constants out of the input list.
    with_output_to_variable text {check_setup -verbose -no_input_delay -no_output_delay}
    set missing_inputs {}
    set missing_outputs {}
    set list ""
    foreach line [split $text \n] {
        if {[regexp {missing set_input_delay} $line]} {
            set list missing_inputs
        } elseif {[regexp {missing set_output_delay} $line]} {
            set list missing_outputs
        } elseif {$list ne "" && [string match "  *" $line] && [string trim $line] ne ""} {
            lappend $list [string trim $line]
        }
    }

    # An asynchronous input without a delay is covered when a set_max_delay
    # bounds the paths that start at it
    set bounded {}
    set open_inputs {}
    foreach name $missing_inputs {
        set paths [find_timing_paths -from [get_ports $name] -path_delay max]
        if {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e6} {
            lappend bounded $name
        } else {
            lappend open_inputs $name
        }
    }
    fact ports/inputs [llength [get_ports -filter "direction == input" *]]
    fact ports/outputs [llength [get_ports -filter "direction == output" *]]
    fact ports/bounded $bounded
    fact ports/open_inputs $open_inputs
    fact ports/open_outputs $missing_outputs

    # Endpoints that no check reaches, less those that a set_max_delay bounds
    with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
    set open_endpoints {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {![string match "  *" $line] || $name eq ""} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set paths [find_timing_paths -to $pin -path_delay max]
            if {[llength $paths] && [get_property [lindex $paths 0] slack] < 1e6} {
                continue
            }
        }
        lappend open_endpoints $name
    }
    fact ports/open_endpoints $open_endpoints
}

# =============================================================================
# Flat timing of the block
# =============================================================================

if {$role eq "flat"} {
    read_verilog $::env(VIEW_NETLIST)
    link_design kagu_rau
    set clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    read_spef $::env(VIEW_SPEF)

    interface_slacks

    # The port budgets count from the clock arrival at the reference register
    # that the constraints chose, late for -max and early for -min. The top
    # has no tree and moves its budgets by these amounts.
    foreach {key pin} [array get ::clock_arrival::chosen] {
        set clock [lindex [split $key ,] 0]
        set vertex [lindex [$pin vertices] 0]
        foreach side {max min} {
            set latency [::clock_arrival::edges $vertex rise $side]
            set times [dict values [dict filter $latency key [list $clock * rise]]]
            fact reference/$clock/$side [format %.3f [expr {[sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]}]]
        }
        fact reference/$clock/pin [get_full_name $pin]
    }
}

# =============================================================================
# The block's timing model under a top without a tree
# =============================================================================

if {$role eq "top"} {
    read_liberty -corner $corner $::env(VIEW_LIBERTY)
    read_verilog $::env(VIEW_NETLIST)
    link_design kagu_rau_top

    # Budgets move from the block's reference register to the clock port:
    # input delays grow by its arrival and output delays shrink by it
    set shift [dict create]
    foreach line [split [string trim $::env(VIEW_REFERENCE)] \n] {
        lassign $line key value
        dict set shift {*}[lrange [split $key /] 1 end] $value
    }
    proc moved {kind words} {
        global shift
        set clock [lindex $words [expr {[lsearch -exact $words -clock] + 1}]]
        set side [expr {"-max" in $words ? "max" : ("-min" in $words ? "min" : "")}]
        if {$side eq "" || ![dict exists $shift $clock $side]} {
            error "view_timing: $kind without -min or -max, or on a clock without a reference: $words"
        }
        set sign [expr {$kind eq "input" ? 1 : -1}]
        set result {}
        set done 0
        for {set index 0} {$index < [llength $words]} {incr index} {
            set word [lindex $words $index]
            if {$word in {-clock -reference_pin}} {
                lappend result $word [lindex $words [incr index]]
            } elseif {!$done && [string is double -strict $word]} {
                lappend result [expr {$word + $sign * [dict get $shift $clock $side]}]
                set done 1
            } else {
                lappend result $word
            }
        }
        return $result
    }
    rename set_input_delay block_set_input_delay
    rename set_output_delay block_set_output_delay
    proc set_input_delay {args} { block_set_input_delay {*}[moved input $args] }
    proc set_output_delay {args} { block_set_output_delay {*}[moved output $args] }

    # The top is read as before a tree, so every budget counts from the
    # clock's edge; the clocks then propagate through the top's drivers
    set clock_tree_built 0
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]

    # The model's clock-to-output arcs come without the block's derates, so
    # the constraints' global derates stay on the model as on any cell; its
    # setup and hold arcs already hold them and take no cell-delay derate
    interface_slacks
}

close $channel
puts "view_timing: $role facts written to $facts"
