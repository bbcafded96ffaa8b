# -----------------------------------------------------------------------------
# scan_swap.tcl  Plain flops replaced by the kit's scan flops
# -----------------------------------------------------------------------------

# SDFHx* matches DFFHQNx* pin for pin, with scan enable and scan input added.
# The instance keeps its name. Scan inputs stay open until the chains are
# stitched after the first global placement.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_[LR]$} [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

foreach inst $flops {
    regsub {^DFFHQN} [[$inst getMaster] getName] SDFH scan_name
    set scan_master [$db findMaster $scan_name]
    set name [$inst getName]

    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
}

puts "Scan swap: [llength $flops] flops replaced by scan flops"
