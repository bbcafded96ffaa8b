# -----------------------------------------------------------------------------
# clock_finish.tcl  SRAM clocks, CSR clock balance, wire rule, repair
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_repeater {inst} {
    return [expr {[$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"
                  && [llength [$inst getITerms]] <= 4}]
}

# Nets of the tree below a root net, through buffers and, if asked, clock gates
proc tree_nets {root {through_gates 0}} {
    set found {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            set output "NULL"
            if {[is_repeater $inst]} {
                set output [[$inst findITerm Y] getNet]
            } elseif {$through_gates && [string match ICG* [[$inst getMaster] getName]]
                      && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
            }
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
    return $found
}

proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
            && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

# =============================================================================
# SRAM clock pins on the register tree
# =============================================================================

# Each SRAM gets a leaf buffer of its own beside its clock pin, fed one level
# above the net that feeds the nearest register leaf under its original root.
# Its clock then arrives one buffer ahead of the register leaves, which covers
# the heavier pin and wire of the macro and keeps its 50 ps hold time from
# being paid in hold buffers. Gated SRAMs stay behind their gate. An SRAM
# clock pin loads 25 fF, so where that feed is over 30 um away a second
# buffer beside the feed's own driver, fed one level higher again, drives
# the long wire.
set leaves_of {}
set sram_leaves 0
set leaf_cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set reach [expr {30 * $dbu}]

proc add_buffer {master name input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "clknet_[string range $name 7 end]"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

foreach inst_name [lsort -unique [lmap entry $::sram_clock_pins {lindex $entry 0}]] {
    set pins {}
    foreach entry $::sram_clock_pins {
        if {[lindex $entry 0] eq $inst_name} {
            lappend pins [lindex $entry 1]
            set root_name [lindex $entry 2]
        }
    }
    if {![dict exists $leaves_of $root_name]} {
        set root [$block findNet $root_name]
        if {$root eq "NULL"} {
            error "clock_finish.tcl: clock net $root_name is gone"
        }
        set leaves {}
        foreach net [tree_nets $root] {
            if {[drives_registers $net] && [driver_of $net] ne "NULL" && [is_repeater [driver_of $net]]} {
                lappend leaves $net
            }
        }
        if {![llength $leaves]} {
            error "clock_finish.tcl: $root_name has no buffered register leaf"
        }
        dict set leaves_of $root_name $leaves
    }

    set macro [$block findInst $inst_name]
    set pin_box [[$macro findITerm [lindex $pins 0]] getBBox]
    set macro_box [$macro getBBox]
    set best "NULL"
    set best_distance 0
    foreach net [dict get $leaves_of $root_name] {
        set box [[driver_of $net] getBBox]
        set distance [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set feed [[[driver_of $best] findITerm A] getNet]
    set tap [driver_of $feed]
    if {$tap ne "NULL" && [is_repeater $tap]} {
        set box [$tap getBBox]
        set best_distance [expr {abs([$box xCenter] - [$pin_box xCenter]) + abs([$box yCenter] - [$pin_box yCenter])}]
        set feed [[$tap findITerm A] getNet]
    }

    # The last buffer stands in the channel, 2 um off the pin edge
    set offset [expr {2 * $dbu}]
    if {abs([$pin_box xCenter] - [$macro_box xMin]) < abs([$pin_box xCenter] - [$macro_box xMax])} {
        set x [expr {[$macro_box xMin] - $offset - [$leaf_cell getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + $offset}]
    }
    set upper [driver_of $feed]
    if {$best_distance > $reach && $upper ne "NULL" && [is_repeater $upper]} {
        set box [$upper getBBox]
        set feed [add_buffer $leaf_cell "clkbuf_sram_feed_$sram_leaves" [[$upper findITerm A] getNet] \
            [$box xCenter] [$box yCenter]]
    }
    set net [add_buffer $leaf_cell "clkbuf_sram_$sram_leaves" $feed $x [$pin_box yCenter]]
    foreach pin $pins {
        [$macro findITerm $pin] connect $net
    }
    incr sram_leaves
}
global_connect
detailed_placement
puts "SRAM clock leaves: $sram_leaves buffers for [llength $::sram_clock_pins] pins"

# Long clock wires, the SRAM feeds among them, get buffers
repair_clock_nets
detailed_placement

# =============================================================================
# Constraints of the built tree
# =============================================================================

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(KAGU_FLOW_SDC)
estimate_parasitics -placement

# =============================================================================
# csr_clk balanced to clk
# =============================================================================

# The CSR tree has 95 registers and comes out some 200 ps earlier than the core
# tree, while the AXI4-Lite slave and the CSR block exchange timed toggles. A
# chain of clock buffers at its root brings the mean arrival of csr_clk at the
# registers that cross up to that of clk.
proc crossing_pins {from_clock to_clock} {
    set receivers {}
    foreach cell [all_registers -clock $to_clock -cells] {
        dict set receivers [get_full_name $cell] 1
    }
    set clock_pins {}
    set data [get_fanout -from [get_pins -of_objects [all_registers -clock $from_clock -cells] -filter "direction == output"] \
        -endpoints_only -flat]
    foreach pin $data {
        set cell [get_cells -of_objects $pin]
        if {[dict exists $receivers [get_full_name $cell]]} {
            dict set clock_pins [get_full_name [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]] 1
        }
    }
    return [dict keys $clock_pins]
}

proc mean_latency {pins clock} {
    set total 0.0
    foreach name $pins {
        with_output_to_variable text {report_arrival -scene slow [get_pins $name]}
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            error "clock_finish.tcl: no $clock arrival at $name"
        }
        set total [expr {$total + ($early + $late) / 2.0}]
    }
    return [expr {$total / [llength $pins]}]
}

set core_side [concat [crossing_pins csr_clk clk] [crossing_pins clk csr_clk]]
set core_side [lsort -unique [lmap name $core_side {if {[string match u_axil.* $name]} continue; set name}]]
set csr_side [lmap pin [get_pins -of_objects [all_registers -clock csr_clk -cells] -filter "lib_pin_name == CLK"] {get_full_name $pin}]

set chain_cell BUFx12_ASAP7_75t_L
set chain_length 0
set gap [expr {[mean_latency $core_side clk] - [mean_latency $csr_side csr_clk]}]
puts [format "csr_clk: %d crossing clk registers, %.1f ps behind clk" [llength $core_side] $gap]
set port_box [[lindex [[$block findBTerm csr_clk] getBPins] 0] getBBox]
while {$gap > 8.0 && $chain_length < 24} {
    set root [[$block findBTerm csr_clk] getNet]
    set location [list [expr {double([$port_box xCenter]) / $dbu}] [expr {double([$port_box yMin]) / $dbu - 4.0 - $chain_length * 0.6}]]
    insert_buffer -buffer_cell $chain_cell -net [$root getName] -location $location \
        -buffer_name csr_clk_balance -net_name csr_clk_balance
    incr chain_length
    estimate_parasitics -placement
    set gap [expr {[mean_latency $core_side clk] - [mean_latency $csr_side csr_clk]}]
}
puts [format "csr_clk: %d balance buffers, %.1f ps left" $chain_length $gap]

# Budgets again, from the balanced trees
source $::env(KAGU_FLOW_SDC)

# =============================================================================
# Clock wire rule
# =============================================================================

# Trunk nets, which drive no register or SRAM, route at twice the width and
# spacing on the clock layers
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set trunks 0
foreach clock_port {clk csr_clk} {
    foreach net [tree_nets [[$block findBTerm $clock_port] getNet] 1] {
        if {[drives_registers $net]} {
            continue
        }
        set sram_load 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set sram_load 1
            }
        }
        if {!$sram_load && ![llength [$net getBTerms]]} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunks
        }
    }
}
puts "Clock trunk nets on the wide rule: $trunks"

source $::env(KAGU_FLOW_DIR)/scan_order.tcl

# =============================================================================
# Repair against the built tree
# =============================================================================

estimate_parasitics -placement
repair_timing_helper

# The repair can rewrite an input port's buffer into the logic behind it.
# Such a port gets a buffer again beside its first load, because the top and
# the timing models expect a buffer or inverter behind every input.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set mended {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    set logic [lmap iterm $loads {if {[is_repeater [$iterm getInst]]} continue else {set iterm}}]
    if {![llength $logic]} {
        continue
    }
    set first [[lindex $logic 0] getInst]
    set name "port_buffer_[llength $mended]"
    set buffer [odb::dbInst_create $block $port_buffer_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    $buffer setLocation {*}[$first getLocation]
    $buffer setPlacementStatus PLACED
    if {[$first getGroup] ne "NULL"} {
        [$first getGroup] addInst $buffer
    }
    lappend mended [$bterm getName]
}
global_connect
puts "Input ports given a buffer again: [llength $mended] [join $mended]"

detailed_placement
check_placement
estimate_parasitics -placement

source $::env(KAGU_FLOW_DIR)/timing_summary.tcl
set summary [timing_summary]
puts $summary

set report $::env(REPORTS_DIR)/4_cts_timing.rpt
set channel [open $report w]
puts $channel $summary
close $channel
report_clock_skew -scenes slow >> $report
report_clock_skew -scenes fast >> $report
report_clock_latency -clocks {clk csr_clk} -scenes slow >> $report
report_checks -path_delay max -group_path_count 30 -format end >> $report
report_checks -path_delay min -group_path_count 30 -format end >> $report
report_checks -to [get_pins -hierarchical *gate.u_cell/ENA] -group_path_count 30 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} >> $report

write_def $::env(RESULTS_DIR)/4_cts.def
