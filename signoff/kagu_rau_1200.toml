# -----------------------------------------------------------------------------
# kagu_rau_1200.toml  Sign-off configuration of the flat block, 1.2 GHz grade
# -----------------------------------------------------------------------------

# Ports, macros, scan, crossings and the shift mode's budgets are in the
# shared part, which the 1.125 GHz grade kagu_rau includes too
include = ["signoff/kagu_rau_1200.limits.toml", "signoff/kagu_rau_bumps.toml", "signoff/kagu_rau_common.toml"]
name    = "kagu_rau_1200"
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
# Modes: the func constraints of the 1.2 GHz grade, on the same database
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/kagu_rau_func.sdc"]
vars = { KR_GRADE = "1200" }

[[mode]]
name = "shift"
sdc  = ["constraints/kagu_rau_shift.sdc"]

# Scan ports: a chain's first and last flops sit beside their pins, so a
# fifth of the functional period serves (166.7 ps on clk, 333.3 ps on csr_clk)
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.1667]
output_ns = [0.0, 0.1667]

# =============================================================================
# Power
# =============================================================================

# The workload runs clk at the grade's period (csr_clk at twice it)
[power]
workload = "test=workload +period_ns=0.833333"
