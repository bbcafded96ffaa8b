# -----------------------------------------------------------------------------
# kagu_rau.toml  Sign-off configuration of the flat block, 1.125 GHz grade
# -----------------------------------------------------------------------------

# Ports, macros, scan, crossings and the shift mode's budgets are in the
# shared part, which the 1.2 GHz grade kagu_rau_1200 includes too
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

# =============================================================================
# Modes: the func constraints of the 1.125 GHz grade
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/kagu_rau_func.sdc"]
vars = { KR_GRADE = "1125" }

[[mode]]
name = "shift"
sdc  = ["constraints/kagu_rau_shift.sdc"]

# Scan ports: a chain's first and last flops sit beside their pins, so a
# fifth of the functional period serves (178 ps on clk, 356 ps on csr_clk)
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.178]
output_ns = [0.0, 0.178]
