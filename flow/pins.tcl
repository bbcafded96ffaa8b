# -----------------------------------------------------------------------------
# pins.tcl  Port edges by interface
# -----------------------------------------------------------------------------

# Request, response and event face the packet pipeline on the west edge; fill,
# writeback and miss face the host fabric on the east edge, above the replay
# buffer; AXI4-Lite, clocks, resets and scan come from the north.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set scale_x [expr {$width / 291.0}]
set scale_y [expr {$height / 208.0}]

proc ports_of {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

set west [ports_of {req_* rsp_* evt_*}]
set east [ports_of {fill_* wb_* miss_*}]
set axil [ports_of {axil_*}]
set clocks [ports_of {clk csr_clk rst_n csr_rst_n}]
set scan [ports_of {scan_*}]

set_io_pin_constraint -pin_names $west -region left:*
# East pins start just above the replay buffer in the south-east corner. From
# the spine upward alone, 1,118 pins and their registers crowded 45 um of the
# edge, and global routing overflowed along the registers' region.
set replay_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set replay_top [expr {double([[$inst getBBox] yMax]) / $dbu}]
    }
}
if {$replay_top == 0.0} {
    error "pins.tcl: no replay buffer placed"
}
set_io_pin_constraint -pin_names $east -region [format "right:%.2f-%.2f" [expr {$replay_top + 2.0}] $height]

# AXI4-Lite over the CSR corner, clocks and resets at the middle of the edge
set_io_pin_constraint -pin_names $axil -region [format "top:0-%.2f" [expr {70.0 * $scale_x}]]
set_io_pin_constraint -pin_names $clocks -region [format "top:%.2f-%.2f" [expr {0.45 * $width}] [expr {0.55 * $width}]]
set_io_pin_constraint -pin_names $scan -region top:*

# =============================================================================
# Pins of the released abstract
# =============================================================================

# The NIC top holds the abstract of release 1.2, so every signal pin takes
# its shape from flow/pins_release.tsv and is fixed; the placer's constraints
# above serve only a pin that the table lacks, which is an error.
set table [file join [file dirname [info script]] pins_release.tsv]
set channel [open $table]
set fixed 0
set listed {}
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign [split $line \t] name layer_name x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$bterm eq "NULL" || $layer eq "NULL"} {
        error "pins.tcl: $name on $layer_name in $table is not a port or layer of the block"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    dict set listed $name 1
    incr fixed
}
close $channel
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
        error "pins.tcl: port [$bterm getName] has no row in $table"
    }
}
puts "pins.tcl: $fixed pins fixed from $table"
