# ==============================================================================
# eco_repair.tcl : timing repair of the counter clear, one mode
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_FLOW_DIR)/eco_load.tcl
source [file join [file dirname [info script]] eco_fill.tcl]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Start cells
# ------------------------------------------------------------------------------

# Release 1.1's cells are don't-touch, so that the repairs size and buffer
# only the new cells and nets and no start cell is resized or moved.
set start_cells [read_start_cells $::env(RESULTS_DIR)/$::env(ECO_START_CELLS)]
set untouched 0
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setDoNotTouch 1
        incr untouched
    }
}
puts "Start cells held: $untouched"

# ------------------------------------------------------------------------------
# Repairs
# ------------------------------------------------------------------------------

source $::env(ECO_FLOW_DIR)/eco_constraints.tcl

report_eco_slack before
report_check_types -max_slew -max_capacitance -max_fanout -violators

set fill [take_fill $block]

# Case analysis is lifted while repair_design runs, as in the closing ECO,
# so that nets held constant by the mode are repaired too.
set held {}
foreach port [all_inputs] {
    set name  [get_full_name $port]
    set value [sta::pin_case_logic_value [sta::get_port_pin_error port $name]]
    if {$value in {0 1}} {
        dict set held $name $value
    }
}
dict for {name value} $held {
    unset_case_analysis [get_ports $name]
}
repair_design
dict for {name value} $held {
    set_case_analysis $value [get_ports $name]
}

repair_timing -setup -hold \
    -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_margin  $::env(ECO_HOLD_MARGIN) \
    -repair_tns 100 -verbose

place_new_cells $block $start_cells
refill $block $fill

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

report_eco_slack after
report_check_types -max_slew -max_capacitance -max_fanout -violators

orfs_write_db  $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
