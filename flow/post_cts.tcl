# ==============================================================================
# post_cts.tcl : SRAM clock drivers, scan order, port budgets, repair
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

# Each SRAM clock pin gets a BUFx4 beside it, fed from the net one level above
# the nearest leaf buffer of the core tree. The BUFx4 takes the place of the
# leaf buffer and is slower with the 25 fF pin, which brings the SRAM clocks
# to the registers' mean arrival within about 15 ps. Only buffers reached
# from the core_clk port count, because the lane trees run close by.
set leaves   {}
set upstream {}
set frontier [list [[$block findBTerm core_clk] getNet]]
while {[llength $frontier]} {
    set later {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            lappend later $output
            dict set upstream $output $net
            foreach load [$output getITerms] {
                if {[string match SDF* [[[$load getInst] getMaster] getName]]} {
                    lassign [[$inst findITerm A] getAvgXY] found x y
                    set tap [expr {[dict exists $upstream $net] ? [dict get $upstream $net] : $net}]
                    lappend leaves [list $tap $x $y]
                    break
                }
            }
        }
    }
    set frontier $later
}

set count 0
foreach entry $::sram_clock_pins {
    lassign $entry inst pin_name net_name
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y

    set best ""
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} { set best $net; set best_distance $distance }
    }
    if {$best eq ""} {
        utl::error FLW 942 "No leaf buffer of the core tree found for [$inst getName]/$pin_name."
    }

    set name   "sram_clock_driver_$count"
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$driver findITerm A] connect $best
    [$driver findITerm Y] connect $output
    $iterm connect $output
    set side   [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    $driver setLocation [expr {$pin_x + $side * 2 * $dbu}] $pin_y
    $driver setPlacementStatus PLACED
    incr count
}
utl::info FLW 941 "$count SRAM clock pins driven from the nearest of [llength $leaves] leaf buffers."

# ------------------------------------------------------------------------------
# Scan chains along the tree
# ------------------------------------------------------------------------------

# The chains reached scan_in only after the ports were buffered, so each scan
# input gets its port buffer here.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < 16} {incr chain} {
    set port  [$block findBTerm "scan_in\[$chain\]"]
    set net   [$port getNet]
    set loads [$net getITerms]
    set name  "scan_input_buffer_$chain"

    set buffer [odb::dbInst_create $block $port_buffer $name]
    set output [odb::dbNet_create $block "${name}_net"]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output

    lassign [$port getFirstPinLocation] found port_x port_y
    $buffer setLocation $port_x [expr {$port_y + $dbu}]
    $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

source [file join [file dirname [info script]] scan_reorder.tcl]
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
