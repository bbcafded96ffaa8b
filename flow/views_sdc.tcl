# -----------------------------------------------------------------------------
# views_sdc.tcl  Mode constraints resolved on the final database
# -----------------------------------------------------------------------------

# The project's constraints take their port budgets from the clock arrival at
# a reference register, through the sign-off command's helper. The hand-off
# copy is written with that register named, so it reads without the helper.

set mode      $::env(VIEW_MODE)
set platform  $::env(PLATFORM_DIR)
set results   $::env(RESULTS_DIR)
set views     $::env(VIEWS_DIR)
set name      $::env(VIEW_NAME)
set top       kagu_rau
set project   [file normalize [file join [file dirname [info script]] ..]]

source $project/flow/libraries.tcl
define_corners slow
read_corner_libraries $platform slow

read_db $results/6_final.odb
source $platform/setRC.tcl
read_spef -corner slow $views/${top}_SS.spef

set clock_tree_built 1
read_sdc $project/constraints/${top}_$mode.sdc
write_sdc -no_timestamp $views/$name.sdc
puts "views_sdc.tcl: $mode constraints written to $views/$name.sdc"
