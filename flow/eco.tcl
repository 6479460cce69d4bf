# ==============================================================================
# eco.tcl : closing repairs on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_start.odb 6_eco_start.sdc

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraints and extracted parasitics
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# The repairs are judged on the sign-off extraction of each corner, since the
# flow's own extraction is one corner only.
foreach corner {slow fast} {
    set spef [file join $::env(ECO_SPEF_DIR) $::env(ECO_SPEF_[string toupper $corner])]
    if {![file exists $spef]} {
        utl::error FLW 960 "No parasitics for the $corner corner: $spef"
    }
    read_spef -corner $corner $spef
}

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Repairs
# ------------------------------------------------------------------------------

# The incremental global route follows every net that the repairs touch.
remove_fillers
set existing {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Scan outputs
#
# The chains were stitched after the ports had been buffered, so a scan output
# that a chain's last flop drives directly gets its port buffer here.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < 16} {incr chain} {
    set port   [$block findBTerm "scan_out\[$chain\]"]
    set net    [$port getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue

    set name   "scan_output_buffer_$chain"
    set buffer [odb::dbInst_create $block $port_buffer $name]
    set inner  [odb::dbNet_create $block "${name}_net"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net

    lassign [$port getFirstPinLocation] found port_x port_y
    $buffer setLocation $port_x [expr {$port_y + [$block getDbUnitsPerMicron]}]
    $buffer setPlacementStatus PLACED
}

# Slew, then setup and hold on the extracted wires
repair_design
repair_timing -setup -hold \
    -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_margin  $::env(ECO_HOLD_MARGIN) \
    -repair_tns 100 -verbose

# Only the new and resized cells may move.
set fixed {}
dict for {name master} $existing {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend fixed $inst
    }
}
detailed_placement
foreach inst $fixed {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed route and fill
# ------------------------------------------------------------------------------

detailed_route \
    -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

orfs_write_db  $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
