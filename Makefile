# -----------------------------------------------------------------------------
# Makefile  Build of kagu_rau from RTL to layout
# -----------------------------------------------------------------------------

include tools/tools.mk

TOP       = kagu_rau
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
PLATFORM  = build/platform/asap7
SYNTH     = build/synth
RESULTS   = build/flow/results/asap7/$(TOP)/base
STAMPS    = build/stamps

PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

.PHONY: all platform synth floorplan place check-floorplan FORCE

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

INPUTS_synth = $(RTL_FILES) tools/synth.tcl constraints/kagu_rau_func.sdc $(PLATFORM)/config.mk

synth: $(SYNTH)/$(TOP).v

$(STAMPS)/synth.sha: $(PLATFORM)/config.mk

$(SYNTH)/$(TOP).v: $(STAMPS)/synth.sha
	mkdir -p $(SYNTH)
	$(SYNTHESIZE) $(PLATFORM) $(SYNTH) constraints/kagu_rau_func.sdc $(RTL_FILES) > $(SYNTH)/synth.log 2>&1 \
		|| (tail -20 $(SYNTH)/synth.log; false)
	cp constraints/kagu_rau_func.sdc $(SYNTH)/$(TOP).sdc
	grep -h "^cells\|^area\|^registers" $(SYNTH)/results.txt

# =============================================================================
# Floorplan: outline, scan flops, macros, keep-out, taps, power grid
# =============================================================================

INPUTS_floorplan = $(SYNTH)/$(TOP).v flow/config.mk flow/kagu_rau_flow.sdc constraints/kagu_rau_func.sdc \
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

INPUTS_place = $(RESULTS)/2_floorplan.odb flow/config.mk flow/scan_stitch.tcl flow/pins.tcl \
	flow/scan_enable_tree.tcl flow/place_repair.tcl tools/layout_settings.tcl

place: $(RESULTS)/3_place.odb build/flow/place.png

$(STAMPS)/place.sha: $(RESULTS)/2_floorplan.odb

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(LAYOUT) do-place

INPUTS_place_picture = $(RESULTS)/3_place.def flow/picture.tcl

$(STAMPS)/place_picture.sha: $(RESULTS)/3_place.odb

build/flow/place.png: $(STAMPS)/place_picture.sha
	DEF=$(RESULTS)/3_place.def IMAGE=$@ PLATFORM_DIR=$(PLATFORM) $(PICTURE) flow/picture.tcl

# =============================================================================
# Floorplan and scan targets
# =============================================================================

check-floorplan: $(RESULTS)/3_place.odb
	scripts/check_floorplan --floorplan $(RESULTS)/2_floorplan.def --placed $(RESULTS)/3_place.def \
		--netlist $(SYNTH)/$(TOP).v \
		--config flow/config.mk --platform $(PLATFORM)

# =============================================================================
# Equivalence
# =============================================================================

include tools/eqcheck.mk
