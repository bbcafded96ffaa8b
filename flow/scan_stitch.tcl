# -----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placement
# -----------------------------------------------------------------------------

# Chains 0 to 14 hold the clk flops and chain 15 the csr_clk flops, so no chain
# crosses a clock domain and none needs a lockup latch. SDFH has only QN, so
# each stage passes its scan data on inverted.

set block [ord::get_db_block]
set chain_count 16

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input "NULL"
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                break
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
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

# Serpentine order within a strip: down its west half, up its east half
proc serpentine {flops} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $by_x $half end]]
    return [concat $down $up]
}

# Output net of an instance pin, made if the pin drives nothing yet
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_[string tolower $pin]"]
        $iterm connect $net
    }
    return $net
}

# =============================================================================
# Flops by clock domain
# =============================================================================

set core_flops {}
set csr_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set entry [list $inst [$box xCenter] [$box yCenter]]
    switch [clock_port [$inst findITerm CLK]] {
        clk     { lappend core_flops $entry }
        csr_clk { lappend csr_flops $entry }
        default { error "scan_stitch.tcl: [$inst getName] has no clock port" }
    }
}
if {![llength $core_flops] || ![llength $csr_flops]} {
    error "scan_stitch.tcl: a clock domain has no flops"
}

# =============================================================================
# Chains
# =============================================================================

# clk flops in vertical strips of equal count, west to east
set chains {}
set strips [expr {$chain_count - 1}]
set by_x [lsort -integer -index 1 $core_flops]
set total [llength $by_x]
for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $total / $strips}]
    set last [expr {($strip + 1) * $total / $strips - 1}]
    lappend chains [serpentine [lrange $by_x $first $last]]
}
lappend chains [serpentine $csr_flops]

set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lmap entry [lindex $chains $chain] {lindex $entry 0}]

    # A chain never ends on a synchronizer's first stage
    set last [lindex $members end]
    if {[samples_reset_port $last]} {
        set members [lreplace $members end-1 end $last [lindex $members end-1]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $previous
    }
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        incr stitched
    }

    # The scan output leaves its tie cell for the last stage
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tie_net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tie_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tie_net
        }
    }
    puts [format "Scan chain %2d: %5d flops" $chain [llength $members]]
}

puts "Scan stitch: $stitched flops in $chain_count chains"
