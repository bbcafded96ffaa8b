# -----------------------------------------------------------------------------
# write_netlist.tcl  Logic netlist of a layout database
# -----------------------------------------------------------------------------

read_db $::env(DATABASE)

# Taps, fillers and decaps
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST)
