# ------------------------------------------------------------------------------
# handoff_views.tcl   timing model of a level at one corner
# ------------------------------------------------------------------------------

# Runs in the stock flow's session (make run), one corner a session, because
# with several corners loaded the fast model took the slow clock-to-output.
# HANDOFF_CELL_LIBS names the variable that lists the corner's cell libraries.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

foreach lib [concat $::env($::env(HANDOFF_CELL_LIBS)) $::env(HANDOFF_MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
source $::env(LAYER_PARASITICS_FILE)

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The model holds the tree's own latency, and the level above adds its own
# source latency.
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB_OUT)
