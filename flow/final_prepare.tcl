# -----------------------------------------------------------------------------
# final_prepare.tcl  Power mesh layer resistance for the final report
# -----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the grid analysis of
# the final report (PSM-0021). Values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03
