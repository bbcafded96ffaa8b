# -----------------------------------------------------------------------------
# views.tcl  Parasitics, abstract and timing view of one corner
# -----------------------------------------------------------------------------

# Run once for each corner, each in a session of its own: with two corners
# loaded, the fast model would take the slow corner's clock-to-output and hide
# hold misses at the top.

set corner    $::env(VIEW_CORNER)
set platform  $::env(PLATFORM_DIR)
set results   $::env(RESULTS_DIR)
set views     $::env(VIEWS_DIR)
set top       kagu_rau
set project   [file normalize [file join [file dirname [info script]] ..]]
set tag       [dict get {slow SS typical TT fast FF} $corner]

# =============================================================================
# Libraries of this corner
# =============================================================================

source $project/flow/libraries.tcl
define_corners $corner
read_corner_libraries $platform $corner

read_db $results/6_final.odb
source $platform/setRC.tcl

# The layout tool's own settings, so that it times as the sign-off timer does
source $::env(VIEW_SETTINGS_TCL)

# =============================================================================
# Parasitics
# =============================================================================

# The kit has one set of extraction rules, so every corner gets the same RC
define_process_corner -ext_model_index 0 $tag
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${top}_$tag.spef

if {$corner eq "typical"} {
    puts "views.tcl: $tag parasitics written to $views"
    exit
}

# =============================================================================
# Constraints without input drivers
# =============================================================================

# The model would count the driving cell of every input, the clocks' too, into
# its arcs, and the top would read hold some 25 ps better than flat timing. The
# functional constraints are read with the set_driving_cell line left out.
set clock_tree_built 1
set source [open $project/constraints/kagu_rau_func.sdc]
set text [read $source]
close $source
set kept {}
foreach line [split $text \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        lappend kept $line
    }
}
set constraints $views/logs/${top}_model_$tag.sdc
set channel [open $constraints w]
puts $channel [join $kept \n]
close $channel
read_sdc $constraints

read_spef -corner $corner $views/${top}_$tag.spef

# =============================================================================
# Views
# =============================================================================

# write_timing_model takes the source latency into the model
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name ${top}_$tag $views/${top}_$tag.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/logs/${top}_abstract.lef
}
puts "views.tcl: $tag views written to $views"
