# -----------------------------------------------------------------------------
# route_prepare.tcl  Global routing capacity by layer
# -----------------------------------------------------------------------------

# Over the SRAM columns only M6 runs horizontally, and the stock reserve of a
# quarter of every layer left some 10,000 M6 edges over capacity there, all
# with free tracks. M5 to M7 reach no cell pin, so they keep a tenth in reserve;
# M2 to M4, where pins are reached, keep the platform's quarter.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10

# Settings of the layout tool in use, where the make include names a file
if {[info exists ::env(TOOL_SETTINGS_TCL)]} {
    source $::env(TOOL_SETTINGS_TCL)
}
