# -----------------------------------------------------------------------------
# drop_east_delays.sed  Functional constraints without the east input delays
# -----------------------------------------------------------------------------
/^set_input_delay .*get_ports {\(fill_\|wb_credit\|miss_credit\)/d
