# ==============================================================================
# views.tcl : hand-off abstract and timing models
# ==============================================================================

set views  $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set view   $::env(VIEW)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

if {$view eq "abstract"} {
    read_db $::env(RESULTS_DIR)/6_final.odb
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    exit
}

# ------------------------------------------------------------------------------
# Timing model, one corner a session
# ------------------------------------------------------------------------------

# With both corners loaded, the fast model would take the slow clock-to-output.
set libraries [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $view]
foreach library $::env($libraries) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $views/$design.spef

# The model is timed as sign-off times the functional mode, with scan_en held
# low. The port driving cells are dropped, because write_timing_model would
# add the clock driver's delay to every arc.
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# A load set after the parasitics is timed wrongly until they are read again.
read_spef $views/$design.spef

write_timing_model -library_name ${design}_$view $views/${design}_$view.lib
