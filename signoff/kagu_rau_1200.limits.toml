# Kagu-RAU: the specification's limits for the 1.2 GHz speed grade of the flat
# block, built from the same database as kagu_rau.
# Corners are the kit's defaults (SS 0.63 V 100 C, TT, FF) for the flavours used.

kind = "block"
kit = "asap7"
cells = 160000                       # ceiling: twice the estimate of 80,000 placed instances

[limits]
ir_drop_pct = 3                      # static drop per rail

[routing]
top_layer = "M7"                     # signals on M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry power

# The 1.125 GHz estimates from abstract models, scaled by 1.2 / 1.125 and rounded up
[power.macro_mw]
fakeram_256x64 = 3.2
fakeram7_256x34 = 1.92
fakeregfile_128x64 = 2.134
fakeram7_64x256 = 4.267

# Clocks: 1.2 GHz core, 600 MHz CSR (divided by two, synchronous); scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833333
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["csr_clk"]
modes = ["func"]
period_ns = 1.666667
uncertainty_ns = [0.008, 0.050]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["csr_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.050]

# Port budgets in the functional mode, from the mean clock arrival at the registers.
# Each keeps its 1.125 GHz share of the period (x 0.9375).
# The reverse signal of each link takes the budget of its edge.
[[timing.port]]
name = ["req_*", "rsp_*", "evt_*"]   # west: request in 375 ps; response and event out 332.8 ps
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.3328]

[[timing.port]]
name = ["fill_*", "wb_*", "miss_*"]  # east: fill in 417.2 ps; writeback and miss out 417.2 ps
modes = ["func"]
input_ns = [0.0, 0.4172]
output_ns = [0.0, 0.4172]

[[timing.port]]
name = ["axil_*"]                    # north: AXI4-Lite on csr_clk, 665.6 ps each way
modes = ["func"]
input_ns = [0.0, 0.6656]
output_ns = [0.0, 0.6656]

[[timing.port]]
name = ["*"]                         # every mode, clocks too
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput on the cache-resident random workload, and hit latency without contention
[[goal]]
figure = "bench_atomics_per_cycle"
min = 0.95

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 7

# The outline of kagu_rau, which the NIC top holds (292.356 x 208.980 um)
[[goal]]
figure = "die_area_um2"
max = 61100
