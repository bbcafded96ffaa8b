# -----------------------------------------------------------------------------
# recovery_report.tcl  Placed cells by kind and their power, one corner
# -----------------------------------------------------------------------------

set corner   $::env(REPORT_CORNER)
set platform $::env(PLATFORM_DIR)
set database $::env(REPORT_DATABASE)
set spef     $::env(REPORT_SPEF)
set activity $::env(REPORT_ACTIVITY)
set cells    $::env(REPORT_CELLS)
set power    $::env(REPORT_POWER)
set project  [file normalize [file join [file dirname [info script]] ..]]

foreach file [list $database $spef $activity $project/constraints/kagu_rau_func.sdc] {
    if {![file readable $file]} {
        error "recovery_report.tcl: cannot read $file"
    }
}
file delete $cells $power

# =============================================================================
# Design, constraints, parasitics and activity of this corner
# =============================================================================

source $project/flow/libraries.tcl
define_corners $corner
read_corner_libraries $platform $corner
read_db $database

set clock_tree_built 1
read_sdc $project/constraints/kagu_rau_func.sdc
read_spef -corner $corner $spef
report_parasitic_annotation

# The workload's activity from the sign-off power run: one line a pin or
# port, with its transitions per second and its duty. The file's own loop,
# which sets them through the timer's internal commands, is not run.
namespace eval ::so {}
set channel [open $activity]
while {[gets $channel line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
        eval $line
    }
}
close $channel
if {![array exists ::so::activity]} {
    error "recovery_report.tcl: no activity in $activity"
}

set_cmd_units -time ns
set annotated 0
foreach {objects option} [list [get_pins -hierarchical *] -pins [get_ports *] -input_ports] {
    foreach object $objects {
        set key [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($key)]} {
            lassign $::so::activity($key) density duty
            set_power_activity $option $object -density [expr {$density * 1e-9}] -duty $duty
            incr annotated
        }
    }
}
set entries [array size ::so::activity]
puts "recovery_report.tcl: activity set on $annotated objects of $entries in the file"
if {$annotated < 0.99 * $entries} {
    error "recovery_report.tcl: the activity names do not match this database"
}
report_activity_annotation

# =============================================================================
# Clock and scan-enable trees
# =============================================================================

set block [ord::get_db_block]

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Master properties from Liberty, looked up once a master
proc master_kind {master} {
    global master_kinds
    set name [$master getName]
    if {![info exists master_kinds($name)]} {
        set kind other
        set lib_cell [lindex [get_lib_cells -quiet */$name] 0]
        if {$lib_cell ne ""} {
            if {[get_property $lib_cell is_clock_gate]} {
                set kind gate
            } elseif {[get_property $lib_cell is_sequential]} {
                set kind register
            } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                set kind buffer
            }
        }
        set master_kinds($name) $kind
    }
    return $master_kinds($name)
}

# Every cell of the given functions that a port's net reaches through such
# cells, breadth first
proc tree_cells {port_names functions} {
    set block [ord::get_db_block]
    set found [dict create]
    set nets {}
    foreach name $port_names {
        set port [$block findBTerm $name]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "recovery_report.tcl: no net on port $name"
        }
        lappend nets [$port getNet]
    }
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[dict exists $found [$inst getName]] || [master_kind [$inst getMaster]] ni $functions} {
                    continue
                }
                dict set found [$inst getName] 1
                lappend next {*}[output_nets $inst]
            }
        }
        set nets $next
    }
    return $found
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
if {![llength $clock_ports]} {
    error "recovery_report.tcl: the constraints define no clock on a port"
}
set clock_tree [tree_cells $clock_ports {buffer gate}]
set scan_tree [tree_cells scan_en buffer]

# =============================================================================
# Cells with their class, function and tree
# =============================================================================

# The reader decides each cell's kind from these columns and its name
set dbu [$block getDbUnitsPerMicron]
set channel [open $cells w]
puts $channel "# instance\tmaster\tclass\tfunction\ttree\tarea_um2"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set class [expr {[$master isBlock] ? "BLOCK" : [$master getType]}]
    if {[dict exists $clock_tree $name]} {
        set tree clock
    } elseif {[dict exists $scan_tree $name]} {
        set tree scan_enable
    } else {
        set tree -
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $channel [format "%s\t%s\t%s\t%s\t%s\t%.6f" $name [$master getName] $class [master_kind $master] $tree $area]
}
close $channel

# =============================================================================
# Power of every cell
# =============================================================================

report_power -corner $corner
report_power -corner $corner -instances [get_cells *] -format json -digits 6 > $power
puts "recovery_report.tcl: $corner cells in $cells, power in $power"
