# -----------------------------------------------------------------------------
# recover_check.tcl  Hold, leakage and Vt mix of one database
# -----------------------------------------------------------------------------

set corner   $::env(RECOVER_CORNER)
set design   $::env(RECOVER_DESIGN)
set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS_DIR)
set reports  $::env(REPORTS_DIR)
set project  [file normalize [file join [file dirname [info script]] ..]]
set tag      [dict get {slow SS typical TT fast FF} $corner]

# =============================================================================
# Design at one corner
# =============================================================================

source $project/flow/libraries.tcl
define_corners $corner
read_corner_libraries $platform $corner
read_db $results/$design.odb
source $platform/setRC.tcl

set clock_tree_built 1
read_sdc $project/flow/kagu_rau_flow.sdc

define_process_corner -ext_model_index 0 $tag
set spef $results/${design}_check_$tag.spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
file delete $spef

set summary $reports/5_4_recover_${design}_$tag.txt
set channel [open $summary w]
puts $channel [format "%-22s %s" design $design]
puts $channel [format "%-22s %s" corner $tag]

# =============================================================================
# Vt mix of the standard cells
# =============================================================================

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach flavour {L R} {
    set count($flavour) 0
    set area($flavour) 0.0
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_? [$master getName]]} {
        continue
    }
    set flavour [string index [$master getName] end]
    incr count($flavour)
    set area($flavour) [expr {$area($flavour) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach flavour {L R} {
    puts $channel [format "%-22s %d" cells_$flavour $count($flavour)]
    puts $channel [format "%-22s %.2f" area_um2_$flavour $area($flavour)]
}

# =============================================================================
# Timing
# =============================================================================

puts $channel [format "%-22s %.2f" setup_wns_ps [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $channel [format "%-22s %.2f" hold_wns_ps [expr {1e12 * [sta::worst_slack_cmd min]}]]

# =============================================================================
# Power without activity
# =============================================================================

# The standard cells' leakage is the sum of every group but the SRAMs
with_output_to_variable power_text {report_power -digits 6}
set cell_leakage 0.0
foreach line [split $power_text \n] {
    set fields [regexp -inline -all {\S+} $line]
    if {[llength $fields] != 6} {
        continue
    }
    switch -- [lindex $fields 0] {
        Sequential - Combinational - Clock {
            set cell_leakage [expr {$cell_leakage + [lindex $fields 3]}]
        }
        Macro {
            puts $channel [format "%-22s %.4f" macro_leakage_mw [expr {1e3 * [lindex $fields 3]}]]
        }
        Total {
            puts $channel [format "%-22s %.3f" total_power_mw [expr {1e3 * [lindex $fields 4]}]]
        }
    }
}
puts $channel [format "%-22s %.3f" cell_leakage_uw [expr {1e6 * $cell_leakage}]]
close $channel

set file [open $reports/5_4_recover_${design}_$tag.rpt w]
puts $file $power_text
close $file
report_checks -path_delay min -group_path_count 10 -format end >> $reports/5_4_recover_${design}_$tag.rpt

# =============================================================================
# Setup gate at SS, hold gate at FF
# =============================================================================

# The routed database is only measured. The recovered one keeps 25 ps of setup
# and 10 ps of hold, or the routed database's hold where that was less, since
# the stage can't add hold buffers.
if {$design ne "5_4_recover"} {
    puts "recover_check: summary in $summary"
    exit
}
set setup_margin 25
set hold_margin  10
set routed [open $reports/5_4_recover_5_route_$tag.txt]
foreach line [split [read $routed] \n] {
    if {[lindex $line 0] eq "hold_wns_ps"} {
        set hold_margin [expr {min($hold_margin, [lindex $line 1])}]
    }
}
close $routed
if {$corner eq "slow"} {
    set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
    if {$setup < $setup_margin} {
        error [format "recover_check: setup %.2f ps at SS, below the margin of %d ps" $setup $setup_margin]
    }
}
if {$corner eq "fast"} {
    set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
    if {$hold < $hold_margin} {
        error [format "recover_check: hold %.2f ps at FF, below the margin of %.2f ps" $hold $hold_margin]
    }
}
puts "recover_check: summary in $summary"
