# ==============================================================================
# post_cts_low_power.tcl : SRAM clock gates, scan order, port budgets, repair
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# With the tree built, at_mean_arrival gives every core and ring port delay a
# reference pin at the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Core tree above each leaf
# ------------------------------------------------------------------------------

# Leaves are the buffers of the core tree that drive flops. Each leaf keeps
# the chain of nets above it, its own input net first and the port's net
# last. Only buffers reached from the core_clk port count, because the lane
# trees run close by.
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
                    set chain [list $net]
                    while {[dict exists $upstream [lindex $chain end]]} {
                        lappend chain [dict get $upstream [lindex $chain end]]
                    }
                    lassign [[$inst findITerm A] getAvgXY] found x y
                    lappend leaves [list $chain $x $y]
                    break
                }
            }
        }
    }
    set frontier $later
}
if {[llength $leaves] == 0} {
    utl::error FLW 994 "No leaf buffer of the core tree found."
}

# ------------------------------------------------------------------------------
# SRAM clock gates
# ------------------------------------------------------------------------------

# Each gate is placed beside its macro's clock pin and drives the pin through
# a BUFx4, because an ICGx1 alone gives the 25 fF pin about 156 ps of slew.
# The gate first taps the net that feeds the last three buffers before the
# nearest leaf's flops, since the gate and the BUFx4 stand for those three.
#
# A gate does not load the tree's own net. Each tapped net gets a tap buffer:
# a copy of the tree buffer that drives it, beside that buffer and fed from
# the same net, which drives only the gates. The registers below the net then
# keep the load that the tree builder balanced; with the gates on the tree's
# own net, the wire out to eight gates made the branch above the DFI
# interface's registers 38 ps later than the rest (run 16's clock tree).
set ::tap_nets {}
set ::tap_count 0
proc tap_net {net} {
    if {[dict exists $::tap_nets [$net getName]]} {
        return [dict get $::tap_nets [$net getName]]
    }
    set block [ord::get_db_block]
    set tree_buffer ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set tree_buffer [$iterm getInst] }
    }
    if {$tree_buffer eq ""} {
        # The port's own net has no buffer to copy.
        dict set ::tap_nets [$net getName] $net
        return $net
    }
    set name   "sram_clock_tap_$::tap_count"
    set tap    [odb::dbInst_create $block [$tree_buffer getMaster] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$tap findITerm A] connect [[$tree_buffer findITerm A] getNet]
    [$tap findITerm Y] connect $output
    lassign [$tree_buffer getLocation] x y
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    incr ::tap_count
    dict set ::tap_nets [$net getName] $output
    return $output
}

set pairs {}
set count 0
foreach entry $::sram_clock_gates {
    lassign $entry gate inst pin_name old_net
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y

    set best ""
    foreach leaf $leaves {
        lassign $leaf chain x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} { set best $chain; set best_distance $distance }
    }
    set level [expr {min(2, [llength $best] - 1)}]

    set gated  [$iterm getNet]
    set name   "sram_clock_driver_$count"
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    $gated setSigType CLOCK
    $iterm disconnect
    [$driver findITerm A] connect $gated
    [$driver findITerm Y] connect $output
    $iterm connect $output
    [$gate findITerm CLK] connect [tap_net [lindex $best $level]]

    set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
    $driver setLocation [expr {$pin_x + $side * 2 * $dbu}] $pin_y
    $driver setPlacementStatus PLACED
    $gate setLocation [expr {$pin_x + $side * 4 * $dbu}] $pin_y
    $gate setPlacementStatus PLACED
    lappend pairs [list $gate $inst $pin_name $best $level]
    incr count
}
utl::info FLW 995 "$count SRAM clock gates hung on the core tree."

# Tap rule: each gate moves to the level of its chain whose arrival, plus the
# delay from the gate's clock pin to the macro pin, comes closest to the mean
# arrival of the core registers. The macro pins then stand where the tree put
# the registers, and the gate's enable is due one to three buffer delays
# ahead of the registers' edge.
proc mean_register_arrival {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fake* $master]} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        }
    }
    return [get_property [get_ports [[lindex [$net getBTerms] 0] getName]] arrival_max_rise]
}

proc pin_arrival {inst pin_name} {
    return [get_property [get_pins "[$inst getName]/$pin_name"] arrival_max_rise]
}

global_connect
detailed_placement
estimate_parasitics -placement
set target [mean_register_arrival]
set moved 0
foreach pair $pairs {
    lassign $pair gate inst pin_name chain level
    set delay [expr {[pin_arrival $inst $pin_name] - [pin_arrival $gate CLK]}]
    set best_level $level
    set best_error [expr {abs([net_arrival [lindex $chain $level]] + $delay - $target)}]
    for {set candidate 0} {$candidate < [llength $chain]} {incr candidate} {
        set error [expr {abs([net_arrival [lindex $chain $candidate]] + $delay - $target)}]
        if {$error < $best_error} { set best_level $candidate; set best_error $error }
    }
    if {$best_level != $level} {
        set clock_pin [$gate findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect [tap_net [lindex $chain $best_level]]
        incr moved
    }
}

# A tap buffer left without a gate by the moves is removed.
set taps 0
dict for {name output} $::tap_nets {
    if {[$output getName] eq $name} continue
    set loads 0
    set tap ""
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { incr loads } else { set tap [$iterm getInst] }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $output
    } else {
        incr taps
    }
}
global_connect
detailed_placement
estimate_parasitics -placement
set target [mean_register_arrival]
set astray 0
foreach pair $pairs {
    lassign $pair gate inst pin_name
    set error [expr {[pin_arrival $inst $pin_name] - $target}]
    utl::info FLW 996 [format "%s/%s at %+.1f ps from the registers' mean, gate clock %.1f ps ahead" \
        [$inst getName] $pin_name $error [expr {$target - [pin_arrival $gate CLK]}]]
    if {abs($error) > 40.0} { incr astray }
}
utl::info FLW 997 "$moved of $count gates moved by the tap rule, on $taps tap buffers; registers' mean arrival [format %.1f $target] ps."

# Half the skew limit: a pin further off means a tap on the wrong branch.
if {$astray} {
    utl::error FLW 998 "$astray SRAM clock pins lie more than 40 ps from the registers' mean arrival."
}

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
