# -----------------------------------------------------------------------------
# eco.tcl  Metal-only ECO of release 1.2 on spare cells
# -----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
set base     $::env(ECO_BASE_DIR)
set results  $::env(RESULTS_DIR)
set reports  $::env(REPORTS_DIR)
set project  [file normalize [file join [file dirname [info script]] ..]]

# =============================================================================
# Final database of release 1.1 at the slow corner
# =============================================================================

source $project/flow/libraries.tcl
define_corners slow
read_corner_libraries $platform slow
read_db $base/6_final.odb
source $platform/setRC.tcl
read_sdc $base/6_final.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The routing layers and capacity of the flow's global route; the incremental
# global route sees every change from here on
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10
global_route -start_incremental

# Slack of 1.1 on its own extracted wires picks the input to force
define_process_corner -ext_model_index 0 SS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco_base_slow.spef
read_spef $results/eco_base_slow.spef

# Nets that carry the terms the change joins, from scripts/eco_nets
source $results/eco_nets.tcl

# =============================================================================
# Queries
# =============================================================================

# Registers by their RTL name, without escapes and the synthesis suffix
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set dollar [string first "\$" $name]
    if {$dollar > 0} {
        dict set registers [string range $name 0 [expr {$dollar - 1}]] $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name"
    }
    return [dict get $::registers $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# The driver's place of a net
proc driver_place {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    error "eco: net [$net getName] has no driver"
}

# Arrival and setup slack of a net at its driver, in ps, and the drive
# strength of the driver (the x number of an ASAP7 cell name, xp33 being
# 0.33)
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set arrival [get_property $pin arrival_max]
            set slack [get_property $pin slack_max]
            set strength 1.0
            if {[regexp {x(p?)(\d+)} [[$inst getMaster] getName] -> fraction number]} {
                set strength [expr {$fraction eq "p" ? double("0.$number") : double($number)}]
            }
            return [list [expr {$arrival eq "" ? 0.0 : $arrival}] [expr {$slack eq "" ? 1e6 : $slack}] $strength]
        }
    }
    return [list 0.0 1e6 1.0]
}

# Of the nets proved to carry a term in a polarity, the earliest once
# loaded that keeps a floor of setup slack on its own paths; failing that,
# the one that keeps the most. A load 50 um away costs about 100 ps over the
# driver's strength in x, more for each new load already taken.
proc term_net {term polarity near floor} {
    set best ""
    set fallback ""
    foreach choice $::eco_net($term) {
        lassign $choice name found
        if {$found != $polarity} {
            continue
        }
        set net [$::block findNet $name]
        if {[llength [$net getBTerms]] > 0} {
            continue
        }
        lassign [net_driver $net] arrival slack strength
        set far [expr {double([distance [driver_place $net] $near]) / $::dbu}]
        set taps [expr {[dict exists $::taps $name] ? [dict get $::taps $name] : 0}]
        set cost [expr {100.0 * (1 + $taps) / $strength * max($far, 20.0) / 50.0}]
        if {$slack - $cost >= $floor && ($best eq "" || $arrival + $cost < [lindex $best 1])} {
            set best [list $net [expr {$arrival + $cost}]]
        }
        if {$fallback eq "" || $slack - $cost > [lindex $fallback 1]} {
            set fallback [list $net [expr {$slack - $cost}]]
        }
    }
    set pick [expr {$best ne "" ? $best : $fallback}]
    if {$pick eq ""} {
        error "eco: no net carries $term in polarity $polarity"
    }
    set net [lindex $pick 0]
    dict incr ::taps [$net getName]
    return $net
}
set taps [dict create]

# A spare is free while its output drives nothing
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
                return 0
            }
        }
    }
    return [expr {![dict exists $::used [$inst getName]]}]
}

# =============================================================================
# The change
# =============================================================================

set rdata0 [register {u_csr.ack_rdata[0]}]
set rdata1 [register {u_csr.ack_rdata[1]}]
set rdata2 [register {u_csr.ack_rdata[2]}]
set write  [register u_axil.req_write]
set stray  [register {u_csr.count_pulse[6]}]
set excess0 [register {u_csr.excess_step[0]}]
set excess1 [register {u_csr.excess_step[1]}]

# The read register's data input is late (34 to 55 ps of setup at SS in
# 1.1), and every spare group lies over 40 um from the register block, so no
# new gate goes in series with it. Each bit's last gate is an OAI whose
# first group ORs the register's own QN with the load enable; a read always
# loads, so forcing that group low makes the bit read 1. ID bit 0 reads 0
# once the decoded ID word no longer reaches its cone: that pin takes a
# constant, the output of a spare inverter whose input is tied low.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: net [$net getName] has no driver"
}

# The last gate's pin on the register's QN and its partner in the same group
proc hold_group {register} {
    set gate [driver_of [pin_net $register D]]
    set feedback [pin_net $register QN]
    foreach iterm [$gate getITerms] {
        if {[$iterm getNet] eq $feedback} {
            set pin [[$iterm getMTerm] getName]
            set partner [string map {1 2 2 1} $pin]
            if {![string match {OAI2[12]*} [[$gate getMaster] getName]] || ![string match A? $pin]} {
                error "eco: [$gate getName] is not the OAI that holds [$register getName]"
            }
            return [list $gate $pin $partner [pin_net $gate $partner]]
        }
    }
    error "eco: [$gate getName] does not hold [$register getName]"
}

# Cells in the fan-in of a pin, up to a depth, registers excluded
proc fan_in {iterm depth} {
    set cells [dict create]
    set front [list [$iterm getNet]]
    for {set level 0} {$level < $depth} {incr level} {
        set next {}
        foreach net $front {
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set inst [$driver getInst]
                if {[dict exists $cells [$inst getName]] || [string match SDFH* [[$inst getMaster] getName]]} {
                    continue
                }
                dict set cells [$inst getName] $inst
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set front $next
    }
    return $cells
}

# ID bit 0: the OR gate on the last gate's B pin, and its input with the
# most slack, which is forced high to make the bit read 0
set last0 [driver_of [pin_net $rdata0 D]]
set bit0_gate [driver_of [pin_net $last0 B]]
if {![string match OR* [[$bit0_gate getMaster] getName]]} {
    error "eco: [$bit0_gate getName] on the B pin of [$last0 getName] is not an OR gate"
}
set bit0_pin ""
foreach iterm [$bit0_gate getITerms] {
    if {[$iterm isInputSignal]} {
        set slack [get_property [get_pins [$bit0_gate getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$bit0_pin eq "" || $slack > $bit0_slack} {
            set bit0_pin $iterm
            set bit0_slack $slack
        }
    }
}
lassign [hold_group $rdata1] last1 bit1_pin bit1_partner bit1_enable
lassign [hold_group $rdata2] last2 bit2_pin bit2_partner bit2_enable

# Three groups, each by the cells that it joins: one for the ID bits, one
# for STATUS bit 2, one for the flag and its register. ASAP7's flip-flops
# give QN alone, so an inverter gives the flag back.
#
# ID bit 0 is forced through its OR gate whenever the ID word is addressed:
# a write, a reset or an idle cycle then gives the same next state as
# before, since the OR input is already high for each of them. For bits 1
# and 2 the group takes the register's QN while the enable is low, and
# with the enable high it is low on a read (no write performed, no reset)
# of the word. The reset comes from its registers and the core reset's
# buffer tree, since the net that ORs them lies on the counters' critical
# path, and the late terms (enable, write performed) enter last.
#
#   id_word = INV(!word_id)
#   force0  = OR2(input as before, id_word)         ID bit 0 reads 0
#
#   settled = AOI22(core, !csr_delayed, 0, 0)
#   calm    = NOR2(settled, csr_in_reset)           no reset
#   other   = NAND2(calm, id_word)                  id_word from the bit 0 group
#   keep1   = OR2(other, write_now)                 low on a read of ID
#   hold1   = AO22(QN, !enable, enable, keep1)      ID bit 1 reads 1
#   calm_cp = BUF(calm)                             for the STATUS group
#
#   shown   = NOR2(!word_status, flag_far)          STATUS addressed with the flag set
#   other   = NAND2(calm_cp, shown)
#   keep2   = OR2(other, write_now)                 low on a read of STATUS with the flag set
#   disable = INV(enable)
#   hold2   = AO22(QN, disable, enable, keep2)      STATUS bit 2 reads the flag
#
#   flag    = INV(flag QN)
#   far     = BUF(flag QN)                          the far loads: STATUS, the scan chain
#   counted = OR2(stray, excess0)
#   quiet   = NOR2(counted, excess1)
#   fabric  = NAND2(quiet, quiet)                   STRAY_FILLS or EXCESS_CREDITS counts
#   next    = AO22(flag, keep, fabric, core)        keep = core and no clear
set groups {
    id     {rdata1} {
        aoi22 eco_settled   {A1 core        A2 delayed_qn}
        nor2  eco_calm_read {A eco_settled  B csr_in_reset}
        nand2 eco_id_other  {A eco_calm_read B eco_id_word}
        or2   eco_id_keep   {A eco_id_other B write_now}
        mux2  eco_id_hold   {A1 rdata1_qn   A2 not_enable    B1 enable       B2 eco_id_keep}
        buf   eco_calm_copy {A eco_calm_read}
    }
    id0    {bit0} {
        inv   eco_id_word   {A not_word_id}
        or2   eco_id_force0 {A bit0_input   B eco_id_word}
    }
    status {rdata2} {
        nor2  eco_shown     {A not_word_status B eco_flag_far}
        nand2 eco_status_other {A eco_calm_copy B eco_shown}
        or2   eco_status_keep {A eco_status_other B write_now}
        inv   eco_status_enable_n {A enable}
        mux2  eco_status_hold {A1 rdata2_qn A2 eco_status_enable_n B1 enable B2 eco_status_keep}
    }
    flag   {stray rdata2 core} {
        flop  eco_flag_qn   {}
        inv   eco_flag      {A eco_flag_qn}
        buf   eco_flag_far  {A eco_flag_qn}
        or2   eco_counted   {A stray        B excess0}
        nor2  eco_quiet     {A eco_counted  B excess1}
        nand2 eco_fabric    {A eco_quiet    B eco_quiet}
        mux2  eco_flag_next {A1 eco_flag    A2 keep          B1 eco_fabric   B2 core}
    }
}

set places [dict create bit0 [centre $bit0_gate] rdata0 [centre $rdata0] rdata1 [centre $rdata1] rdata2 [centre $rdata2] \
    stray [centre $stray] core [driver_place [$block findNet [lindex [lindex $eco_net(core) 0] 0]]]]

# The nearest group that holds every function free
proc nearest_group {functions near} {
    set best ""
    foreach inst [$::block getInsts] {
        if {![regexp {^(spare_\d+)_tielo$} [$inst getName] -> group]} {
            continue
        }
        set free 1
        foreach function $functions {
            set member [$::block findInst ${group}_$function]
            if {$member eq "NULL" || ![spare_free $member]} {
                set free 0
            }
        }
        set far [distance [centre $inst] $near]
        if {$free && ($best eq "" || $far < [lindex $best 1])} {
            set best [list $group $far]
        }
    }
    if {$best eq ""} {
        error "eco: no group holds $functions free"
    }
    return [lindex $best 0]
}

# Signals: a net of 1.1, or a new net named eco_*
set signals [dict create]
proc signal_net {signal} {
    if {![dict exists $::signals $signal]} {
        dict set ::signals $signal [odb::dbNet_create $::block $signal]
    }
    return [dict get $::signals $signal]
}

dict set signals bit0_input [$bit0_pin getNet]
dict set signals rdata1_qn  [pin_net $rdata1 QN]
dict set signals rdata2_qn  [pin_net $rdata2 QN]

# The registers' own QN outputs join their copies, in the polarity of each
# term
foreach {term register polarity} [list stray $stray 0 excess0 $excess0 0 excess1 $excess1 0 \
        csr_reset [register u_csr_reset.stage2] 1 csr_delayed [register u_csr.csr_reset_delayed] 0] {
    lappend eco_net($term) [list [[pin_net $register QN] getName] $polarity]
}

# Terms of 1.1 with the slack, in ps, that a tap must leave on their own
# paths: 60 where copies abound, 30 for the write performed, whose copies
# are late and whose early ones lie on the counters' paths
set terms {
    csr_in_reset    {csr_reset 1 60}
    delayed_qn      {csr_delayed 0 60}
    write_now       {write_now 1 30}
    stray           {stray 1 60}
    excess0         {excess0 1 60}
    excess1         {excess1 1 60}
    enable          {enable 1 60}
    not_enable      {enable 0 60}
    not_word_id     {word_id 0 60}
    not_word_status {word_status 0 60}
    keep            {keep 1 60}
    core            {core 1 60}
}

# A pin leaves its net for another; dont_touch nets (the spares' ties) keep
# their setting
set touched {}
proc move_pin {iterm net} {
    lappend ::touched [$net getName]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched [$old getName]
        set keep_touch [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $keep_touch
    }
    $iterm connect $net
}

# Groups first, then their gates, so that a signal made in one group is
# there for the next
set used [dict create]
set mapping {}
set chosen [dict create]
set group_terms [dict create]
foreach {name joins gates} $groups {
    set near [centroid [lmap join $joins {dict get $places $join}]]
    set group [nearest_group [lmap {function output inputs} $gates {set function}] $near]
    dict set chosen $name $group
    foreach {function output inputs} $gates {
        set spare [$block findInst ${group}_$function]
        dict set used [$spare getName] $function
        lappend mapping [list [$spare getName] $output $name]
        $spare setDoNotTouch 0
        set out_pin [expr {$function eq "flop" ? "QN" : "Y"}]
        move_pin [$spare findITerm $out_pin] [signal_net $output]
    }
}
foreach {name joins gates} $groups {
    set group [dict get $chosen $name]
    foreach {function output inputs} $gates {
        set spare [$block findInst ${group}_$function]
        foreach {pin signal} $inputs {
            if {[dict exists $terms $signal]} {
                # A term takes one net in each group
                if {![dict exists $group_terms $group,$signal]} {
                    lassign [dict get $terms $signal] term polarity floor
                    dict set group_terms $group,$signal [term_net $term $polarity [centre $spare] $floor]
                }
                set net [dict get $group_terms $group,$signal]
            } else {
                set net [signal_net $signal]
            }
            move_pin [$spare findITerm $pin] $net
        }
    }
}
set flag_flop [$block findInst [dict get $chosen flag]_flop]
set flag_place [centre $flag_flop]

# The new inputs of the read path and the flag's register
move_pin $bit0_pin [signal_net eco_id_force0]
foreach pin [list $bit1_pin $bit1_partner] {
    move_pin [$last1 findITerm $pin] [signal_net eco_id_hold]
}
foreach pin [list $bit2_pin $bit2_partner] {
    move_pin [$last2 findITerm $pin] [signal_net eco_status_hold]
}
move_pin [$flag_flop findITerm D] [signal_net eco_flag_next]
puts [format "eco: ID bit 0 forced through %s/%s, bits 1 and 2 are held through %s and %s; groups %s" \
    [[$bit0_pin getInst] getName] [[$bit0_pin getMTerm] getName] [$last1 getName] [$last2 getName] $chosen]

# =============================================================================
# Scan chain
# =============================================================================

# The flag's register joins the clk chain hop that it lengthens least: its
# scan input takes the net of the hop's first flop, the hop's second flop
# takes its output, and its enable the second flop's enable net.
proc clock_of {inst} {
    set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
    return [lmap clock $clocks {get_name $clock}]
}

set best ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] || [string match spare_* [$inst getName]]} {
        continue
    }
    set scan_in [[$inst findITerm SI] getNet]
    if {$scan_in eq "NULL"} {
        continue
    }
    set source ""
    foreach iterm [$scan_in getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} {
            set source [$iterm getInst]
        }
    }
    if {$source eq ""} {
        continue
    }
    set cost [expr {[distance [centre $source] $flag_place] + [distance $flag_place [centre $inst]]
                    - [distance [centre $source] [centre $inst]]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
        if {[clock_of $inst] eq "clk" && [clock_of $source] eq "clk"} {
            set best [list $cost $source $inst]
        }
    }
}
lassign $best cost chain_source chain_sink
set hop_net [[$chain_sink findITerm SI] getNet]
set enable_net [[$chain_sink findITerm SE] getNet]
move_pin [$flag_flop findITerm SI] $hop_net
move_pin [$flag_flop findITerm SE] $enable_net
move_pin [$chain_sink findITerm SI] [signal_net eco_flag_far]
puts [format "eco: scan hop %s -> %s -> %s, %.1f um longer" [$chain_source getName] [$flag_flop getName] \
    [$chain_sink getName] [expr {double($cost) / $dbu}]]

# The spares keep their dont_touch, so that no later repair resizes them
foreach name [dict keys $used] {
    [$block findInst $name] setDoNotTouch 1
}

# =============================================================================
# Spare map
# =============================================================================

set channel [open $reports/eco_spares.txt w]
puts $channel [format "%-16s %-8s %-20s %-8s %s" spare function net role place_um]
foreach entry $mapping {
    lassign $entry name output role
    set place [centre [$block findInst $name]]
    puts $channel [format "%-16s %-8s %-20s %-8s %s" $name [dict get $used $name] $output $role \
        [format "%.1f,%.1f" [expr {double([lindex $place 0]) / $dbu}] [expr {double([lindex $place 1]) / $dbu}]]]
}
close $channel
puts "eco: [llength $mapping] spare cells used"

# =============================================================================
# Routes of the changed nets
# =============================================================================

# Every net whose pins changed is routed again, the tie nets that the
# spares left among them; no other wire moves. Each new or changed net must
# have one driver and a load.
set rerouted {}
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set drivers 0
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers + [llength [$net getBTerms]] == 0 || ($drivers == 1 && $loads == 0 && ![string match spare_*_low $name])} {
        error "eco: net $name has $drivers drivers and $loads loads"
    }
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    error "eco: $violations router violations after the incremental route"
}
global_connect

set channel [open $reports/eco_nets_rerouted.txt w]
puts $channel [join [lsort $rerouted] \n]
close $channel
puts "eco: [llength $rerouted] nets routed again"

# =============================================================================
# Setup at the slow corner
# =============================================================================

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/eco_slow.spef
read_spef $results/eco_slow.spef
puts [format "eco: setup wns %.2f ps at SS" [expr {1e12 * [sta::worst_slack_cmd max]}]]
foreach inst [list $rdata0 $rdata1 $rdata2 $flag_flop] {
    report_checks -to [get_pins [$inst getName]/D] -path_delay max -format full -fields {cap fanout} -digits 1
}

write_db $results/7_eco.odb
