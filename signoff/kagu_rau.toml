# -----------------------------------------------------------------------------
# kagu_rau.toml  Sign-off configuration of the flat block
# -----------------------------------------------------------------------------

include = "signoff/kagu_rau.limits.toml"
design  = "design.json"

# =============================================================================
# Files from the flow
# =============================================================================

[files]
synth = "build/synth/kagu_rau.v"
def   = "build/flow/results/asap7/kagu_rau/base/3_place.def"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/kagu_rau_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kagu_rau_shift.sdc"]

# Scan ports in shift mode: the scan clock is 10 ns, so the functional
# budgets of each edge are kept as they are
[[timing.port]]
name      = ["req_*", "rsp_*", "evt_*", "fill_*", "wb_*", "miss_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = ["axil_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.710]
output_ns = [0.0, 0.710]

# Scan ports: a chain's first and last flops sit beside their pins, so a fifth
# of the functional period serves in func, and 2 ns of the 10 ns scan clock in shift
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.178]
output_ns = [0.0, 0.178]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# =============================================================================
# Macros
# =============================================================================

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["rtl/models/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# =============================================================================
# Platform without SLVT
# =============================================================================

[platform]
lef = ["build/platform/asap7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef"]
gds = ["build/platform/asap7/gds/asap7sc7p5t_28_L_220121a.gds",
       "build/platform/asap7/gds/asap7sc7p5t_28_R_220121a.gds"]

# =============================================================================
# Scan and crossings
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "csr_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each into a two-stage synchronizer of its own domain"
