# -----------------------------------------------------------------------------
# port_registers.tcl  Port registers held within 20 um of their edge
# -----------------------------------------------------------------------------

# Each port's register, found by the netlist, joins an inclusive region along
# the port's edge: the flop that drives an output port through buffers at
# most, and the flops within two cells of an input port. The units around
# them place freely.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set depth 20.0
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]

# The east region starts above the replay buffer, as the east pins do
set east_bottom 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set east_bottom [expr {double([[$inst getBBox] yMax]) / $dbu + 2.0}]
    }
}
if {$east_bottom == 0.0} {
    error "port_registers.tcl: no replay buffer placed"
}

proc is_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs [[$iterm getMTerm] getName]
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs [[$iterm getMTerm] getName]
        }
    }
    return [expr {$inputs eq "A" && $outputs eq "Y"}]
}

# Flops whose data pin lies within two cells of the net
proc flops_after {net levels} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            }
        } elseif {$levels > 0 && ![[$inst getMaster] isBlock]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[flops_after [$output getNet] [expr {$levels - 1}]]
                }
            }
        }
    }
    return $found
}

# The flop that drives the net, through buffers and inverters
proc flop_before {net} {
    for {set step 0} {$step < 4} {incr step} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return "NULL"
        }
        if {[is_flop $driver]} {
            return $driver
        }
        if {![is_repeater $driver]} {
            return "NULL"
        }
        set net [[$driver findITerm A] getNet]
    }
    return "NULL"
}

proc edge_region {name box ports} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set members {}
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        set net [$bterm getNet]
        set matched 0
        foreach pattern $ports {
            if {[string match $pattern $port]} {
                set matched 1
            }
        }
        if {$net eq "NULL" || !$matched} {
            continue
        }
        if {[$bterm getIoType] eq "INPUT"} {
            set flops [flops_after $net 2]
        } else {
            set flops [flop_before $net]
        }
        foreach inst $flops {
            if {$inst ne "NULL" && [$inst getGroup] eq "NULL"} {
                dict set members [$inst getName] $inst
            }
        }
    }
    if {![dict size $members]} {
        error "port_registers.tcl: no register for the ports $ports"
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box {expr {round($value * $dbu)}}] left bottom right top
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region $name]
    dict for {inst_name inst} $members {
        $group addInst $inst
    }
    puts [format "Port registers %-12s %5d flops" $name [dict size $members]]
}

set west  [list $core_left $core_bottom [expr {$core_left + $depth}] $core_top]
set east  [list [expr {$core_right - $depth}] $east_bottom $core_right $core_top]
set north [list $core_left [expr {$core_top - $depth}] $core_right $core_top]

edge_region west_ports  $west  {req_* rsp_* evt_*}
edge_region east_ports  $east  {fill_* wb_* miss_*}
edge_region north_ports $north {axil_*}

# =============================================================================
# Pseudo-LRU registers beside the tag column
# =============================================================================

# The 768 pseudo-LRU registers of u_tag take their write enable from the hit
# compare of the tag SRAMs' read data, and the victim choice reads them. Left
# free, placement drew them 200 um east of the tag column in release 1.1,
# which cost the SRAM output paths into them their slack. They join an
# inclusive region in the middle band just east of the tag column, between the
# lower and upper tag SRAMs, as the port registers are kept by their pins.
set tag_right 0.0
set band_bottom 0.0
set band_top 1.0e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_256x34"} {
        continue
    }
    set box [$inst getBBox]
    set tag_right [expr {max($tag_right, double([$box xMax]) / $dbu)}]
    if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
        set band_bottom [expr {max($band_bottom, double([$box yMax]) / $dbu)}]
    } else {
        set band_top [expr {min($band_top, double([$box yMin]) / $dbu)}]
    }
}
if {$tag_right == 0.0 || $band_top > $core_top} {
    error "port_registers.tcl: the tag column is not placed"
}
set lru_members {}
foreach inst [$block getInsts] {
    if {[string match {u_tag.lru\\\[*} [$inst getName]] && [is_flop $inst] && [$inst getGroup] eq "NULL"} {
        lappend lru_members $inst
    }
}
if {[llength $lru_members] != 768} {
    error "port_registers.tcl: [llength $lru_members] pseudo-LRU registers, 768 planned"
}
set lru_box [list [expr {$tag_right + 0.5}] [expr {$band_bottom + 2.0}] [expr {$tag_right + 33.0}] [expr {$band_top - 2.0}]]
set region [odb::dbRegion_create $block lru_registers]
$region setRegionType INCLUSIVE
lassign [lmap value $lru_box {expr {round($value * $dbu)}}] left bottom right top
odb::dbBox_create $region $left $bottom $right $top
set group [odb::dbGroup_create $region lru_registers]
foreach inst $lru_members {
    $group addInst $inst
}
puts [format "Pseudo-LRU registers %5d flops in %.1f %.1f %.1f %.1f um" [llength $lru_members] {*}$lru_box]
