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

# Every SRAM gets a leaf buffer of its own beside its clock pin, in the
# channel 2 um off the pin edge. An SRAM clock pin loads 25 fF.
#
# Gated SRAMs (the 32 data macros behind their bank gates, the four event
# queue macros behind the queue gate) stay behind their own gate: the gate's
# output drives one feed buffer placed 3 um from the gate toward the mean of
# its SRAMs' clock pins, and the leaf buffers hang on that feed. A feed at the
# SRAMs left the gate driving up to 140 um of wire, which made all of a
# bank's registers up to 70 ps late. The gate then drives its
# register tree and one buffer, and a macro clock is never taken above its
# gate, where it would run every cycle (Kagu-RAU Design Review, DR-15).
# The feed is then delayed by buffers until the SRAMs are clocked no earlier
# than SRAM_LEAD ps before the mean of the registers behind the same gate
# (DR-16: an early SRAM clock costs its input paths their setup slack).
#
# The never-gated tag and replay-buffer SRAMs tap their original tree: one
# level above the net that feeds the nearest register leaf, and where that
# feed is over 30 um away, a second buffer beside the feed's own driver, fed
# one level higher again, drives the long wire. Their clock then arrives
# about one buffer ahead of the register leaves, which helps their output
# paths and keeps the 50 ps macro hold time from being paid in hold buffers.
set leaves_of {}
set sram_leaves 0
set leaf_cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set reach [expr {30 * $dbu}]
set ::sram_gate_groups {}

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

proc gate_driving {net} {
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
        return $driver
    }
    return "NULL"
}

# The leaf buffer of one SRAM, in the channel beside its clock pin
proc sram_leaf {inst_name pins feed index} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaf_cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
    set macro [$block findInst $inst_name]
    set pin_box [[$macro findITerm [lindex $pins 0]] getBBox]
    set macro_box [$macro getBBox]
    set offset [expr {2 * $dbu}]
    if {abs([$pin_box xCenter] - [$macro_box xMin]) < abs([$pin_box xCenter] - [$macro_box xMax])} {
        set x [expr {[$macro_box xMin] - $offset - [$leaf_cell getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + $offset}]
    }
    set net [add_buffer $leaf_cell "clkbuf_sram_$index" $feed $x [$pin_box yCenter]]
    foreach pin $pins {
        [$macro findITerm $pin] connect $net
    }
}

# SRAM clock pins by instance, and the instances by original clock net
set pins_of {}
set root_of {}
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin root_name
    dict lappend pins_of $inst_name $pin
    dict set root_of $inst_name $root_name
}

set gated {}
foreach inst_name [lsort [dict keys $pins_of]] {
    set root_name [dict get $root_of $inst_name]
    set root [$block findNet $root_name]
    if {$root eq "NULL"} {
        error "clock_finish.tcl: clock net $root_name is gone"
    }
    if {[gate_driving $root] ne "NULL"} {
        dict lappend gated $root_name $inst_name
    }
}

# Gated SRAMs: one feed buffer per gate output
set feed_count 0
dict for {root_name inst_names} $gated {
    set root [$block findNet $root_name]
    set gate [gate_driving $root]
    set sum_x 0
    set sum_y 0
    foreach inst_name $inst_names {
        set box [[[$block findInst $inst_name] findITerm [lindex [dict get $pins_of $inst_name] 0]] getBBox]
        incr sum_x [$box xCenter]
        incr sum_y [$box yCenter]
    }
    set count [llength $inst_names]
    set gate_box [$gate getBBox]
    set toward_x [expr {$sum_x / $count - [$gate_box xCenter]}]
    set toward_y [expr {$sum_y / $count - [$gate_box yCenter]}]
    set length [expr {max(1.0, hypot($toward_x, $toward_y))}]
    set step [expr {min($length, 3.0 * $dbu)}]
    set feed [add_buffer $leaf_cell "clkbuf_sram_gate_$feed_count" $root \
        [expr {round([$gate_box xCenter] + $toward_x * $step / $length)}] \
        [expr {round([$gate_box yCenter] + $toward_y * $step / $length)}]]
    foreach inst_name $inst_names {
        sram_leaf $inst_name [dict get $pins_of $inst_name] $feed $sram_leaves
        incr sram_leaves
    }
    lappend ::sram_gate_groups [list [$gate getName] $root_name "clkbuf_sram_gate_$feed_count" $inst_names]
    incr feed_count
}
puts "SRAM clock feeds behind gates: $feed_count gates, [llength [concat {*}[dict values $gated]]] SRAMs"

# Never-gated SRAMs: a tap on their own tree
foreach inst_name [lsort [dict keys $pins_of]] {
    set root_name [dict get $root_of $inst_name]
    if {[dict exists $gated $root_name]} {
        continue
    }
    set pins [dict get $pins_of $inst_name]
    if {![dict exists $leaves_of $root_name]} {
        set root [$block findNet $root_name]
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
    set upper [driver_of $feed]
    if {$best_distance > $reach && $upper ne "NULL" && [is_repeater $upper]} {
        set box [$upper getBBox]
        set feed [add_buffer $leaf_cell "clkbuf_sram_feed_$sram_leaves" [[$upper findITerm A] getNet] \
            [$box xCenter] [$box yCenter]]
    }
    if {[gate_driving $feed] ne "NULL"} {
        error "clock_finish.tcl: the tap of $inst_name lies on a gate output"
    }
    sram_leaf $inst_name $pins $feed $sram_leaves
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

# =============================================================================
# Gated SRAM clocks held to their registers
# =============================================================================

# A gate's SRAMs hang two buffers below it, while its registers lie deeper in
# the gate's tree. Buffers beside the feed delay the SRAM clocks until their
# mean arrival lies no more than KAGU_SRAM_LEAD ps before the mean arrival of
# the registers behind the same gate, at SS (Kagu-RAU Design Review, DR-16).
proc pin_names_of {inst_names} {
    set block [ord::get_db_block]
    set names {}
    foreach inst_name $inst_names {
        foreach iterm [[$block findInst $inst_name] getITerms] {
            if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
                lappend names "$inst_name/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $names
}

proc register_clock_pins {root} {
    set names {}
    foreach net [tree_nets $root] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                lappend names "[[$iterm getInst] getName]/CLK"
            }
        }
    }
    return $names
}

set sram_lead $::env(KAGU_SRAM_LEAD)
foreach group $::sram_gate_groups {
    lassign $group gate_name root_name feed_name inst_names
    set root [$block findNet $root_name]
    set registers [register_clock_pins $root]
    set srams [pin_names_of $inst_names]
    set delays 0
    set lead [expr {[mean_latency $registers clk] - [mean_latency $srams clk]}]
    set start_lead $lead
    set feed_net [[[$block findInst $feed_name] findITerm Y] getNet]
    set box [[$block findInst $feed_name] getBBox]
    set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
    while {$lead > $sram_lead && $delays < 8} {
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [$feed_net getName] -location $location \
            -buffer_name ${feed_name}_delay -net_name ${feed_name}_delay
        incr delays
        set feed_net [[[$block findInst $feed_name] findITerm Y] getNet]
        estimate_parasitics -placement
        set lead [expr {[mean_latency $registers clk] - [mean_latency $srams clk]}]
    }
    puts [format "SRAM feed %-20s %2d SRAMs behind %s: %4d registers, lead %.1f ps, %d delay buffers, lead %.1f ps" \
        $feed_name [llength $inst_names] $gate_name [llength $registers] $start_lead $delays $lead]
}
detailed_placement
estimate_parasitics -placement

# =============================================================================
# Early register leaves delayed
# =============================================================================

# The free registers of the core tree, the pseudo-LRU column among them, come
# out some 25 ps before the mean, while the deepest gated bank trees end 30 ps
# after it. A leaf whose registers arrive more than KAGU_LEAF_TRIM ps before
# the mean of all clk registers at SS gets a buffer ahead of its registers.
proc leaf_arrivals {} {
    set block [ord::get_db_block]
    set leaves {}
    foreach net [tree_nets [[$block findBTerm clk] getNet] 1] {
        set pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                lappend pins "[[$iterm getInst] getName]/CLK"
            }
        }
        if {[llength $pins] && [driver_of $net] ne "NULL" && [is_repeater [driver_of $net]]} {
            set known [mean_known $pins clk]
            if {[llength $known]} {
                dict set leaves [$net getName] [lindex $known 0]
            }
        }
    }
    return $leaves
}

# Registers whose gate has its enable held (no rising edge in the timer) have
# no arrival and are left out of the means; their number is printed.
proc mean_known {pins clock} {
    set total 0.0
    set count 0
    foreach name $pins {
        with_output_to_variable text {report_arrival -scene slow [get_pins $name]}
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            set total [expr {$total + ($early + $late) / 2.0}]
            incr count
        }
    }
    if {!$count} {
        return {}
    }
    return [list [expr {$total / $count}] $count]
}

set trim $::env(KAGU_LEAF_TRIM)
set leaves [leaf_arrivals]
set all_pins [lmap pin [get_pins -of_objects [all_registers -clock clk -cells] -filter "lib_pin_name == CLK"] {get_full_name $pin}]
lassign [mean_known $all_pins clk] register_mean timed_registers
puts [format "clk registers with an arrival: %d of %d" $timed_registers [llength $all_pins]]
set trimmed 0
dict for {net_name arrival} $leaves {
    if {$arrival < $register_mean - $trim} {
        set driver [driver_of [$block findNet $net_name]]
        set box [$driver getBBox]
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $net_name \
            -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] \
            -buffer_name clkbuf_trim -net_name clknet_trim
        incr trimmed
    }
}
detailed_placement
estimate_parasitics -placement
set leaves [leaf_arrivals]
set arrivals [lsort -real [dict values $leaves]]
puts [format "Early leaves: %d of %d delayed, register mean %.1f ps; leaf means now %.1f to %.1f ps" \
    $trimmed [dict size $leaves] $register_mean [lindex $arrivals 0] [lindex $arrivals end]]

# =============================================================================
# Late clocks for input capture registers
# =============================================================================

# The request ready register collects the request bits over the whole west
# edge, where release 1.2 holds the pins, and its leaf comes out some 60 ps
# before the port budgets' reference register on the routed tree: the path
# missed 1.2 GHz by 4.4 ps. Each register named in KAGU_LATE_CLOCKS gets that
# many delay buffers ahead of its clock pin; it launches only the ready
# output and the request admission, which keep over 200 ps.
foreach {name count} $::env(KAGU_LATE_CLOCKS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "clock_finish.tcl: no register $name for a late clock"
    }
    set box [$inst getBBox]
    set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [list $name/CLK] -location $location \
            -buffer_name clkbuf_late -net_name clknet_late
    }
    puts "Late clock: $name behind $count delay buffers"
}
detailed_placement
estimate_parasitics -placement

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
