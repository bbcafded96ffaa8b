# -----------------------------------------------------------------------------
# scan_enable_tree.tcl  Buffer tree of the scan enable
# -----------------------------------------------------------------------------

# scan_en reaches every scan flop and clock gate. It is untimed in layout, so
# the tree is built here by place: leaves drive up to 32 enable pins, branches
# up to 24 leaves, both placed at the middle of what they drive.

set db [ord::get_db]
set block [ord::get_db_block]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_R]
set branch_master [$db findMaster BUFx12f_ASAP7_75t_R]

# Enable pins of every scan flop and clock gate
set pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match ICG* $master]} {
        set box [$inst getBBox]
        lappend pins [list [$inst findITerm SE] [$box xCenter] [$box yCenter]]
    }
}

# The tree hangs from the port, behind its port buffer where it has one
set source [[$block findBTerm scan_en] getNet]
set loads [lmap iterm [$source getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] findITerm Y] ne "NULL"} {
    set source [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
set old_nets {}
foreach pin $pins {
    set net [[lindex $pin 0] getNet]
    if {$net ne $source && [$net getName] ni $old_nets} {
        lappend old_nets [$net getName]
    }
}

# Pins ordered in bands of 20 um, alternating in x, keep each group compact
proc by_place {entries} {
    set band_height [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set bands {}
    foreach entry $entries {
        dict lappend bands [expr {[lindex $entry 2] / $band_height}] $entry
    }
    set ordered {}
    set flip 0
    foreach band [lsort -integer [dict keys $bands]] {
        set row [lsort -integer -index 1 [dict get $bands $band]]
        if {$flip} {
            set row [lreverse $row]
        }
        set ordered [concat $ordered $row]
        set flip [expr {!$flip}]
    }
    return $ordered
}

# One buffer per group, at the group's centre, driving the group's pins
proc drive_groups {entries size master level source} {
    set block [ord::get_db_block]
    set drivers {}
    set count 0
    for {set first 0} {$first < [llength $entries]} {incr first $size} {
        set group [lrange $entries $first [expr {$first + $size - 1}]]
        set x 0
        set y 0
        foreach entry $group {
            set x [expr {$x + [lindex $entry 1]}]
            set y [expr {$y + [lindex $entry 2]}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]

        set name "scan_enable_${level}_$count"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $source
        foreach entry $group {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $net
        }
        $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        lappend drivers [list [$buffer findITerm A] $x $y]
        incr count
    }
    return $drivers
}

set leaves [drive_groups [by_place $pins] 32 $leaf_master leaf $source]
set branches [drive_groups [by_place $leaves] 24 $branch_master branch $source]

# Buffers of the old enable nets now drive nothing
while {[llength $old_nets]} {
    set net [$block findNet [lindex $old_nets 0]]
    set old_nets [lrange $old_nets 1 end]
    if {$net eq "NULL" || [llength [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            lappend old_nets [[$input getNet] getName]
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}
global_connect

puts "Scan enable tree: [llength $pins] pins, [llength $leaves] leaves, [llength $branches] branches"

# Spares come after the tree, so that no enable reaches the spare flops
source [file join [file dirname [info script]] spares.tcl]
