# ==============================================================================
# post_cts.tcl : SRAM clock drivers, port budgets on the tree, repair
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# With the tree built, at_mean_arrival gives every core and ring port delay a
# reference pin at the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clock drivers
# ------------------------------------------------------------------------------

# Each SRAM clock pin gets a BUFx4 fed from the tree buffer whose output
# arrives nearest 30 ps before the registers' mean at the slow corner, with
# 1 ps counted for every micron of distance. The buffer's own delay then
# brings the pin close to the mean, slightly early.
set target [expr {[mean_clock_arrival core_clk slow] - 30.0}]

set taps {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin    [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set path   [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
        if {$path eq "NULL" || $path eq ""} continue
        lassign [$iterm getAvgXY] found x y
        lappend taps [list [$iterm getNet] [sta::time_sta_ui [$path arrival]] $x $y]
    }
}

set count 0
foreach entry $::sram_clock_pins {
    lassign $entry inst pin_name net_name
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y

    set best ""
    foreach tap $taps {
        lassign $tap net arrival x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set cost [expr {abs($arrival - $target) + $distance}]
        if {$best eq "" || $cost < $best_cost} { set best $net; set best_cost $cost }
    }
    if {$best eq ""} { set best [$block findNet $net_name] }

    set name   "sram_clock_driver_$count"
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$driver findITerm A] connect $best
    [$driver findITerm Y] connect $output
    $iterm connect $output
    $driver setLocation [expr {$pin_x - 2 * $dbu}] $pin_y
    $driver setPlacementStatus PLACED
    incr count
}
utl::info FLW 941 "$count SRAM clock pins driven from the tree, target arrival [format %.0f $target] ps."

global_connect
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
