# -----------------------------------------------------------------------------
# tools.mk  Tool commands behind each build stage
# -----------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow

# =============================================================================
# Synthesis
# =============================================================================

# gatesyn SCRIPT PLATFORM_DIR OUTPUT_DIR SDC SOURCES..
SYNTHESIZE = gatesyn tools/synth.tcl

# =============================================================================
# Layout
# =============================================================================

# The ORFS makefile with laypnr in place of openroad; each call runs the
# named steps unconditionally, since the project's makefile decides
LAYOUT_TOOL = /usr/local/bin/laypnr
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/build/flow \
	OPENROAD_EXE=$(LAYOUT_TOOL) \
	$(LAYOUT_SETTINGS)

# One session on a script of OpenROAD commands: views and checks
LAYOUT_SESSION = $(LAYOUT_TOOL) -threads 8 -no_init -exit

# laypnr's own settings, sourced ahead of the placement repair, and by the
# clock tree and route steps through TOOL_SETTINGS_TCL; its repair of the
# routed design, sourced after detailed routing through TOOL_ROUTED_REPAIR_TCL
LAYOUT_SETTINGS = PRE_DETAIL_PLACE_TCL=$(CURDIR)/tools/layout_settings.tcl \
	TOOL_SETTINGS_TCL=$(CURDIR)/tools/layout_settings.tcl \
	TOOL_ROUTED_REPAIR_TCL=$(CURDIR)/tools/routed_repair.tcl

# laypnr's settings for the sessions that write the timing models
VIEW_SETTINGS = $(CURDIR)/tools/view_settings.tcl
