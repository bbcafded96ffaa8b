# -----------------------------------------------------------------------------
# simulation.mk  Scan shift and reset simulations of a netlist
# -----------------------------------------------------------------------------

# Included at the end of the makefile, after TOP, RTL_FILES, PLATFORM and
# RESULTS are set

SIMULATION_DIR     = build/sim_checks
SIMULATION_THREADS = 4

# poppy on a file list and a top module, four states, specify blocks off
SIMULATE = tools/simulation/simulate

# The ID register's value that the reset check expects, when not 1.1's
RESET_CHECK_ID ?=

# The final netlist unless SIMULATION_NETLIST names another
SIMULATION_NETLIST ?= $(RESULTS)/6_final.v
SIMULATION_RUN      = $(basename $(notdir $(SIMULATION_NETLIST)))

# =============================================================================
# Cell and macro models
# =============================================================================

SIMULATION_MODELS = $(SIMULATION_DIR)/models/models.f

$(SIMULATION_MODELS): scripts/cell_models $(wildcard rtl/models/*.sv) $(PLATFORM)/config.mk
	scripts/cell_models --cells $(PLATFORM)/verilog/stdcell --models rtl/models --out $(@D)

# =============================================================================
# Checks
# =============================================================================

.PHONY: scan-shift reset-check

scan-shift: $(SIMULATION_NETLIST) $(SIMULATION_MODELS) $(SIMULATE)
	SIMULATION_THREADS=$(SIMULATION_THREADS) scripts/scan_shift --netlist $(SIMULATION_NETLIST) \
		--models $(SIMULATION_MODELS) --work $(SIMULATION_DIR)/scan_shift/$(SIMULATION_RUN) --simulate $(SIMULATE)

# The RTL runs from the same ports, with the project's macro and clock gate models
reset-check: $(SIMULATION_NETLIST) $(SIMULATION_MODELS) $(SIMULATE)
	SIMULATION_THREADS=$(SIMULATION_THREADS) scripts/reset_check --netlist $(SIMULATION_NETLIST) \
		--models $(SIMULATION_MODELS) --work $(SIMULATION_DIR)/reset_check/$(SIMULATION_RUN) --simulate $(SIMULATE) \
		$(if $(RESET_CHECK_ID),--id $(RESET_CHECK_ID))
	SIMULATION_THREADS=$(SIMULATION_THREADS) scripts/reset_check --netlist $(SIMULATION_NETLIST) \
		--rtl $(RTL_FILES) $(wildcard rtl/models/*.sv) --work $(SIMULATION_DIR)/reset_check/rtl --simulate $(SIMULATE) \
		$(if $(RESET_CHECK_ID),--id $(RESET_CHECK_ID))
