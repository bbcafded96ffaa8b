# -----------------------------------------------------------------------------
# scan_order.tcl  Scan chains stitched again in clock tree order
# -----------------------------------------------------------------------------

# The placement stitch follows location, so neighbours in a chain sit on
# different leaves, and a bare QN to SI hop sees the skew between them. Here
# the flops of one leaf follow each other, and the leaves follow a depth-first
# walk of the built tree, so most hops see almost no skew.

set block [ord::get_db_block]
set chain_count 16

proc scan_repeater {inst} {
    return [expr {[$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"
                  && [llength [$inst getITerms]] <= 4}]
}

proc scan_distance {x0 y0 x1 y1} {
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# A first synchronizer stage samples a reset port, through buffers at most
proc samples_reset_port {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] in {rst_n csr_rst_n}}]
        }
        set next "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set buffer_input [[$candidate getInst] findITerm A]
                if {$buffer_input ne "NULL"} {
                    set next [$buffer_input getNet]
                }
            }
        }
        set net $next
    }
    return 0
}

# Nearest-neighbour path through the flops of one leaf, from the last stage
proc leaf_order {flops} {
    set ordered {}
    while {[llength $flops]} {
        set best 0
        set best_distance -1
        set index 0
        foreach entry $flops {
            set distance [scan_distance {*}$::scan_position {*}[lrange $entry 1 2]]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set entry [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend ordered $entry
        set ::scan_position [lrange $entry 1 2]
    }
    return $ordered
}

# Depth-first walk below a clock net: its own flops first, then each child
# buffer or clock gate, the nearest to the last stage first
proc tree_order {net leaf} {
    set flops {}
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set box [$inst getBBox]
        set output "NULL"
        if {[string match spare_* [$inst getName]]} {
            continue
        }
        if {[string match SDFH* $master] && $pin eq "CLK"} {
            lappend flops [list $inst [$box xCenter] [$box yCenter]]
            dict set ::scan_leaf $inst $leaf
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
        } elseif {[scan_repeater $inst]} {
            set output [[$inst findITerm Y] getNet]
        }
        if {$output ne "NULL"} {
            lappend children [list $output [$box xCenter] [$box yCenter]]
        }
    }

    set ordered [leaf_order $flops]
    while {[llength $children]} {
        set best 0
        set best_distance -1
        set index 0
        foreach entry $children {
            set distance [scan_distance {*}$::scan_position {*}[lrange $entry 1 2]]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set child [lindex $children $best 0]
        set children [lreplace $children $best $best]
        set ordered [concat $ordered [tree_order $child [incr ::scan_leaves]]]
    }
    return $ordered
}

# Centre of a port's pin
proc pin_point {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

# =============================================================================
# Flops in tree order
# =============================================================================

set ::scan_leaf {}
set ::scan_leaves 0
set sequences {}
foreach clock_port {clk csr_clk} {
    set ::scan_position [pin_point $clock_port]
    set root [[$block findBTerm $clock_port] getNet]
    dict set sequences $clock_port [tree_order $root [incr ::scan_leaves]]
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
set ordered_flops [expr {[llength [dict get $sequences clk]] + [llength [dict get $sequences csr_clk]]}]
if {$ordered_flops != $scan_flops} {
    error "scan_order.tcl: $ordered_flops of $scan_flops scan flops found below the clock ports"
}

# =============================================================================
# Chains
# =============================================================================

# clk flops in 15 equal runs of the walk, csr_clk flops in chain 15
set chains {}
set core [dict get $sequences clk]
set total [llength $core]
set runs [expr {$chain_count - 1}]
for {set run 0} {$run < $runs} {incr run} {
    set first [expr {$run * $total / $runs}]
    set last [expr {($run + 1) * $total / $runs - 1}]
    lappend chains [lrange $core $first $last]
}
lappend chains [dict get $sequences csr_clk]

# A chain may start inside its run, where that brings both ends nearer the
# north pins by more than the one extra hop from the run's end to its start
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set in_point [pin_point "scan_in\[$chain\]"]
    set out_point [pin_point "scan_out\[$chain\]"]
    set wrap [scan_distance {*}[lrange [lindex $members end] 1 2] {*}[lrange [lindex $members 0] 1 2]]
    set best 0
    set best_cost -1
    for {set start 0} {$start < [llength $members]} {incr start} {
        set cost [scan_distance {*}$in_point {*}[lrange [lindex $members $start] 1 2]]
        set before [expr {($start + [llength $members] - 1) % [llength $members]}]
        set cost [expr {$cost + [scan_distance {*}$out_point {*}[lrange [lindex $members $before] 1 2]]}]
        if {$start > 0} {
            set cost [expr {$cost + $wrap}]
        }
        if {$best_cost < 0 || $cost < $best_cost} {
            set best $start
            set best_cost $cost
        }
    }
    if {$best > 0} {
        set members [concat [lrange $members $best end] [lrange $members 0 $best-1]]
    }

    # A chain never ends on a synchronizer's first stage
    set members [lmap entry $members {lindex $entry 0}]
    set last [lindex $members end]
    if {[samples_reset_port $last]} {
        set members [lreplace $members end-1 end $last [lindex $members end-1]]
    }
    lset chains $chain $members
}

# =============================================================================
# Stitch
# =============================================================================

# Old scan inputs, with the repair buffers in front of them, are freed below
set freed {}
foreach inst [concat {*}$chains] {
    set iterm [$inst findITerm SI]
    if {[$iterm getNet] ne "NULL"} {
        lappend freed [[$iterm getNet] getName]
        $iterm disconnect
    }
}

set wire_length 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]

    # Scan input through the port's own buffer
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set port_loads [$previous getITerms]
    if {[llength $port_loads] == 1 && [scan_repeater [[lindex $port_loads 0] getInst]]} {
        set previous [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
    }

    set same_leaf 0
    set last_point [pin_point "scan_in\[$chain\]"]
    set last_leaf 0
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            $qn connect $previous
        }
        set box [$inst getBBox]
        set wire_length [expr {$wire_length + [scan_distance {*}$last_point [$box xCenter] [$box yCenter]]}]
        set last_point [list [$box xCenter] [$box yCenter]]
        if {[dict get $::scan_leaf $inst] == $last_leaf} {
            incr same_leaf
        }
        set last_leaf [dict get $::scan_leaf $inst]
    }

    # Scan output through the port's own buffer
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    set port_driver "NULL"
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal] && [scan_repeater [$iterm getInst]]} {
            set port_driver [[$iterm getInst] findITerm A]
        }
    }
    if {$port_driver ne "NULL"} {
        lappend freed [[$port_driver getNet] getName]
        $port_driver disconnect
        $port_driver connect $previous
    } else {
        lappend freed [$out_net getName]
        $scan_out disconnect
        $scan_out connect $previous
    }
    set wire_length [expr {$wire_length + [scan_distance {*}$last_point {*}[pin_point "scan_out\[$chain\]"]]}]

    set hops [expr {[llength $members] - 1}]
    puts [format "Scan chain %2d: %5d flops, %5d of %5d hops within a leaf" $chain [llength $members] $same_leaf $hops]
}

# =============================================================================
# Freed nets and buffers
# =============================================================================

# A net left without loads goes, and so does a buffer or inverter that drove
# it, after which its own input net is looked at in turn
set removed_nets 0
set removed_cells 0
for {set index 0} {$index < [llength $freed]} {incr index} {
    set net [$block findNet [lindex $freed $index]]
    if {$net eq "NULL"} {
        continue
    }
    if {[llength [$net getBTerms]]} {
        continue
    }
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} {
        continue
    }
    if {$driver ne "NULL"} {
        if {![scan_repeater $driver]} {
            continue
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        incr removed_cells
        if {$input ne "NULL"} {
            lappend freed [$input getName]
        }
    }
    odb::dbNet_destroy $net
    incr removed_nets
}

puts [format "Scan order: %d flops on %d clock nets, %.0f um of scan wire" \
    $ordered_flops $::scan_leaves [expr {double($wire_length) / [$block getDbUnitsPerMicron]}]]
puts "Scan order: $removed_cells buffers and $removed_nets nets left without loads removed"
