# -----------------------------------------------------------------------------
# Makefile  Build of kagu_rau from RTL to layout
# -----------------------------------------------------------------------------

include tools/tools.mk
include flow/grade.mk

TOP       = kagu_rau
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
PLATFORM  = build/platform/asap7
SYNTH     = build/synth
RESULTS   = build/flow/results/asap7/$(TOP)/base
REPORTS   = build/flow/reports/asap7/$(TOP)/base
STAMPS    = build/stamps

PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

.PHONY: all platform synth floorplan place cts grt congestion-map route recover gds floorplan-picture views view-check route-check check-floorplan check-spares sram-clock-gates abstract-check FORCE

all: place

# =============================================================================
# Content stamps
# =============================================================================

# A stamp is rewritten only when the names or contents of its inputs change,
# so a stage runs again only then, whatever the file times say
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# =============================================================================
# Platform without SLVT
# =============================================================================

INPUTS_platform = scripts/setup_platform

platform: $(PLATFORM)/config.mk

$(PLATFORM)/config.mk: $(STAMPS)/platform.sha
	scripts/setup_platform

# =============================================================================
# Synthesis
# =============================================================================

INPUTS_synth = $(RTL_FILES) tools/synth.tcl constraints/kagu_rau_func.sdc constraints/kagu_rau_synth.sdc flow/grade.mk $(PLATFORM)/config.mk

synth: $(SYNTH)/$(TOP).v

$(STAMPS)/synth.sha: $(PLATFORM)/config.mk

$(SYNTH)/$(TOP).v: $(STAMPS)/synth.sha
	mkdir -p $(SYNTH)
	$(SYNTHESIZE) $(PLATFORM) $(SYNTH) "constraints/kagu_rau_func.sdc constraints/kagu_rau_synth.sdc" $(RTL_FILES) > $(SYNTH)/synth.log 2>&1 \
		|| (tail -20 $(SYNTH)/synth.log; false)
	cp constraints/kagu_rau_func.sdc $(SYNTH)/$(TOP).sdc
	grep -h "^cells\|^area\|^registers" $(SYNTH)/results.txt

# =============================================================================
# Floorplan: outline, scan flops, macros, keep-out, taps, power grid
# =============================================================================

# The floorplan's setup repair takes its margins from flow/config_route.mk,
# which flow/config.mk includes
INPUTS_floorplan = $(SYNTH)/$(TOP).v flow/config.mk flow/config_route.mk flow/kagu_rau_flow.sdc constraints/kagu_rau_func.sdc \
	flow/outline.tcl flow/scan_swap.tcl flow/macros.tcl flow/keepout.tcl flow/port_registers.tcl flow/tapcell.tcl flow/pdn.tcl \
	flow/save_floorplan.tcl tools/tools.mk

floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan.sha: $(SYNTH)/$(TOP).v

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	mkdir -p $(RESULTS)
	cp $(SYNTH)/$(TOP).v $(RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/flow/kagu_rau_flow.sdc" > $(RESULTS)/1_2_yosys.sdc
	$(LAYOUT) do-1_synth do-floorplan

# =============================================================================
# Placement: chains, pins, timing-driven placement
# =============================================================================

INPUTS_place = $(RESULTS)/2_floorplan.odb flow/config.mk flow/scan_stitch.tcl flow/pins.tcl flow/pins_release.tsv \
	flow/scan_enable_tree.tcl flow/spares.tcl flow/place_repair.tcl tools/layout_settings.tcl

place: $(RESULTS)/3_place.odb build/flow/place.png

$(STAMPS)/place.sha: $(RESULTS)/2_floorplan.odb

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(LAYOUT) do-place

INPUTS_place_picture = $(RESULTS)/3_place.def flow/picture.tcl

$(STAMPS)/place_picture.sha: $(RESULTS)/3_place.odb

build/flow/place.png: $(STAMPS)/place_picture.sha
	DEF=$(RESULTS)/3_place.def IMAGE=$@ PLATFORM_DIR=$(PLATFORM) $(PICTURE) flow/picture.tcl

# =============================================================================
# Clock trees: SRAM clocks, CSR balance, repair at both corners
# =============================================================================

LAYOUT_CONFIG = flow/config.mk flow/config_route.mk flow/grade.mk tools/tools.mk

INPUTS_cts = $(RESULTS)/3_place.odb $(LAYOUT_CONFIG) flow/kagu_rau_flow.sdc constraints/kagu_rau_func.sdc \
	flow/clock_prepare.tcl flow/clock_finish.tcl flow/scan_order.tcl flow/timing_summary.tcl

cts: $(RESULTS)/4_cts.odb

$(STAMPS)/cts.sha: $(RESULTS)/3_place.odb

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(LAYOUT) do-cts

# =============================================================================
# Global route: judged here before detailed routing starts
# =============================================================================

INPUTS_grt = $(RESULTS)/4_cts.odb $(LAYOUT_CONFIG) flow/route_prepare.tcl flow/route_global.tcl flow/timing_summary.tcl

grt: $(RESULTS)/5_1_grt.odb

$(STAMPS)/grt.sha: $(RESULTS)/4_cts.odb

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sha
	$(LAYOUT) do-5_1_grt

# Overflowing gcell edges of the last global route over macros, cells and pins
congestion-map: $(RESULTS)/5_1_grt.odb
	scripts/congestion_map --def $(RESULTS)/5_1_grt.def --report $(REPORTS)/congestion.rpt \
		--lef $(PLATFORM)/lef/fake*.lef --image build/flow/congestion.png

# =============================================================================
# Detailed route and filler cells
# =============================================================================

INPUTS_route = $(RESULTS)/5_1_grt.odb $(LAYOUT_CONFIG) flow/route_detail.tcl flow/port_buffers.tcl flow/route_fill.tcl flow/timing_summary.tcl \
	tools/routed_repair.tcl tools/layout_settings.tcl

route: $(RESULTS)/5_route.odb build/flow/route.png build/flow/route_small.png

$(STAMPS)/route.sha: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha
	$(LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

INPUTS_route_picture = $(RESULTS)/5_route.def flow/picture.tcl

$(STAMPS)/route_picture.sha: $(RESULTS)/5_route.odb

build/flow/route.png: $(STAMPS)/route_picture.sha
	DEF=$(RESULTS)/5_route.def IMAGE=$@ WIDTH=1400 PLATFORM_DIR=$(PLATFORM) $(PICTURE) flow/picture.tcl

build/flow/route_small.png: build/flow/route.png
	DEF=$(RESULTS)/5_route.def IMAGE=$@ WIDTH=600 PLATFORM_DIR=$(PLATFORM) $(PICTURE) flow/picture.tcl

# =============================================================================
# Recovery: Vt swap and downsizing by setup slack
# =============================================================================

LOGS = build/flow/logs/asap7/$(TOP)/base

RECOVER_ENV = RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) PLATFORM_DIR=$(PLATFORM)

INPUTS_recover = $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/recover.tcl flow/recover_check.tcl \
	flow/libraries.tcl flow/kagu_rau_flow.sdc constraints/kagu_rau_func.sdc tools/tools.mk

recover: $(RESULTS)/5_4_recover.odb

$(STAMPS)/recover.sha: $(RESULTS)/5_route.odb

# The changes at SS, then timing, leakage and Vt mix at each corner, after and
# before. A failed check removes the database, so that the stage runs again.
$(RESULTS)/5_4_recover.odb: $(STAMPS)/recover.sha
	mkdir -p $(LOGS) $(REPORTS)
	$(RECOVER_ENV) $(LAYOUT_SESSION) flow/recover.tcl > $(LOGS)/5_4_recover.log 2>&1 \
		|| { tail -20 $(LOGS)/5_4_recover.log; rm -f $@; exit 1; }
	for design in 5_route 5_4_recover; do \
		for corner in slow fast typical; do \
			$(RECOVER_ENV) RECOVER_CORNER=$$corner RECOVER_DESIGN=$$design $(LAYOUT_SESSION) flow/recover_check.tcl \
				> $(LOGS)/5_4_recover_$${corner}_$$design.log 2>&1 \
				|| { tail -20 $(LOGS)/5_4_recover_$${corner}_$$design.log; rm -f $@; exit 1; }; \
		done; \
	done
	grep "^recover:" $(LOGS)/5_4_recover.log
	paste $(foreach design,5_route 5_4_recover,$(foreach tag,TT SS FF,$(REPORTS)/5_4_recover_$(design)_$(tag).txt))

# =============================================================================
# Final database, parasitics and GDS with the SRAMs as black boxes
# =============================================================================

INPUTS_final = $(RESULTS)/5_4_recover.odb $(LAYOUT_CONFIG) flow/final_prepare.tcl flow/final_timing.tcl \
	flow/timing_summary.tcl scripts/check_gds_vt

gds: $(RESULTS)/6_final.gds

$(STAMPS)/final.sha: $(RESULTS)/5_4_recover.odb

# Metal fill is off (USE_FILL = 0), where the flow's fill step would only copy
# the routed database, so the recovered one takes the place of its output
$(RESULTS)/6_final.gds: $(STAMPS)/final.sha
	cp $(RESULTS)/5_4_recover.odb $(RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_4_recover.sdc $(RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/5_4_recover.sdc $(RESULTS)/6_final.sdc
	$(LAYOUT) do-6_report
	$(LAYOUT) do-gds
	scripts/check_gds_vt $@

# The final DEF has lost the keep-out's routing obstructions, which the final
# report removes, so the picture takes them from the routed DEF
INPUTS_floorplan_picture = $(RESULTS)/6_final.def $(RESULTS)/5_route.def flow/floorplan_picture.tcl \
	scripts/floorplan_picture

floorplan-picture: build/flow/floorplan.png

$(STAMPS)/floorplan_picture.sha: $(RESULTS)/6_final.gds

build/flow/floorplan.png: $(STAMPS)/floorplan_picture.sha
	scripts/floorplan_picture --def $(RESULTS)/6_final.def --routed $(RESULTS)/5_route.def \
		--platform $(PLATFORM) --image $@

# =============================================================================
# Hand-off views: GDS, abstract, timing per corner, netlist, parasitics, constraints
# =============================================================================

VIEWS      = build/views
VIEW_CHECK = build/view_check
MODES      = func shift
GRADES     = 1125 1200

# The func constraints are written at each grade, shift once
SDC_VIEWS  = func:1125 func:1200 shift:$(KR_GRADE)

INPUTS_views = $(RESULTS)/6_final.gds $(RESULTS)/6_final.odb $(RESULTS)/6_final.v $(LAYOUT_CONFIG) \
	flow/views.tcl flow/views_sdc.tcl flow/libraries.tcl scripts/abstract_pin_clearance scripts/vt_report $(VIEW_SETTINGS) \
	$(foreach mode,$(MODES),constraints/$(TOP)_$(mode).sdc)

views: $(VIEWS)/$(TOP).lef

$(STAMPS)/views.sha: $(RESULTS)/6_final.gds

# Each corner's parasitics and timing model are written in a session of its
# own, with only that corner's libraries read
$(VIEWS)/$(TOP).lef: $(STAMPS)/views.sha
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs
	for corner in slow typical fast; do \
		VIEW_CORNER=$$corner RESULTS_DIR=$(RESULTS) VIEWS_DIR=$(VIEWS) PLATFORM_DIR=$(PLATFORM) \
			VIEW_SETTINGS_TCL=$(VIEW_SETTINGS) $(LAYOUT_SESSION) flow/views.tcl > $(VIEWS)/logs/views_$$corner.log 2>&1 \
			|| { tail -20 $(VIEWS)/logs/views_$$corner.log; exit 1; }; \
	done
	scripts/abstract_pin_clearance $(VIEWS)/logs/$(TOP)_abstract.lef \
		--tech $(PLATFORM)/lef/asap7_tech_1x_201209.lef --keepout-def $(RESULTS)/6_final.def \
		--output $(VIEWS)/$(TOP).lef.new
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(TOP).gds
	cp $(RESULTS)/6_final.v $(VIEWS)/$(TOP).v
	for view in $(SDC_VIEWS); do \
		mode=$${view%%:*}; grade=$${view##*:}; name=$(TOP)_$$mode; \
		if [ $$mode = func ]; then name=$${name}_$$grade; fi; \
		VIEW_MODE=$$mode KR_GRADE=$$grade VIEW_NAME=$$name \
			RESULTS_DIR=$(RESULTS) VIEWS_DIR=$(VIEWS) PLATFORM_DIR=$(PLATFORM) \
			$(LAYOUT_SESSION) flow/views_sdc.tcl > $(VIEWS)/logs/views_sdc_$${mode}_$$grade.log 2>&1 \
			|| { tail -20 $(VIEWS)/logs/views_sdc_$${mode}_$$grade.log; exit 1; }; \
	done
	$(MAKE) --no-print-directory vt-report REPORT_DIR=$(VIEWS) REPORT_RESULTS=$(RESULTS)
	mv $(VIEWS)/$(TOP).lef.new $@

# The views against the routed DEF and flat timing; VIEW_CHECK_FLAGS can put
# a bad copy in place of one view (scripts/check_views --help)
VIEW_CHECK_FLAGS ?=

# The timing models serve both grades; each grade's check reads its own func
# constraints and budgets
view-check: views
	for grade in $(GRADES); do \
		KR_GRADE=$$grade scripts/check_views --views $(VIEWS) --def $(RESULTS)/6_final.def --platform $(PLATFORM) \
			--work $(VIEW_CHECK)/$$grade --modes $(MODES) --sdc func=$(VIEWS)/$(TOP)_func_$$grade.sdc \
			$(VIEW_CHECK_FLAGS) || exit 1; \
	done

# =============================================================================
# Continuous-integration gate on the routed design
# =============================================================================

ROUTE_CHECK = build/flow/route_check

# kagu_rau at 1.125 GHz in func and shift, kagu_rau_1200 at 1.2 GHz in func;
# shift is common to both grades. Each mode and grade is timed in one session
# a corner, the slow and the fast session side by side; a session that fails
# leaves its facts missing, which the gate reports.
route-check: $(RESULTS)/5_route.odb
	rm -rf $(ROUTE_CHECK)
	mkdir -p $(ROUTE_CHECK)/1125 $(ROUTE_CHECK)/1200
	for run in func:1125 shift:1125 func:1200; do \
		mode=$${run%%:*}; grade=$${run##*:}; \
		for corner in slow:SS fast:FF; do \
			CHECK_MODE=$$mode CHECK_CORNER=$${corner%%:*} KR_GRADE=$$grade RESULTS_DIR=$(RESULTS) \
				CHECK_DIR=$(ROUTE_CHECK)/$$grade PLATFORM_DIR=$(PLATFORM) \
				$(LAYOUT_SESSION) flow/route_facts.tcl > $(ROUTE_CHECK)/$$grade/facts_$${mode}_$${corner##*:}.log 2>&1 & \
		done; \
		wait; \
	done
	status=0; \
	scripts/route_check --design $(TOP) --dir $(ROUTE_CHECK)/1125 --modes func shift --pending tb/pending || status=1; \
	scripts/route_check --design $(TOP)_1200 --dir $(ROUTE_CHECK)/1200 --modes func --pending tb/pending || status=1; \
	exit $$status

# =============================================================================
# Floorplan and scan targets
# =============================================================================

check-floorplan: $(RESULTS)/3_place.odb
	scripts/check_floorplan --floorplan $(RESULTS)/2_floorplan.def --placed $(RESULTS)/3_place.def \
		--netlist $(SYNTH)/$(TOP).v \
		--config flow/config.mk --platform $(PLATFORM)

# =============================================================================
# Spare cells
# =============================================================================

# The placed and routed DEFs; SPARES_NETLIST adds a netlist, such as the
# final one after make gds
SPARES_NETLIST ?=

check-spares: $(RESULTS)/5_route.odb
	scripts/check_spares --platform $(PLATFORM) --def $(RESULTS)/3_place.def --def $(RESULTS)/5_route.def \
		$(if $(SPARES_NETLIST),--netlist $(SPARES_NETLIST))

# =============================================================================
# SRAM clock gates
# =============================================================================

# Every macro clock pin of the final netlist behind the same clock gate as in
# the synthesized netlist, and one feed buffer per gate output toward its
# SRAMs (Kagu-RAU Design Review, DR-15)
sram-clock-gates: $(RESULTS)/6_final.gds
	mkdir -p build/report
	scripts/sram_clock_gates --reference $(SYNTH)/$(TOP).v --netlist $(RESULTS)/6_final.v \
		--output build/report/sram_clock_gates.rst

# =============================================================================
# Abstract against an earlier release
# =============================================================================

# The signal pins of the abstract against those of release 1.2, which the NIC
# top holds (flow/pins_release.tsv); ABSTRACT_REFERENCE may name that
# release's whole abstract, written by make views on its commit, for outline,
# pins and obstructions
ABSTRACT_REFERENCE ?=

abstract-check: $(VIEWS)/$(TOP).lef
	scripts/abstract_compare --pins flow/pins_release.tsv --lef $(VIEWS)/$(TOP).lef
	$(if $(ABSTRACT_REFERENCE),scripts/abstract_compare --reference $(ABSTRACT_REFERENCE) --lef $(VIEWS)/$(TOP).lef)

# =============================================================================
# Equivalence
# =============================================================================

include tools/equivalence.mk
include flow/report.mk
include tools/simulation.mk

# =============================================================================
# Bad inputs of the own checks
# =============================================================================

# Each case in tests/cases/cases.tsv must fail with its message. The database
# cases read the routed database and the views, and run outside CI.
.PHONY: cases cases-database

cases:
	tests/run_cases --needs none

cases-database:
	tests/run_cases --needs database

# =============================================================================
# Continuous integration
# =============================================================================

SIGNOFF_CONFIG      = signoff/kagu_rau.toml
SIGNOFF_CONFIG_1200 = signoff/kagu_rau_1200.toml

.PHONY: ci ci-function ci-flow ci-early

ci: cases ci-function ci-flow ci-early check-floorplan route-check check-spares equivalence

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function
	signoff run $(SIGNOFF_CONFIG_1200) --only lock,design --out build/signoff/ci-function-1200

ci-flow: route

ci-early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out build/signoff/ci-early
	signoff run $(SIGNOFF_CONFIG_1200) --early $(RESULTS)/3_place.def --out build/signoff/ci-early-1200

# =============================================================================
# Sign-off
# =============================================================================

# The feed points follow the routed die; the committed file must match them
BUMPS = signoff/kagu_rau_bumps.toml

bumps-check: $(RESULTS)/6_final.gds
	scripts/bump_sources $(RESULTS)/6_final.def build/bumps.toml
	diff -u $(BUMPS) build/bumps.toml

# The whole sign-off of both grades and the project's own checks. The two
# configurations run side by side on the one database, each with
# SIGNOFF_JOBS jobs and its own log in build/signoff, while the own checks
# run; each log is printed when its run ends. Every step runs even after a
# failure, so one call measures every open item, and the target fails at the
# end if any of them failed. With --record in SIGNOFF_FLAGS the 1.2 GHz run
# starts when the 1.125 GHz run has ended, so that the two never write
# runs/signoff.csv at once.
OWN_CHECKS = bumps-check route-check check-spares equivalence equivalence-final scan-shift reset-check sram-clock-gates \
	abstract-check implementation-report view-check cases-database

.PHONY: signoff bumps-check

signoff: $(RESULTS)/6_final.gds $(VIEWS)/$(TOP).lef
	@failed=""; mkdir -p build/signoff; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP) \
		>build/signoff/$(TOP).log 2>&1 & base=$$!; \
	(case " $(SIGNOFF_FLAGS) " in *" --record "*) while kill -0 $$base 2>/dev/null; do sleep 30; done;; esac; \
	 signoff run $(SIGNOFF_CONFIG_1200) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_1200) \
		>build/signoff/$(TOP)_1200.log 2>&1 & fast=$$!; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	wait $$base || failed="$$failed signoff"; cat build/signoff/$(TOP).log; \
	wait $$fast || failed="$$failed signoff-1200"; cat build/signoff/$(TOP)_1200.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, to be
# committed after a change that moves them
SIGNOFF_JOBS  ?= 6
SIGNOFF_FLAGS ?=
