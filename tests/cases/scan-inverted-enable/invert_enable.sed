# -----------------------------------------------------------------------------
# invert_enable.sed  Netlist with an inverter as the scan_en input buffer
# -----------------------------------------------------------------------------
s/^ \w*_ASAP7_75t_[RL] \(\S*\) (\.A(scan_en),$/ INVx1_ASAP7_75t_R \1 (.A(scan_en),/
