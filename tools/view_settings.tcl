# -----------------------------------------------------------------------------
# view_settings.tcl  laypnr settings for the timing models
# -----------------------------------------------------------------------------

# laypnr times two inputs of a gate that carry one signal as switching
# together, and adds a delay for it (11.6 ps on an AO32x1 whose A1 and A3 share
# a net); OpenSTA, which the sign-off command and a top read the models with,
# has no such term. With it the fill inputs' model was 12.5 ps pessimistic at
# SS against flat timing, and without it within 1.5 ps at SS and FF.
set_joint_inputs 0
