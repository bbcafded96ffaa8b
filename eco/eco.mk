# -----------------------------------------------------------------------------
# eco.mk  Release 1.2: the patched sources and the metal-only ECO on 1.1
# -----------------------------------------------------------------------------

# The RTL, reference model and testbench of 1.2 are copies of rtl/, model/
# and tb/ with the patches of eco/ applied; the committed folders stay as
# in 1.1, and tb/ stays equal to the locked testbench.

ECO_SRC     = build/eco/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

INPUTS_eco_sources = $(sort $(wildcard rtl/*.sv rtl/models/*.sv model/* tb/*.sv)) $(ECO_PATCHES)

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(STAMPS)/eco_sources.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	rm -f $(ECO_SRC)/tb/pending
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	date -u > $@

# =============================================================================
# Synthesis of the patched RTL, for the equivalence of the ECO
# =============================================================================

ECO_SYNTH = build/eco/synth
ECO_RTL   = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

INPUTS_eco_synth = $(ECO_SRC)/applied tools/synth.tcl constraints/kagu_rau_func.sdc $(PLATFORM)/config.mk

$(STAMPS)/eco_synth.sha: $(ECO_SRC)/applied $(PLATFORM)/config.mk

$(ECO_SYNTH)/$(TOP).v: $(STAMPS)/eco_synth.sha
	mkdir -p $(ECO_SYNTH)
	$(SYNTHESIZE) $(PLATFORM) $(ECO_SYNTH) constraints/kagu_rau_func.sdc $(ECO_RTL) > $(ECO_SYNTH)/synth.log 2>&1 \
		|| (tail -20 $(ECO_SYNTH)/synth.log; false)
	grep -h "^cells\|^area\|^registers" $(ECO_SYNTH)/results.txt

# =============================================================================
# Metal-only ECO on the final database of 1.1
# =============================================================================

ECO_RESULTS = build/flow/results/asap7/$(TOP)/eco1
ECO_REPORTS = build/flow/reports/asap7/$(TOP)/eco1
ECO_LOGS    = build/flow/logs/asap7/$(TOP)/eco1
ECO_ENV     = ECO_BASE_DIR=$(RESULTS) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) PLATFORM_DIR=$(PLATFORM)
ECO_LIBERTY = $(foreach group,AO OA SIMPLE,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_[LR]VT_SS_nldm_211120.lib.gz)) \
	$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_[LR]VT_SS_nldm_220122.lib.gz) \
	$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_[LR]VT_SS_nldm_220123.lib)

INPUTS_eco = $(RESULTS)/6_final.odb $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc eco/nets.txt scripts/eco_nets \
	flow/eco.tcl flow/libraries.tcl flow/recover_check.tcl tools/tools.mk

.PHONY: eco eco-final

eco: $(ECO_RESULTS)/7_eco.odb

$(STAMPS)/eco.sha: $(RESULTS)/6_final.gds

# The nets that carry the joined terms, the change on the spares, and the
# timing, leakage and Vt mix at each corner, before and after
# The target goes first, so that a run stopped half way leaves none behind
# a stamp that is already new
$(ECO_RESULTS)/7_eco.odb: $(STAMPS)/eco.sha
	rm -f $@
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	scripts/eco_nets --netlist $(RESULTS)/6_final.v --liberty $(ECO_LIBERTY) --targets eco/nets.txt \
		--output $(ECO_RESULTS)/eco_nets.tcl > $(ECO_LOGS)/7_eco_nets.log 2>&1 \
		|| { cat $(ECO_LOGS)/7_eco_nets.log; exit 1; }
	$(ECO_ENV) $(LAYOUT_SESSION) flow/eco.tcl > $(ECO_LOGS)/7_eco.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/7_eco.log; rm -f $@; exit 1; }
	for corner in slow fast typical; do \
		RECOVER_CORNER=$$corner RECOVER_DESIGN=7_eco RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) \
			PLATFORM_DIR=$(PLATFORM) $(LAYOUT_SESSION) flow/recover_check.tcl > $(ECO_LOGS)/7_eco_$$corner.log 2>&1 \
			|| { tail -20 $(ECO_LOGS)/7_eco_$$corner.log; rm -f $@; exit 1; }; \
	done
	grep "^eco:" $(ECO_LOGS)/7_eco.log
	paste $(foreach tag,TT SS FF,$(REPORTS)/5_4_recover_5_4_recover_$(tag).txt $(ECO_REPORTS)/5_4_recover_7_eco_$(tag).txt)

# =============================================================================
# Final database, parasitics and GDS of the ECO, as a flow variant
# =============================================================================

INPUTS_eco_final = $(ECO_RESULTS)/7_eco.odb $(RESULTS)/6_final.sdc $(LAYOUT_CONFIG) flow/final_prepare.tcl \
	flow/final_timing.tcl flow/timing_summary.tcl scripts/check_gds_vt

eco-final: $(ECO_RESULTS)/6_final.gds

$(STAMPS)/eco_final.sha: $(ECO_RESULTS)/7_eco.odb

$(ECO_RESULTS)/6_final.gds: $(STAMPS)/eco_final.sha
	rm -f $@
	cp $(ECO_RESULTS)/7_eco.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(LAYOUT) FLOW_VARIANT=eco1 do-6_report
	$(LAYOUT) FLOW_VARIANT=eco1 do-gds
	scripts/check_gds_vt $@

# =============================================================================
# Hand-off views of the ECO
# =============================================================================

# The views of the final database, written by the same recipe as 1.1's in
# a make of its own, which sees the ECO's results as its results and must
# not take this rule for that recipe
ECO_VIEWS = build/views_eco1

INPUTS_eco_views = $(ECO_RESULTS)/6_final.gds $(INPUTS_views)

.PHONY: eco-views eco-view-check eco-abstract-check

eco-views: $(ECO_VIEWS)/$(TOP).lef

$(STAMPS)/eco_views.sha: $(ECO_RESULTS)/6_final.gds $(RESULTS)/6_final.gds

$(ECO_VIEWS)/$(TOP).lef: $(STAMPS)/eco_views.sha
	rm -f $@
	$(MAKE) --no-print-directory -o $(RESULTS)/6_final.gds -o $(STAMPS)/views.sha \
		RESULTS=$(ECO_RESULTS) VIEWS=$(ECO_VIEWS) ECO_VIEWS=$(ECO_VIEWS).unused $@

eco-view-check: eco-views
	scripts/check_views --views $(ECO_VIEWS) --def $(ECO_RESULTS)/6_final.def --platform $(PLATFORM) \
		--work build/view_check_eco1 --modes $(MODES) $(VIEW_CHECK_FLAGS)

# The NIC top holds the 1.1 abstract: outline, pins and obstructions must
# not move, so the two abstracts must be the same file
eco-abstract-check: eco-views views
	diff -u $(VIEWS)/$(TOP).lef $(ECO_VIEWS)/$(TOP).lef
	@echo "eco-abstract-check: the abstract of 1.2 equals that of 1.1"

# =============================================================================
# Project checks on the ECO database
# =============================================================================

ECO_SIMULATION = build/sim_checks_eco1

.PHONY: eco-check-spares eco-equivalence eco-scan-shift eco-reset-check

eco-check-spares: $(ECO_RESULTS)/6_final.gds
	scripts/check_spares --platform $(PLATFORM) --def $(ECO_RESULTS)/6_final.def \
		--netlist $(ECO_RESULTS)/6_final.v --used $(ECO_REPORTS)/eco_spares.txt

# The final netlist of the ECO proved against the patched RTL through the
# patched RTL synthesized afresh, which pairs with it register by register
eco-equivalence: $(ECO_RESULTS)/6_final.gds $(ECO_SYNTH)/$(TOP).v eco-sources
	@$(MAKE) --no-print-directory equivalence NETLIST=$(ECO_RESULTS)/6_final.v RTL_FILES="$(ECO_RTL)" \
		EQCHECK_VIA=$(ECO_SYNTH)/$(TOP).v EQCHECK_DIR=build/eq_eco1

eco-scan-shift: $(ECO_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory scan-shift SIMULATION_NETLIST=$(ECO_RESULTS)/6_final.v SIMULATION_DIR=$(ECO_SIMULATION)

eco-reset-check: $(ECO_RESULTS)/6_final.gds eco-sources
	@$(MAKE) --no-print-directory reset-check SIMULATION_NETLIST=$(ECO_RESULTS)/6_final.v SIMULATION_DIR=$(ECO_SIMULATION) \
		RTL_FILES="$(ECO_RTL)" RESET_CHECK_ID=4b520002

# =============================================================================
# DRC windows of the rerouted nets
# =============================================================================

# The windows that the ECO's rerouted nets and used spares cross, and which
# of them the sign-off run in ECO_SIGNOFF_OUT judged; ECO_DRC_DRAWS may name
# the output folders of further runs of the drc check (other seeds), whose
# windows are counted with it
ECO_SIGNOFF_OUT ?= build/signoff/$(TOP)_eco1
ECO_DRC_DRAWS   ?=

.PHONY: eco-windows

eco-windows: $(ECO_RESULTS)/6_final.gds
	scripts/eco_windows --def $(ECO_RESULTS)/6_final.def --nets $(ECO_REPORTS)/eco_nets_rerouted.txt \
		--spares $(ECO_REPORTS)/eco_spares.txt --drc $(ECO_SIGNOFF_OUT)/drc $(foreach draw,$(ECO_DRC_DRAWS),--drc $(draw)/drc)

# The nets whose pins or wires differ between the final DEFs of 1.1 and of
# the ECO, against the nets that the stage routed again
.PHONY: eco-net-diff

eco-net-diff: $(ECO_RESULTS)/6_final.gds
	scripts/def_net_diff $(RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def \
		--expected $(ECO_REPORTS)/eco_nets_rerouted.txt

# The picture of the ECO's rerouted nets (yellow) and used spare groups
# (green) over the west half of the die, drawn by OpenROAD's viewer and made
# smaller by ImageMagick (magick) for doc/images
ECO_PICTURE_AREA   = 0 60 115 190
ECO_PICTURE_GROUPS = spare_09 spare_17 spare_20 spare_21

.PHONY: eco-picture

eco-picture: $(ECO_RESULTS)/6_final.gds
	rm -f build/flow/eco1_nets.png
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_RESULTS)/6_final.def NETS=$(ECO_REPORTS)/eco_nets_rerouted.txt \
		PLATFORM_DIR=$(PLATFORM) AREA="$(ECO_PICTURE_AREA)" GROUPS="$(ECO_PICTURE_GROUPS)" \
		IMAGE=build/flow/eco1_nets_full.png openroad -no_init -exit flow/eco_picture.tcl \
		> build/flow/eco1_picture.log 2>&1 || { tail -15 build/flow/eco1_picture.log; exit 1; }
	test -s build/flow/eco1_nets_full.png
	magick build/flow/eco1_nets_full.png -resize 920x -colors 64 build/flow/eco1_nets.png

# =============================================================================
# Clock arrivals of 1.1 and of the ECO
# =============================================================================

# The register clock arrivals of both final databases at one corner, each in
# a session of its own, and what moved: the mean arrival, the reference
# register of the port budgets, the registers and the nets' capacitance. The
# parasitics are the hand-off views' unless ARRIVAL_SPEF_BASE and
# ARRIVAL_SPEF_ECO name others (such as a sign-off run's parasitics folder).
ARRIVAL_CORNER    ?= fast
ARRIVAL_TAG        = $(if $(filter fast,$(ARRIVAL_CORNER)),FF,$(if $(filter slow,$(ARRIVAL_CORNER)),SS,TT))
ARRIVAL_SPEF_BASE ?= $(VIEWS)/$(TOP)_$(ARRIVAL_TAG).spef
ARRIVAL_SPEF_ECO  ?= $(ECO_VIEWS)/$(TOP)_$(ARRIVAL_TAG).spef
ARRIVAL_DIR       ?= build/report/arrivals

.PHONY: eco-arrival-trace

eco-arrival-trace: views eco-views
	mkdir -p $(ARRIVAL_DIR)
	for variant in base eco1; do \
		spef=$(ARRIVAL_SPEF_BASE); [ $$variant = eco1 ] && spef=$(ARRIVAL_SPEF_ECO); \
		rm -f $(ARRIVAL_DIR)/$${variant}_$(ARRIVAL_TAG).tsv; \
		ARRIVALS_CORNER=$(ARRIVAL_CORNER) PLATFORM_DIR=$(PLATFORM) \
			ARRIVALS_ODB=build/flow/results/asap7/$(TOP)/$$variant/6_final.odb ARRIVALS_SPEF=$$spef \
			ARRIVALS_FILE=$(ARRIVAL_DIR)/$${variant}_$(ARRIVAL_TAG).tsv \
			$(LAYOUT_SESSION) flow/clock_arrivals.tcl > $(ARRIVAL_DIR)/$${variant}_$(ARRIVAL_TAG).log 2>&1 \
			|| { tail -20 $(ARRIVAL_DIR)/$${variant}_$(ARRIVAL_TAG).log; exit 1; }; \
	done
	scripts/clock_arrival_diff $(ARRIVAL_DIR)/base_$(ARRIVAL_TAG).tsv $(ARRIVAL_DIR)/eco1_$(ARRIVAL_TAG).tsv \
		--spef $(ARRIVAL_SPEF_BASE) $(ARRIVAL_SPEF_ECO) \
		--near $(ECO_RESULTS)/6_final.def $(ECO_REPORTS)/eco_nets_rerouted.txt > $(ARRIVAL_DIR)/diff_$(ARRIVAL_TAG).txt \
		|| { cat $(ARRIVAL_DIR)/diff_$(ARRIVAL_TAG).txt; exit 1; }
	cat $(ARRIVAL_DIR)/diff_$(ARRIVAL_TAG).txt
