# -----------------------------------------------------------------------------
# kagu_rau_common.toml  Sign-off settings that both speed grades share
# -----------------------------------------------------------------------------

# The timing audit visits each of the 1,779 ports twice, which took longer
# than the default time-out of an hour in signoff-full-2
patience = 3

# csr_clk is clk divided by two outside the block, with rising edges aligned,
# and every path between the two is timed
related_clocks = [["clk", "csr_clk"]]

# =============================================================================
# Clocks, reserved fields and crossings
# =============================================================================

[[allow]]
what   = "constant_output"
names  = ["evt_data[107]", "evt_data[108]", "evt_data[109]", "evt_data[110]", "evt_data[111]", "evt_data[112]", "evt_data[113]", "evt_data[114]", "evt_data[115]", "evt_data[116]", "evt_data[117]", "evt_data[118]", "evt_data[119]", "evt_data[120]", "evt_data[121]", "evt_data[122]", "evt_data[123]", "evt_data[124]", "evt_data[125]", "evt_data[126]", "evt_data[127]"]
reason = "reserved bits of the event word, zero by the interface"

[[allow]]
what   = "constant_output"
names  = ["rsp_data[81]", "rsp_data[82]", "rsp_data[83]", "rsp_data[84]", "rsp_data[85]", "rsp_data[86]", "rsp_data[87]", "rsp_data[88]", "rsp_data[89]", "rsp_data[90]", "rsp_data[91]", "rsp_data[92]", "rsp_data[93]", "rsp_data[94]", "rsp_data[95]", "rsp_data[96]", "rsp_data[97]", "rsp_data[98]", "rsp_data[99]", "rsp_data[100]", "rsp_data[101]", "rsp_data[102]", "rsp_data[103]", "rsp_data[104]", "rsp_data[105]", "rsp_data[106]", "rsp_data[107]", "rsp_data[108]", "rsp_data[109]", "rsp_data[110]", "rsp_data[111]", "rsp_data[112]", "rsp_data[113]", "rsp_data[114]", "rsp_data[115]", "rsp_data[116]", "rsp_data[117]", "rsp_data[118]", "rsp_data[119]", "rsp_data[120]", "rsp_data[121]", "rsp_data[122]", "rsp_data[123]", "rsp_data[124]", "rsp_data[125]", "rsp_data[126]", "rsp_data[127]"]
reason = "reserved bits of the response word and the upper status bit, zero because status 2 and 3 are never sent"

[[allow]]
what   = "constant_output"
names  = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, so the low response bit is always 0"

[[allow]]
what   = "unread_input"
names  = ["req_data[61]", "req_data[62]", "req_data[63]", "req_data[192]", "req_data[193]", "req_data[194]", "req_data[195]", "req_data[196]", "req_data[197]", "req_data[198]", "req_data[199]", "req_data[200]", "req_data[201]", "req_data[202]", "req_data[203]", "req_data[204]", "req_data[205]", "req_data[206]", "req_data[207]", "req_data[208]", "req_data[209]", "req_data[210]", "req_data[211]", "req_data[212]", "req_data[213]", "req_data[214]", "req_data[215]", "req_data[216]", "req_data[217]", "req_data[218]", "req_data[219]", "req_data[220]", "req_data[221]", "req_data[222]", "req_data[223]", "req_data[224]", "req_data[225]", "req_data[226]", "req_data[227]", "req_data[228]", "req_data[229]", "req_data[230]", "req_data[231]", "req_data[232]", "req_data[233]", "req_data[234]", "req_data[235]", "req_data[236]", "req_data[237]", "req_data[238]", "req_data[239]", "req_data[240]", "req_data[241]", "req_data[242]", "req_data[243]", "req_data[244]", "req_data[245]", "req_data[246]", "req_data[247]", "req_data[248]", "req_data[249]", "req_data[250]", "req_data[251]", "req_data[252]", "req_data[253]", "req_data[254]", "req_data[255]"]
reason = "reserved bits of the request word, ignored by the interface"

[[allow]]
what   = "unread_input"
names  = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "registers are word aligned, so the byte offset is ignored"

# =============================================================================
# Modes
# =============================================================================

# Each configuration names its modes, since the func constraints take the
# grade (KR_GRADE); shift mode and its port budgets are common to both grades.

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
