# -----------------------------------------------------------------------------
# outline.tcl  Die and core from the synthesized area
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells and macros of the netlist
set design_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set design_area [expr {$design_area + $width * $height}]
}

# Core at the target utilization, die of the target aspect around it
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT)
set margin $::env(FLOORPLAN_MARGIN)
set core_area [expr {$design_area / $utilization}]

# (aspect * H - 2m) * (H - 2m) = core area
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set die_width [expr {$aspect * $die_height}]

# Two sites across and two rows up, so rails and tracks repeat evenly
set site_step 0.108
set row_step 0.54
set die_width [expr {round($die_width / $site_step) * $site_step}]
set die_height [expr {round($die_height / $row_step) * $row_step}]
puts [format "Outline: %.3f x %.3f um at the target utilization" $die_width $die_height]

# Held outline
if {[info exists ::env(FLOORPLAN_DIE)] && [llength $::env(FLOORPLAN_DIE)] == 2} {
    lassign $::env(FLOORPLAN_DIE) die_width die_height
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

set actual [expr {$design_area / (($die_width - 2 * $margin) * ($die_height - 2 * $margin))}]
puts [format "Outline: design %.0f um2, die %.3f x %.3f um, utilization %.1f%%" \
    $design_area $die_width $die_height [expr {100.0 * $actual}]]
