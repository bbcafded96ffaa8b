# -----------------------------------------------------------------------------
# kagu_rau.toml  Sign-off configuration of the flat block
# -----------------------------------------------------------------------------

# Clocks, ports, modes, macros, scan and crossings are in the shared part,
# which the ECO configuration kagu_rau_eco1 includes too
include = ["signoff/kagu_rau.limits.toml", "signoff/kagu_rau_bumps.toml", "signoff/kagu_rau_common.toml"]
design  = "design.json"

[vars]
layout = "build/flow/results/asap7/kagu_rau/base/6_final"

# =============================================================================
# Files from the flow
# =============================================================================

[files]
synth = "build/synth/kagu_rau.v"
def   = "$layout.def"
gds   = "$layout.gds"
