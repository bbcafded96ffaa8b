# -----------------------------------------------------------------------------
# report.mk  Reports of the final layout
# -----------------------------------------------------------------------------

# Included by the makefile after TOP, PLATFORM and RESULTS are set and
# tools/tools.mk is read. REPORT_RESULTS names another run's final files.

REPORT_DIR     ?= build/report
REPORT_RESULTS ?= $(RESULTS)
REPORT_GDS     ?= $(REPORT_RESULTS)/6_final.gds
REPORT_CORNERS  = slow fast

.PHONY: vt-report implementation-report timing-classes timing-stages recovery-report

# Both reports are written anew on each call: they take under a minute, and a
# stale table would stand for a layout that has changed since

# =============================================================================
# Vt mix of the final netlist and GDS
# =============================================================================

vt-report:
	mkdir -p $(REPORT_DIR)
	scripts/vt_report $(REPORT_RESULTS)/6_final.v --def $(REPORT_RESULTS)/6_final.def \
		--platform $(PLATFORM) --output $(REPORT_DIR)/vt.rst
	scripts/check_gds_vt $(REPORT_GDS)

# =============================================================================
# Utilization and clock trees, one run a corner
# =============================================================================

implementation-report: vt-report
	for corner in $(REPORT_CORNERS); do \
		rm -f $(REPORT_DIR)/clock_facts_$$corner.txt; \
		FACTS_CORNER=$$corner RESULTS_DIR=$(REPORT_RESULTS) PLATFORM_DIR=$(PLATFORM) \
			FACTS_FILE=$(REPORT_DIR)/clock_facts_$$corner.txt \
			$(LAYOUT_SESSION) flow/clock_facts.tcl > $(REPORT_DIR)/clock_facts_$$corner.log 2>&1 \
			|| { tail -20 $(REPORT_DIR)/clock_facts_$$corner.log; exit 1; }; \
	done
	scripts/implementation_report --vt $(REPORT_DIR)/vt.rst --corners $(REPORT_CORNERS) \
		--facts $(foreach corner,$(REPORT_CORNERS),$(REPORT_DIR)/clock_facts_$(corner).txt) \
		--output $(REPORT_DIR)/implementation.rst

# =============================================================================
# Worst paths and hold buffers by class
# =============================================================================

# Three timer sessions side by side, four threads each: setup at SS in func,
# hold at FF in func and in shift
TIMING_CLASSES_DIR ?= build/flow/timing_classes
TIMING_SESSION     ?= sta -no_init -no_splash -exit
# The grade of the func constraints, and sign-off's parasitics in place of
# the flow's where TIMING_SPEF_DIR names a run's parasitics folder
TIMING_GRADE       ?= $(KR_GRADE)
TIMING_SPEF_FLAG    = $(if $(TIMING_SPEF_DIR),--spef-dir $(TIMING_SPEF_DIR))

timing-classes:
	scripts/timing_classes --results $(REPORT_RESULTS) --platform $(PLATFORM) \
		--session "$(TIMING_SESSION)" --output $(TIMING_CLASSES_DIR) --grade $(TIMING_GRADE) $(TIMING_SPEF_FLAG)

# The classes at both grades after placement and after the clock tree
# (estimated parasitics, in the layout tool), on the final database (the
# flow's SPEF) and, where TIMING_SPEF_DIR is given, on sign-off's parasitics.
# The placement stage has ideal clocks.
GRADES           ?= 1125 1200
STAGE_SESSION    ?= $(LAYOUT_TOOL) -threads 4 -no_init -exit
TIMING_STAGES_DIR ?= build/flow/timing_stages

timing-stages:
	set -e; for grade in $(GRADES); do \
	  for stage in 3_place 4_cts; do \
	    scripts/timing_classes --results $(REPORT_RESULTS) --platform $(PLATFORM) --odb $(REPORT_RESULTS)/$$stage.odb \
	      --session "$(STAGE_SESSION)" --output $(TIMING_STAGES_DIR)/$${stage}_$$grade --grade $$grade > /dev/null; \
	  done; \
	  scripts/timing_classes --results $(REPORT_RESULTS) --platform $(PLATFORM) \
	    --session "$(TIMING_SESSION)" --output $(TIMING_STAGES_DIR)/6_final_$$grade --grade $$grade > /dev/null; \
	  if [ -n "$(TIMING_SPEF_DIR)" ]; then \
	    scripts/timing_classes --results $(REPORT_RESULTS) --platform $(PLATFORM) $(TIMING_SPEF_FLAG) \
	      --session "$(TIMING_SESSION)" --output $(TIMING_STAGES_DIR)/signoff_$$grade --grade $$grade > /dev/null; \
	  fi; \
	done
	scripts/class_stages $(TIMING_STAGES_DIR) > $(TIMING_STAGES_DIR)/stages.txt
	cat $(TIMING_STAGES_DIR)/stages.txt

# =============================================================================
# Placed cells by kind and power at TT and SS
# =============================================================================

# The TT figures are those of the sign-off power check, which must have run on
# the same database into RECOVERY_POWER first:
#   signoff run signoff/kagu_rau.toml --only power --out build/signoff/power
# Two sessions side by side, four threads each: TT, which checks the method
# against sign-off, and SS. Cells missing from RECOVERY_SYNTHESIZED count as
# added in layout. RECOVERY_COMPARE names the recovery.csv of an earlier
# database to list each figure against.
RECOVERY_POWER       ?= build/signoff/power
RECOVERY_SYNTHESIZED ?= $(REPORT_RESULTS)/1_2_yosys.v
RECOVERY_SESSION     ?= $(LAYOUT_TOOL) -threads 4 -no_init -exit
RECOVERY_COMPARE     ?=
RECOVERY_LABEL       ?= the earlier database

recovery-report:
	scripts/recovery_report --database $(REPORT_RESULTS)/6_final.odb --synthesized $(RECOVERY_SYNTHESIZED) \
		--power-run $(RECOVERY_POWER) --platform $(PLATFORM) --session "$(RECOVERY_SESSION)" \
		--output $(REPORT_DIR) $(if $(RECOVERY_COMPARE),--compare $(RECOVERY_COMPARE) --compare-label "$(RECOVERY_LABEL)")
