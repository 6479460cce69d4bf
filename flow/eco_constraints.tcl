# ==============================================================================
# eco_constraints.tcl : sign-off's parasitics and one mode's constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

# The extraction is read before the constraints, because at_mean_arrival picks
# each port's reference register from the clock arrivals that it finds.
foreach corner $::env(ECO_CORNERS) {
    set spef $::env(ECO_SPEF_[string toupper $corner])
    if {![file exists $spef]} {
        utl::error FLW 960 "No parasitics for the $corner corner: $spef"
    }
    read_spef -corner $corner $spef
}

# Sign-off reads the mode's SDC as it stands, with scan_en and test_mode held.
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Removal and clock gating checks are judged at sign-off as well.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

foreach reference [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $reference ,] clock pin
    puts "Reference of $clock: $pin"
}

proc report_eco_slack {stage} {
    foreach corner $::env(ECO_CORNERS) {
        set setup [worst_slack -corner $corner -max]
        set hold  [worst_slack -corner $corner -min]
        puts [format "ECO %-6s %-5s %-4s setup %8.2f ps  hold %8.2f ps" \
                  $stage $::env(ECO_MODE) $corner $setup $hold]
    }
}
