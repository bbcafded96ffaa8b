# -----------------------------------------------------------------------------
# clock_arrivals.tcl  Clock arrival at every register of one corner
# -----------------------------------------------------------------------------

# Run once for each database and corner, so that only that corner's
# libraries and parasitics are loaded. Writes one line a register clock pin
# (pin, clock, earliest and latest rising arrival in ps) and, at the top, the
# mean arrival (the timer's time unit, ps) and the reference that the functional constraints' port
# budgets count from, as the constraints resolve them on this database.

set corner   $::env(ARRIVALS_CORNER)
set platform $::env(PLATFORM_DIR)
set database $::env(ARRIVALS_ODB)
set spef     $::env(ARRIVALS_SPEF)
set output   $::env(ARRIVALS_FILE)
set project  [file normalize [file join [file dirname [info script]] ..]]

source $project/flow/libraries.tcl
define_corners $corner
read_corner_libraries $platform $corner
read_db $database
source $platform/setRC.tcl

set clock_tree_built 1
read_sdc $project/constraints/kagu_rau_func.sdc
read_spef -corner $corner $spef

set channel [open $output w]
puts $channel "# database\t$database"
puts $channel "# parasitics\t$spef"
puts $channel "# corner\t$corner"
foreach clock {clk csr_clk} {
    # The reference is read again after the parasitics, as the timer then
    # places every register where sign-off's parasitics put it
    set reference [at_mean_arrival $clock]
    set at [lsearch -exact $reference -reference_pin]
    if {$at < 0} {
        error "clock_arrivals.tcl: no reference pin for $clock: $reference"
    }
    puts $channel "# reference\t$clock\t[get_full_name [lindex $reference [expr {$at + 1}]]]"
    puts $channel "# mean_ps\t$clock\t[format %.4f [mean_clock_arrival $clock]]"
}
puts $channel "pin\tclock\tmin_rise_ps\tmax_rise_ps"
set count 0
foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    puts $channel [format "%s\t%s\t%.4f\t%.4f" [get_full_name $pin] [lindex $clocks 0] \
        $early $late]
    incr count
}
close $channel
puts "clock_arrivals.tcl: $count register clock pins written to $output"
