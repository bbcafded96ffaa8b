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
set_io_pin_constraint -pin_names $east -region [format "right:%.2f-%.2f" [expr {86.0 * $scale_y}] $height]

# AXI4-Lite over the CSR corner, clocks and resets at the middle of the edge
set_io_pin_constraint -pin_names $axil -region [format "top:0-%.2f" [expr {70.0 * $scale_x}]]
set_io_pin_constraint -pin_names $clocks -region [format "top:%.2f-%.2f" [expr {0.45 * $width}] [expr {0.55 * $width}]]
set_io_pin_constraint -pin_names $scan -region top:*
