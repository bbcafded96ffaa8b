# -----------------------------------------------------------------------------
# kagu_rau_flow.sdc  Layout constraints, functional with scan enable free
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. constraints kagu_rau_func.sdc]

# The layout leaves scan_en free, so that the scan paths through the scan
# inputs get hold repair; each sign-off mode holds it at its own value
unset_case_analysis [get_ports scan_en]
