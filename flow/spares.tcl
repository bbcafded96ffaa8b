# -----------------------------------------------------------------------------
# spares.tcl  Spare cell groups for metal-only changes
# -----------------------------------------------------------------------------

# Groups stand on a lattice of about 30 um over the core, wherever a row
# holds them clear of macros and the keep-out. A group placed in a port
# strip joins that strip's group, since the legalizer keeps other cells out.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# =============================================================================
# Group contents
# =============================================================================

# ASAP7 has no 2:1 mux, so AO22 stands in for it, with the group's inverter
# giving the complement of the select
set members {
    inv    INVx2_ASAP7_75t_R
    buf    BUFx2_ASAP7_75t_R
    nand2  NAND2x1_ASAP7_75t_R
    nor2   NOR2x1_ASAP7_75t_R
    and2   AND2x2_ASAP7_75t_R
    or2    OR2x2_ASAP7_75t_R
    xor2   XOR2x1_ASAP7_75t_R
    mux2   AO22x1_ASAP7_75t_R
    aoi22  AOI22x1_ASAP7_75t_R
    flop   SDFHx1_ASAP7_75t_R
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

set group_width [$tie_master getWidth]
dict for {function master_name} $members {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares.tcl: no cell $master_name"
    }
    set group_width [expr {$group_width + [$master getWidth]}]
}

# =============================================================================
# Places
# =============================================================================

# Macros with their halo and the keep-out with a margin are closed
set margin [expr {3 * $dbu}]
set closed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend closed [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend closed [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc overlaps {box left bottom right top} {
    lassign $box box_left box_bottom box_right box_top
    return [expr {$left < $box_right && $right > $box_left && $bottom < $box_top && $top > $box_bottom}]
}

# Row whose span holds the group at x, y
proc row_at {x y width} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x + $width <= [$box xMax]} {
            return $row
        }
    }
    return "NULL"
}

# Lattice points stand 10 um inside the core edges, so the outer ones fall
# into the 20 um port strips
set inset [expr {10 * $dbu}]
set pitch [expr {30 * $dbu}]
set span_x [expr {[$core dx] - 2 * $inset}]
set span_y [expr {[$core dy] - 2 * $inset}]
set columns [expr {max(2, round(double($span_x) / $pitch) + 1)}]
set rows    [expr {max(2, round(double($span_y) / $pitch) + 1)}]

set places {}
for {set row_index 0} {$row_index < $rows} {incr row_index} {
    set y [expr {[$core yMin] + $inset + $row_index * $span_y / ($rows - 1)}]
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + $inset + $column * $span_x / ($columns - 1) - $group_width / 2}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - $group_width)}]
        set row [row_at $x $y $group_width]
        if {$row eq "NULL"} {
            continue
        }
        set row_box [$row getBBox]
        set top [expr {[$row_box yMin] + [$row_box dy]}]
        set open 1
        foreach box $closed {
            if {[overlaps $box $x [$row_box yMin] [expr {$x + $group_width}] $top]} {
                set open 0
            }
        }
        if {$open} {
            set site_width [[$row getSite] getWidth]
            set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width}]
            lappend places [list $x [$row_box yMin] [$row getOrient]]
        }
    }
}

# Port strip that holds a point, if any
proc strip_at {x y width} {
    foreach group [[ord::get_db_block] getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x + $width <= [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return $group
            }
        }
    }
    return "NULL"
}

# =============================================================================
# Groups
# =============================================================================

set clock [[$block findBTerm clk] getNet]
set count 0
set in_strips 0
foreach place $places {
    lassign $place x y orient
    set prefix [format "spare_%02d" $count]
    set strip [strip_at $x $y $group_width]

    set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]

    dict for {function master_name} $members {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$function]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock
            } else {
                $iterm connect $tie_net
            }
        }
        lappend cells $inst
    }

    foreach inst $cells {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        if {$strip ne "NULL"} {
            $strip addInst $inst
        }
        # The flop stays free, since the tree builder stops at a dont_touch sink
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    $tie_net setDoNotTouch 1

    if {$strip ne "NULL"} {
        incr in_strips
    }
    incr count
}
global_connect

puts "Spares: $count groups of [expr {[dict size $members] + 1}] cells, $in_strips in port strips"
