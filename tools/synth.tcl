# -----------------------------------------------------------------------------
# synth.tcl  gatesyn synthesis of kagu_rau at the slow corner
# -----------------------------------------------------------------------------
# gatesyn tools/synth.tcl PLATFORM_DIR OUTPUT_DIR SDCS SOURCES..
# SDCS is one argument, a list of constraint files read in its order

lassign $argv platform output constraints
set sources [lrange $argv 3 end]
set top kagu_rau

set_thread_count 8

# =============================================================================
# Libraries
# =============================================================================

# LVT comes first: it sets the flops' clock-to-output and the clock buffers,
# and RVT stays free for every gate that has slack.
set groups {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib}
foreach flavour {LVT RVT} {
    foreach group $groups {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour]
    }
}

# Typical views only; read last since the first library sets the units
set macros {fakeram_256x64 fakeram7_256x34 fakeregfile_128x64 fakeram7_64x256}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# =============================================================================
# Cells
# =============================================================================

# Weak cells as the platform bars them, flops that have no scan twin, and the
# scan flops themselves, which replace the plain ones after the floorplan
set_dont_use -quiet {
    *_ASAP7_75t_SL
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_ASAP7*
    DFFLQx4_ASAP7*
    DFFASRHQNx1_ASAP7*
    SDF*
    ICG*
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# =============================================================================
# Design rules
# =============================================================================

# Registers stay as written and store their own value, so that the register
# by register check against the RTL finds each one
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources

foreach constraint_file $constraints {
    read_sdc -read_dir /opt/signoff $constraint_file
}

# =============================================================================
# Build
# =============================================================================

# High effort saved 7% of the cells and half the estimated miss at this clock
synthesize -effort high

file mkdir $output
write_netlist $output/$top.v
report_results > $output/results.txt
report_cell_usage > $output/cells.txt
report_estimate -path_count 4 > $output/estimate.txt
report_checks -path_count 20 -format end > $output/endpoints.txt
write_register_record $output/registers.tsv
