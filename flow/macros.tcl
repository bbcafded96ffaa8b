# -----------------------------------------------------------------------------
# macros.tcl  SRAM placement by region of the floorplan
# -----------------------------------------------------------------------------

# Regions are planned on a 291 x 208 um die and scale with the outline. Every
# macro takes R0 (pins west) or MY (pins east) so that its pins face a channel.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set scale_x     [expr {double([$die xMax] - [$die xMin]) / $dbu / 291.0}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# Stacked macros stand a row apart. Abutting, the lowest pin of the upper one
# lay 48 nm from the lower one's metal and could not be reached cleanly.
set stack_gap 0.54

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc index_after {word name} {
    if {![regexp "${word}\[^0-9\]*(\[0-9\]+)" $name -> index]} {
        error "macros.tcl: no $word index in $name"
    }
    return $index
}

# The pin column of every macro stands where the banks' columns stand against
# the M5 tracks (offset 12 nm, pitch 48 nm), which routed clean: with a track
# over the pins the router reaches them by a via whose M4 landing lies too near
# the macro's own supply stripes. An R0 macro moves west and an MY macro east,
# by 48 to 95 nm, so two macros back to back stand at least 96 nm apart, more
# than the 72 nm that their wide M4 needs.
proc place {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pitch [expr {round(0.048 * $dbu)}]
    set pin_edge [expr {round(0.018 * $dbu)}]
    set pin_width [expr {round(0.024 * $dbu)}]
    set width [[$inst getMaster] getWidth]
    set left [expr {round($x * $dbu)}]
    if {$orient eq "R0"} {
        set column [expr {$left - $pitch}]
        set column [expr {$column - (($column - $pin_edge) % $pitch + $pitch) % $pitch}]
        set left $column
    } else {
        set column [expr {$left + $width - $pin_width + $pitch}]
        set column [expr {$column + ($pitch - ($column - $pin_edge) % $pitch) % $pitch}]
        set left [expr {$column - $width + $pin_width}]
    }
    place_macro -macro_name [$inst getName] -location [list [expr {double($left) / $dbu}] $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# =============================================================================
# Data banks
# =============================================================================

# Banks 4 to 7 fill the south band, bank 0 the north band west of the
# keep-out column and banks 1 to 3 the north band east of it. Each bank is a
# slot with ways 0 and 1 on its west side and ways 2 and 3 on its east side,
# and its channel between them.
set slot_left {}
dict set slot_left 4 33.0
dict set slot_left 5 82.5
dict set slot_left 6 132.0
dict set slot_left 7 181.5
dict set slot_left 0 33.0
dict set slot_left 1 116.0
dict set slot_left 2 165.67
dict set slot_left 3 215.33
set slot_width 49.5

set data_macros [macros_of fakeram_256x64]
if {[llength $data_macros] != 32} {
    error "macros.tcl: [llength $data_macros] data macros, 32 planned"
}
foreach inst $data_macros {
    set name [$inst getName]
    set bank [index_after bank $name]
    set way [index_after way $name]
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]

    set left [expr {[dict get $slot_left $bank] * $scale_x}]
    set right [expr {([dict get $slot_left $bank] + $slot_width) * $scale_x - $width}]
    if {$bank >= 4} {
        set y [expr {$core_bottom + ($way % 2) * ($height + $stack_gap)}]
    } else {
        set y [expr {$core_top - $height - (1 - $way % 2) * ($height + $stack_gap)}]
    }
    if {$way < 2} {
        place $inst $left $y MY
    } else {
        place $inst $right $y R0
    }
}

# =============================================================================
# Tag RAMs
# =============================================================================

# One column at the east side of the west strip, pins toward the tag logic.
# Ways 0 and 1 stand on the bottom edge and ways 2 and 3 on the top edge, so
# the spine stays open on every layer. Stacked four high, the column closed
# M2 to M4 across the whole west side, and every request, response and event
# wire had to cross it on M6.
set tag_macros [macros_of fakeram7_256x34]
foreach inst $tag_macros {
    set way [index_after way [$inst getName]]
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {$way < 2} {
        set y [expr {$core_bottom + $way * ($height + $stack_gap)}]
    } else {
        set y [expr {$core_top - $height - (3 - $way) * ($height + $stack_gap)}]
    }
    place $inst [expr {33.0 * $scale_x - $width}] $y R0
}

# =============================================================================
# Event queue
# =============================================================================

# Two columns of two above the keep-out, facing their own channel: the low
# halves of the words on the west, the high halves on the east, and the two
# address halves stacked. The low column abuts the back of bank 0's east
# column and the high column that of bank 1, so the channel is 17 um wide:
# the register files' pins stand 0.144 um apart, and in a 12.7 um channel the
# router found no clean way into a third of them.
set queue_macros [macros_of fakeregfile_128x64]
foreach inst $queue_macros {
    set name [$inst getName]
    set half [index_after half $name]
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set y [expr {$core_top - $height - $half * ($height + $stack_gap)}]
    if {[string match *high* $name]} {
        place $inst [expr {116.0 * $scale_x - $width}] $y R0
    } else {
        place $inst [expr {82.5 * $scale_x}] $y MY
    }
}

# =============================================================================
# Replay buffer
# =============================================================================

# South-east corner, pins west into the channel toward the miss unit
foreach inst [macros_of fakeram7_64x256] {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    place $inst [expr {$core_right - $width}] $core_bottom R0
}
