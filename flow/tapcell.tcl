# -----------------------------------------------------------------------------
# tapcell.tcl  Well taps and end caps
# -----------------------------------------------------------------------------

# A tap every 25 um of row keeps every cell well within 30 um of one
tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
