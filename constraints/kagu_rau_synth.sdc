# -----------------------------------------------------------------------------
# kagu_rau_synth.sdc  Synthesis only, read after kagu_rau_func.sdc
# -----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers
# (at_mean_arrival), which names no register before the clock tree is built.
# Synthesis would then estimate a tree of its own and let every input path
# start that tree's delay (about 190 ps) before the registers' edge, so that
# it built the path from the request's set field to req_ready ten cells
# deep, and layout missed setup there. A zero network latency makes
# synthesis time the ports against the registers' edge, as the budgets mean.
# Layout and sign-off never read this file.
set_clock_latency 0 [get_clocks {clk csr_clk}]
