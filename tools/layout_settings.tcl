# -----------------------------------------------------------------------------
# layout_settings.tcl  laypnr settings for placement, clock tree and route
# -----------------------------------------------------------------------------

# High effort costs about twice the repair time; the ends that can meet are
# closed even where others can't
set_effort high
set_opt_config -close_reachable 1
