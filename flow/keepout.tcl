# -----------------------------------------------------------------------------
# keepout.tcl  Keep-out of the process and voltage monitor
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# 25 x 25 um centred 35% from the west edge and 55% from the south edge
set size [expr {25 * $dbu}]
set center_x [expr {[$die xMin] + round(0.35 * ([$die xMax] - [$die xMin]))}]
set center_y [expr {[$die yMin] + round(0.55 * ([$die yMax] - [$die yMin]))}]
set left   [expr {$center_x - $size / 2}]
set bottom [expr {$center_y - $size / 2}]
set right  [expr {$left + $size}]
set top    [expr {$bottom + $size}]

# No cells
set blockage [odb::dbBlockage_create $block $left $bottom $right $top]

# No wires on M1 to M4
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $left $bottom $right $top
}

# Rows are cut at the keep-out, so taps and fillers stay out of it too. A row
# whose rail only touches the keep-out goes as well, since that rail loses its
# vias there. Rows stop half a micron short of its sides: a rail that ended at
# the side took an M2 to M5 via stack whose M4 pad stood 38 nm from the M4
# blockage, under the 72 nm that wide metal needs.
set rail_reach [expr {$dbu / 20}]
set rail_clear [expr {$dbu / 2}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] + $rail_reach <= $bottom || [$box yMin] - $rail_reach >= $top
        || [$box xMax] <= $left || [$box xMin] >= $right} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set site_width [$site getWidth]
    set orient [$row getOrient]
    set origin_x [$box xMin]
    set origin_y [$box yMin]
    set end_x [$box xMax]
    odb::dbRow_destroy $row

    set west_sites [expr {($left - $rail_clear - $origin_x) / $site_width}]
    if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_width
    }
    set east_x [expr {$origin_x + (($right + $rail_clear - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {($end_x - $east_x) / $site_width}]
    if {$east_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $site_width
    }
}

puts [format "Keep-out: %.3f %.3f %.3f %.3f um" [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
    [expr {double($right) / $dbu}] [expr {double($top) / $dbu}]]
