# -----------------------------------------------------------------------------
# equivalence.mk  Equivalence of a netlist against the RTL
# -----------------------------------------------------------------------------

# Included at the end of the makefile, after TOP, RTL_FILES, PLATFORM and
# RESULTS are set

EQCHECK_DIR     = build/eq
EQCHECK_THREADS = 8
EQCHECK_BUDGET  = 600

# =============================================================================
# Libraries
# =============================================================================

# The views that synthesis and layout read, slow corner, LVT and RVT
EQCHECK_GROUPS = AO INVBUF OA SIMPLE SEQ
EQCHECK_MACROS = fakeram_256x64 fakeram7_256x34 fakeregfile_128x64 fakeram7_64x256
EQCHECK_LIBS   = $(foreach flavour,LVT RVT,$(foreach group,$(EQCHECK_GROUPS),\
                     $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_*.lib*))) \
                 $(foreach macro,$(EQCHECK_MACROS),$(PLATFORM)/lib/NLDM/$(macro).lib)

# =============================================================================
# Layout netlists
# =============================================================================

EQCHECK_PLACED = $(EQCHECK_DIR)/netlists/3_place.v
EQCHECK_ROUTED = $(EQCHECK_DIR)/netlists/5_route.v
EQCHECK_RECOVERED = $(EQCHECK_DIR)/netlists/5_4_recover.v

# Written anew on each call, since it takes a second and a stale copy would
# be proved in place of the layout
$(EQCHECK_DIR)/netlists/%.v: $(RESULTS)/%.odb tools/eqcheck/write_netlist.tcl FORCE
	mkdir -p $(@D)
	DATABASE=$(RESULTS)/$*.odb NETLIST=$@ $(LAYOUT_TOOL) -exit tools/eqcheck/write_netlist.tcl \
		> $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; false)

# =============================================================================
# Check
# =============================================================================

# The last netlist of the flow unless NETLIST names another
NETLIST ?= $(EQCHECK_ROUTED)

# A layout netlist is proved through the netlist that the layout read, which
# pairs with it register by register; any other is proved directly
EQCHECK_VIA ?= $(if $(filter $(EQCHECK_PLACED) $(EQCHECK_ROUTED) $(EQCHECK_RECOVERED) $(RESULTS)/%,$(NETLIST)),$(RESULTS)/1_2_yosys.v)

# Hints: the stages folder of the synthesis run that wrote the netlist
EQCHECK_HINTS ?=

.PHONY: equivalence equivalence-final

equivalence: $(NETLIST) $(EQCHECK_VIA) $(PLATFORM)/config.mk
	@tools/eqcheck/run_eqcheck --top $(TOP) --netlist $(NETLIST) $(if $(EQCHECK_VIA),--via $(EQCHECK_VIA)) \
		--work $(EQCHECK_DIR)/$(notdir $(basename $(NETLIST))) \
		$(foreach library,$(EQCHECK_LIBS),--lib $(library)) \
		--clock clk --clock csr_clk --scan-enable scan_en --scan-out scan_out \
		$(if $(EQCHECK_HINTS),--hints $(EQCHECK_HINTS)) \
		--threads $(EQCHECK_THREADS) --budget $(EQCHECK_BUDGET) \
		$(RTL_FILES)

# The netlist of the recovery stage, which the final database holds
equivalence-final:
	@$(MAKE) --no-print-directory equivalence NETLIST=$(EQCHECK_RECOVERED)
