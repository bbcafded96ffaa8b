# -----------------------------------------------------------------------------
# clock_prepare.tcl  Clock tree preparation: SRAM clocks, wires, scan enable
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# Settings of the layout tool in use, where the make include names a file
if {[info exists ::env(TOOL_SETTINGS_TCL)]} {
    source $::env(TOOL_SETTINGS_TCL)
}

# =============================================================================
# SRAM clock pins
# =============================================================================

# The tree builder would put the 41 SRAMs on a macro tree of their own, clocked
# well before the registers that feed them. Their clock pins leave the tree
# here, and clock_finish.tcl hangs each one on a leaf of the register tree
# that its original net became.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
            continue
        }
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
if {[llength $::sram_clock_pins] != 45} {
    error "clock_prepare.tcl: [llength $::sram_clock_pins] SRAM clock pins, 45 planned"
}
puts "SRAM clock pins off the tree: [llength $::sram_clock_pins]"

# =============================================================================
# Clock wire estimate
# =============================================================================

# Clock nets route on M4 and above. The platform's clock value (51 ohm/um) is
# that of the lower layers; M5 has 19.
set_wire_rc -clock -layer M5

# =============================================================================
# Scan enable tree
# =============================================================================

# The buffer tree from scan_en is untimed in layout, so the timing repairs of
# the later stages would take it apart for area. Its buffers are kept as
# placement left them; its nets stay free, so that slew repair can still add
# buffers where routed wires come out long.
set scan_net [[$block findBTerm scan_en] getNet]
set pending [list $scan_net]
set kept_cells 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[$inst findITerm A] eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        $inst setDoNotTouch 1
        incr kept_cells
        lappend pending [$output getNet]
    }
}
puts "Scan enable tree kept: $kept_cells buffers"
