# ------------------------------------------------------------------------------
# write_views.tcl   abstract and timing view at one corner
# ------------------------------------------------------------------------------

# Runs in the stock flow's session (make run), one corner a session, because
# with several corners loaded the fast view took the slow clock-to-output.
# VIEW_LIBS and VIEW_MEMORY_LIBS name the variables that list the corner's
# cell and memory libraries.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

foreach lib [concat $::env($::env(VIEW_LIBS)) $::env($::env(VIEW_MEMORY_LIBS))] {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
source $::env(LAYER_PARASITICS_FILE)

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

if {$::env(VIEW_TREE)} { set ::clock_tree_built 1 }
read_sdc $::env(VIEW_SDC)
if {$::env(VIEW_TREE)} { set_propagated_clock [all_clocks] }

if {$::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
} else {
    estimate_parasitics -placement
}

# The model holds the tree's own latency, and the top adds its own source
# latency.
set_clock_latency -source 0 [all_clocks]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_LIB_OUT)

if {$::env(VIEW_LEF_OUT) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF_OUT)
}
