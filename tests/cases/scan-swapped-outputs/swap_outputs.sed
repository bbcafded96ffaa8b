# -----------------------------------------------------------------------------
# swap_outputs.sed  Netlist with scan_out[0] and scan_out[1] swapped
# -----------------------------------------------------------------------------
s/\.Y(scan_out\[0\])/.Y(scan_out_swap)/
s/\.Y(scan_out\[1\])/.Y(scan_out[0])/
s/\.Y(scan_out_swap)/.Y(scan_out[1])/
