# -----------------------------------------------------------------------------
# kagu_rau_eco1.toml  Sign-off configuration of release 1.2, the metal-only
# ECO on the final database of release 1.1
# -----------------------------------------------------------------------------

# The same locked limits, bump sources and shared settings as the block
include = ["signoff/kagu_rau.limits.toml", "signoff/kagu_rau_bumps.toml", "signoff/kagu_rau_common.toml"]
name    = "kagu_rau_eco1"

# The patched RTL, model and testbench that make eco-sources writes
design  = "eco/design.json"

[vars]
base   = "build/flow/results/asap7/kagu_rau/base/6_final"
layout = "build/flow/results/asap7/kagu_rau/eco1/6_final"

# =============================================================================
# Files from the ECO stage
# =============================================================================

# synth is the patched RTL synthesized afresh by the 1.1 script
[files]
synth = "build/eco/synth/kagu_rau.v"
def   = "$layout.def"
gds   = "$layout.gds"

# =============================================================================
# What the ECO keeps
# =============================================================================

# base_layers: a metal-only change, so every cell of 1.1 stays in its place
#   with its size, spares, fill and taps included;
# clock_tree: the spare flip-flop used was already a sink of clk in 1.1, so
#   the tree's cells, places and sinks stay;
# pins, pin_order, outline, ports: the NIC top holds the 1.1 abstract, so
#   its floorplan must not change;
# layers M8, M9 and the vias V7, V8: the supply straps and their vias, which
#   the ECO's signal routes (M2 to M7) never touch.
[frozen]
start  = "$base.def"
keep   = ["base_layers", "clock_tree", "pins", "pin_order", "outline", "ports"]
layers = ["M8", "M9", "V7", "V8"]
reason = "metal-only ECO on the 1.1 database: base layers, clock tree, pins and their order, outline and ports stay for the NIC top, and the supply layers M8 and M9 with their vias V7 and V8 carry no signal change"

# =============================================================================
# Goals of the ECO
# =============================================================================

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"

# Worst setup and hold at sign-off within 5 ps of release 1.1's (+21.1 ps
# and +8.9 ps in signoff-release-3) or better
[[goal]]
figure = "setup_slack_ns"
min    = 0.0161

[[goal]]
figure = "hold_slack_ns"
min    = 0.0039
