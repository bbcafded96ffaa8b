# -----------------------------------------------------------------------------
# config.mk  Layout settings of kagu_rau by flow stage
# -----------------------------------------------------------------------------

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# =============================================================================
# Design and platform
# =============================================================================

export DESIGN_NAME     = kagu_rau
export DESIGN_NICKNAME = kagu_rau
export PLATFORM        = asap7
export PLATFORM_DIR    = $(PROJECT_DIR)/build/platform/asap7

# LVT first, so taps and clock buffers come in LVT. Synthesis and repair
# choose either flavour for logic and flops, and fillers come in both.
export ASAP7_USE_VT = LVT RVT
export CORNER       = WC
export CORNERS      = slow fast
export SDC_FILE     = $(FLOW_DIR)/kagu_rau_flow.sdc
include $(FLOW_DIR)/grade.mk
export NUM_CORES    = 8

# =============================================================================
# Macros
# =============================================================================

MACRO_NAMES = fakeram_256x64 fakeram7_256x34 fakeregfile_128x64 fakeram7_64x256

export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The macros have one typical view, which serves both corners
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# =============================================================================
# Cells
# =============================================================================

# Weak cells as the platform bars them, flops without a scan twin, and the
# plain flops once they are swapped. The platform would overwrite the list.
# The delay cells HB1xp67 to HB4xp67 are free: hold repair takes them in
# place of strings of BUFx2, which cut the hold buffers from 4,363 to 3,044
# (runs base-d7 and hold-b, runs/release-2.0.rst, section 3.1)
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
	AOI31xp67_ASAP7* INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* OAI31xp67_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQNx1_ASAP7* DFFHQN*_ASAP7* SDFL* ICG*

# Hold buffers in RVT, which gives more delay per cell
export HOLD_BUF_CELL = BUFx2_ASAP7_75t_R

# =============================================================================
# Floorplan
# =============================================================================

export FLOORPLAN_UTILIZATION = 0.62
export FLOORPLAN_ASPECT      = 1.4
export FLOORPLAN_MARGIN      = 2.16

# The outline of release 1.2, which the NIC top holds. The die is derived
# from the synthesized area only when this is empty.
export FLOORPLAN_DIE         = 292.356 208.980

export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/keepout.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2

export PRE_TAPCELL_TCL = $(FLOW_DIR)/port_registers.tcl
export TAPCELL_TCL     = $(FLOW_DIR)/tapcell.tcl

export PDN_TCL      = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/save_floorplan.tcl

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# =============================================================================
# Placement
# =============================================================================

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/scan_enable_tree.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H                   = M4 M6
export IO_PLACER_V                   = M5 M7

export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/place_repair.tcl

# =============================================================================
# Clock tree, routing and finishing
# =============================================================================

include $(FLOW_DIR)/config_route.mk
