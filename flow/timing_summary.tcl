# -----------------------------------------------------------------------------
# timing_summary.tcl  Worst and total slack of each corner
# -----------------------------------------------------------------------------

# One line a corner, in ps: setup and hold, worst and total
proc timing_summary {} {
    set lines {}
    foreach scene [sta::scenes] {
        set name [$scene name]
        set figures {}
        foreach side {max min} {
            lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
            lappend figures [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
        }
        lappend lines [format "%-5s setup wns %9.2f tns %11.2f   hold wns %9.2f tns %11.2f" $name {*}$figures]
    }
    return [join $lines \n]
}
