# -----------------------------------------------------------------------------
# port_buffers.tcl  A buffer behind every input port, again, on a routed design
# -----------------------------------------------------------------------------

# The routed repair can rewrite an input port's buffer into the logic behind
# it (release run signoff-release-5: req_data[86], [107], [137] and [159] met
# logic with no buffer). The top and the timing models expect a buffer or an
# inverter behind every input, so such a port gets a buffer beside its first
# load, as after the clock tree. Only the new buffers move in legalisation:
# every other cell is locked around it and given its status back. The nets
# whose pins changed are routed again.

proc port_buffer_is_repeater {inst} {
    return [expr {[$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL"
                  && [llength [$inst getITerms]] <= 4}]
}

# Inserts the buffers; returns the names of the ports that got one
proc mend_port_buffers {prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set mended {}
    set buffers {}
    set nets {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
        set logic [lmap iterm $loads {if {[port_buffer_is_repeater [$iterm getInst]]} continue else {set iterm}}]
        if {![llength $logic]} {
            continue
        }
        set first [[lindex $logic 0] getInst]
        set name "${prefix}_[llength $mended]"
        set buffer [odb::dbInst_create $block $master $name]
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
        lappend buffers $buffer
        lappend nets $net $output
    }
    puts "Input ports given a buffer again: [llength $mended] [join $mended]"
    if {![llength $mended]} {
        return $mended
    }
    global_connect

    # Legalise the new buffers alone
    set held {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $buffers $inst] < 0 && [$inst getPlacementStatus] in {PLACED}} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # Route the port nets and the buffers' outputs again
    global_route -start_incremental
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_port_buffers_drc.rpt -bottom_routing_layer M2 \
        -top_routing_layer M7 -verbose 1
    return $mended
}
