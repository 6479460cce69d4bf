# ==============================================================================
# post_cts_low_power.tcl : SRAM clock gates, scan order, port budgets, repair
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# With the tree built, at_mean_arrival gives every core and ring port delay a
# reference pin at the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# Two-flop synchronizers: the specification wants at least 70% of the period
# from the first stage to the second, which the SDC's setup check does not
# ask for. In run 17 slice 0's write pointer synchronizer kept 695.2 ps
# against 700, its two stages apart behind an INVx1 with 145 ps of slew, since
# the repairs saw 695 ps of positive slack. The flow alone bounds each
# first-to-second data path at 150 ps, so that the repairs size it (run 19:
# 791.4 ps); sign-off reads the SDC without this bound, and it relaxes
# nothing.
set synchronizers 0
set prefixes {}
foreach cell [get_cells -quiet *.stage1*] {
    if {[regexp {^(.*)\.stage1\[} [get_full_name $cell] -> prefix]} {
        if {$prefix ni $prefixes} { lappend prefixes $prefix }
    }
}
foreach prefix $prefixes {
    set second [get_cells -quiet $prefix.q*]
    if {[llength $second] == 0} continue
    set_max_delay -ignore_clock_latency 150 -from [get_cells $prefix.stage1*] -to $second
    incr synchronizers
}
if {$synchronizers == 0} {
    utl::error FLW 987 "No two-flop synchronizer found to bound."
}
utl::info FLW 986 "$synchronizers synchronizers bounded at 150 ps from the first stage to the second."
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
# Buffers above the leaves
# ------------------------------------------------------------------------------

# The tree builder leaves some buffers that drive only leaf buffers at their
# parent's place, up to 70 um from the leaves they drive, often across an
# SRAM. The wire out to the leaves then carries all their loads: in run 17
# one such net of 105 um, from clkbuf_6_31__f_core_clk 28 um west of its
# seven leaves across the reorder buffer's macros, made those leaves'
# registers the latest of the tree by 13 ps (routed and extracted), and
# core_clk's skew read 80.1 ps against 80. Each such buffer more than 20 um
# from its leaves' centre moves there, so that the long wire feeds one
# buffer pin. A dummy load that the tree builder hung on the buffer's net
# (a cell whose outputs drive nothing, such as clkload12 beside that buffer)
# does not hold the buffer back, as it did in run 19: it moves with the
# buffer and keeps its place beside it.
proc dummy_load {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        if {[$iterm getNet] ne "NULL"} { return 0 }
        incr outputs
    }
    return [expr {$outputs > 0}]
}

set far_limit [expr {20 * $dbu}]
set moved_buffers 0
set moved_dummies 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_*_core_clk $name] || [string match clkbuf_leaf_* $name]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set leaf_pins {}
    set dummies {}
    set others 0
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[string match clkbuf_leaf_* [$load getName]]} {
            lappend leaf_pins $iterm
        } elseif {[dummy_load $load]} {
            lappend dummies $load
        } else {
            incr others
        }
    }
    if {$others || [llength $leaf_pins] == 0} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $leaf_pins {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $leaf_pins]}]
    set centre_y [expr {$sum_y / [llength $leaf_pins]}]
    lassign [[$inst findITerm A] getAvgXY] found x y
    if {abs($centre_x - $x) + abs($centre_y - $y) <= $far_limit} continue
    set box [$inst getBBox]
    set shift_x [expr {$centre_x - ([$box xMin] + [$box xMax]) / 2}]
    set shift_y [expr {$centre_y - ([$box yMin] + [$box yMax]) / 2}]
    foreach moving [concat [list $inst] $dummies] {
        lassign [$moving getLocation] old_x old_y
        $moving setLocation [expr {$old_x + $shift_x}] [expr {$old_y + $shift_y}]
    }
    utl::info FLW 984 [format "%s and %d dummy loads moved %.1f um to the centre of its %d leaves." \
        $name [llength $dummies] [expr {(abs($shift_x) + abs($shift_y)) / double($dbu)}] [llength $leaf_pins]]
    incr moved_buffers
    incr moved_dummies [llength $dummies]
}
global_connect
detailed_placement
estimate_parasitics -placement
utl::info FLW 985 "$moved_buffers buffers above the leaves moved to their leaves' centre, with $moved_dummies dummy loads."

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
    lappend pairs [list $gate $inst $pin_name $best $level $driver]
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

# Delay buffer for an early pin: the levels of a chain lie one tree buffer,
# some 30 ps, apart, so the tap rule can leave a pin up to half that or more
# early. In run 19 the write buffer's low-half pin kept a level 30.7 ps
# before the registers' mean, and set core_clk's skew with the SRAM pins at
# 87.6 ps. A pin more than 10 ps early gets a BUFx2 between its gate and its
# BUFx4, which delays it by about one small buffer; the buffer stays only
# where it brings the pin closer to the mean.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set trials {}
foreach pair $pairs {
    lassign $pair gate inst pin_name chain level driver
    set error [expr {[pin_arrival $inst $pin_name] - $target}]
    if {$error >= -10.0} continue
    set gated  [[$driver findITerm A] getNet]
    set name   "sram_clock_delay_[llength $trials]"
    set delay  [odb::dbInst_create $block $delay_master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$driver findITerm A] disconnect
    [$delay findITerm A] connect $gated
    [$delay findITerm Y] connect $output
    [$driver findITerm A] connect $output
    lassign [$driver getLocation] x y
    lassign [$gate getLocation] gate_x gate_y
    $delay setLocation [expr {($x + $gate_x) / 2}] $y
    $delay setPlacementStatus PLACED
    lappend trials [list $delay $output $gated $driver $inst $pin_name $error]
}
set delayed 0
if {[llength $trials]} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set kept {}
    foreach trial $trials {
        lassign $trial delay output gated driver inst pin_name before
        set after [expr {[pin_arrival $inst $pin_name] - $target}]
        if {abs($after) < abs($before)} {
            lappend kept $trial
            continue
        }
        [$driver findITerm A] disconnect
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
        [$driver findITerm A] connect $gated
    }
    set delayed [llength $kept]
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set target [mean_register_arrival]
}
utl::info FLW 983 "$delayed of [llength $trials] early SRAM clock pins kept a delay buffer."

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
