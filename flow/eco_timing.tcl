# ==============================================================================
# eco_timing.tcl : worst slack of one mode at one corner
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_load.tcl]
source [file join [file dirname [info script]] eco_constraints.tcl]

report_eco_slack $::env(ECO_STAGE)
report_check_types -max_slew -max_capacitance -max_fanout -violators
