# -----------------------------------------------------------------------------
# kagu_rau_flow.sdc  Layout constraints, functional with scan enable free
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. constraints kagu_rau_func.sdc]

# The layout leaves scan_en free, so that the scan paths through the scan
# inputs get hold repair; each sign-off mode holds it at its own value
unset_case_analysis [get_ports scan_en]

# The event-queue macros' clock pins arrive 5 to 6 ps later on sign-off's
# parasitics than on the flow's (their feed nets carry two macro clock pins
# each), so hold into them is repaired against 6 ps more uncertainty
set_clock_uncertainty -hold 14 [get_pins {u_event_queue.g_half*.u_*.u_macro/wclk u_event_queue.g_half*.u_*.u_macro/rclk}]
