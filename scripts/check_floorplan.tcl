# ==============================================================================
# check_floorplan.tcl : placed design held to floorplan and scan targets
# ==============================================================================

# Run in openroad from the project root with CHECK_ODB naming a database
# after global placement. EXPECT_SIDES may add pattern=side pairs ahead of
# the plan's own. Exits non-zero on any failure or on a check that cannot run.

set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pass {message} {
    puts "PASS $message"
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    puts "FAIL no database to check (CHECK_ODB)"
    exit 1
}
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

set settings {}
set handle [open flow/config.mk]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(?:override\s+)?export\s+([A-Z_]+)\s*\??=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $handle

foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    if {![dict exists $settings $name]} {
        fail "$name is not set in flow/config.mk"
    } elseif {[dict get $settings $name] ne $expected} {
        fail "$name is [dict get $settings $name], $expected expected"
    } else {
        pass "$name $expected"
    }
}

# No pin or wire above M7
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_pins }
        }
    }
}
set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { incr high_wires; break }
    }
}
if {$high_pins + $high_wires > 0} {
    fail "$high_pins pin shapes and $high_wires signal nets above M7"
} else {
    pass "no signal pin or wire above M7"
}

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

# The die is the outline that chip integration sees (the DEF's die, the LEF's
# SIZE): twice as tall as wide, to three decimals, with the core 2.7 um inside
# it on every side (specification section 11.2).
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]
set die_ratio   [expr {$die_height / $die_width}]
if {abs($die_ratio - 2.0) >= 0.0005} {
    fail [format "die %.3f by %.3f um, height over width %.4f, 2.000 expected" $die_width $die_height $die_ratio]
} else {
    pass [format "die %.3f by %.3f um, height over width %.3f" $die_width $die_height $die_ratio]
}

set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
                  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
set off_margin 0
foreach margin $margins {
    if {abs($margin - 2.7) > 0.001} { set off_margin 1 }
}
if {$off_margin} {
    fail "core margins [join $margins {, }] um, 2.7 expected on every side"
} else {
    pass "core 2.7 um inside the die on every side"
}

set core_width  [um [$core dx]]
set core_height [um [$core dy]]
set core_area   [expr {$core_width * $core_height}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Placed cells still grow by the clock tree, hold and repair buffers. From
# global placement to the routed database they grew by 6.1% in run 04 (9,565
# to 10,151 um2 of cells other than taps), so the check judges the
# utilization that the routed block will reach with that growth. The
# specification (section 11.2) holds the finished block within 2 points of
# 52%.
set growth      1.061
set placed      [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization [expr {100.0 * ($cell_area * $growth + $macro_area) / $core_area}]
set message [format "utilization %.1f%% placed, %.1f%% with growth (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $placed $utilization $cell_area $macro_area $core_area]
if {abs($utilization - 52.0) > 2.0} {
    fail "$message, 52% +-2 expected"
} else {
    pass $message
}

# ------------------------------------------------------------------------------
# Macros: orientation, grid, keep-outs
# ------------------------------------------------------------------------------

set tech [ord::get_db_tech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]

set expected_orientation {
    fakeram7_64x256    {R0}
    fakeram_256x64     {R0}
    fakeregfile_128x64 {R0 MY}
}
set keep_out_width {
    fakeram7_64x256    5.0
    fakeram_256x64     3.0
    fakeregfile_128x64 3.0
}

set macros {}
set orientations {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 11} {
    fail "[llength $macros] macros, 11 expected"
}

foreach inst $macros {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    set box    [$inst getBBox]
    dict lappend orientations $master $orient

    if {[lsearch -exact [dict get $expected_orientation $master] $orient] < 0} {
        fail "$name is $orient"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        fail "$name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }

    # Pin edge: west in R0, east in MY. A hard blockage must cover it.
    set width [expr {round([dict get $keep_out_width $master] * $dbu)}]
    if {$orient eq "MY"} {
        set want [list [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax]]
    } else {
        set want [list [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax]]
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [lindex $want 0] && [$area yMin] <= [lindex $want 1] &&
            [$area xMax] >= [lindex $want 2] && [$area yMax] >= [lindex $want 3]} {
            set covered 1
        }
    }
    if {!$covered} {
        fail "$name has no keep-out on its pin edge"
    }
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < [lindex $want 2] && [$area xMax] > [lindex $want 0] &&
            [$area yMin] < [lindex $want 3] && [$area yMax] > [lindex $want 1]} {
            fail "row [$row getName] enters the pin-edge keep-out of $name"
            break
        }
    }

    # No row may run into the macro or its halo
    set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
    set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < [$box xMax] + $halo_x && [$area xMax] > [$box xMin] - $halo_x &&
            [$area yMin] < [$box yMax] + $halo_y && [$area yMax] > [$box yMin] - $halo_y} {
            fail "row [$row getName] enters the halo of $name"
            break
        }
    }
}

foreach {master count_r0 count_my} {fakeregfile_128x64 4 4 fakeram7_64x256 2 0 fakeram_256x64 1 0} {
    set found [expr {[dict exists $orientations $master] ? [dict get $orientations $master] : {}}]
    set r0 [llength [lsearch -all -exact $found R0]]
    set my [llength [lsearch -all -exact $found MY]]
    if {$r0 != $count_r0 || $my != $count_my} {
        fail "$master: $r0 in R0 and $my in MY, $count_r0 and $count_my expected"
    } else {
        pass "$master: $r0 in R0, $my in MY, on grid"
    }
}

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

set sides {
    rx_*       west
    rsp_*      west
    lnk_*      west
    core_clk   east
    core_rst_n east
    dfi_*      east
    ring_*     south
    scan_*     south
    test_mode  south
}
if {[info exists ::env(EXPECT_SIDES)]} {
    set extra {}
    foreach pair $::env(EXPECT_SIDES) {
        lassign [split $pair =] pattern side
        lappend extra $pattern $side
    }
    set sides [concat $extra $sides]
}

proc side_of {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [$::block getDieArea]
    set distances [list \
        west  [expr {[$box xMin] - [$die xMin]}] \
        east  [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
    set best ""
    foreach {side distance} $distances {
        if {$best eq "" || $distance < $best_distance} { set best $side; set best_distance $distance }
    }
    return $best
}

proc centre_y {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set wrong_side 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
        fail "$name is not placed"
        incr wrong_side
        continue
    }
    set expected ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} { set expected $side; break }
    }
    set actual [side_of $bterm]
    if {$expected eq ""} {
        fail "$name has no side in the plan"
        incr wrong_side
    } elseif {$actual ne $expected} {
        fail "$name is on the $actual edge, $expected expected"
        incr wrong_side
    }
}
if {$wrong_side == 0} {
    pass "every port on its planned edge"
}

# Slices from north to south, each lane clock within a tenth of its slice's
# span from the slice's middle
set previous_bottom ""
foreach k {0 1 2 3} {
    set ys {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^rx_(data|valid|marker|rst_n)$k\(\\\[|$\)" [$bterm getName]]} {
            lappend ys [centre_y [$bterm getName]]
        }
    }
    if {[llength $ys] == 0} {
        fail "no pins of slice $k"
        continue
    }
    set top    [tcl::mathfunc::max {*}$ys]
    set bottom [tcl::mathfunc::min {*}$ys]
    set clock  [centre_y rx_clk$k]
    if {abs($clock - ($top + $bottom) / 2.0) > 0.1 * ($top - $bottom)} {
        fail "rx_clk$k is not at the middle of slice $k"
    }
    if {$previous_bottom ne "" && $top > $previous_bottom} {
        fail "slice $k is not south of slice [expr {$k - 1}]"
    }
    set previous_bottom $bottom
}
set east_span [expr {[$die yMax] - [$die yMin]}]
if {abs([centre_y core_clk] - ([$die yMin] + $east_span / 2.0)) > 0.1 * $east_span} {
    fail "core_clk is not at the middle of the east edge"
} else {
    pass "slices north to south, lane clocks and core_clk at their middles"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Clock port of a flop, through buffers, inverters and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach pin {CLK A} {
                set input [[$iterm getInst] findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} { set next [$input getNet]; break }
            }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

# The next scan input or scan output reached from a net through buffers and
# inverters only
proc next_in_chain {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
        set later {}
        foreach current $frontier {
            foreach bterm [$current getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
            }
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
                    return [list flop $inst]
                }
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend later [$output getNet] }
                    }
                }
            }
        }
        set frontier $later
    }
    return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}

set chained 0
set chain_count 0
set longest 0
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "chain $chain has no scan input"
        continue
    }
    set net    [$port getNet]
    set length 0
    set roots  {}
    set seen_rising 0
    set last   ""
    set ended  ""
    while {1} {
        set step [next_in_chain $net]
        if {[llength $step] == 0} break
        lassign $step kind object
        if {$kind eq "port"} { set ended $object; break }
        incr length
        set last $object
        set root [clock_root [[$object findITerm CLK] getNet]]
        if {[lsearch -exact $roots $root] < 0} { lappend roots $root }
        if {[string match SDFL* [[$object getMaster] getName]]} {
            if {$seen_rising} { fail "chain $chain has a falling-edge flop after a rising one" }
        } else {
            set seen_rising 1
        }
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL" || $length > 20000} break
    }
    incr chained $length
    set longest [expr {max($longest, $length)}]

    if {$ended ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at '$ended' after $length flops"
        continue
    }
    if {[llength $roots] != 1} {
        fail "chain $chain crosses domains: $roots"
    }
    if {$last ne "" && [string match *u_sync*stage1* [$last getName]]} {
        fail "chain $chain ends on a synchronizer first stage"
    }
    # The specification allows about 1,000 flops a chain. A lane chain holds
    # a whole slice (921 flops at EB_DEPTH 6), because a chain never leaves
    # its domain.
    if {$length > 1000} {
        fail "chain $chain has $length flops"
    }
    incr chain_count
    puts [format "  chain %2d  %-8s %5d flops" $chain [lindex $roots 0] $length]
}
if {$chain_count == 16 && $chained == $scan_flops} {
    pass "16 chains hold all $scan_flops scan flops, longest $longest"
} else {
    fail "$chain_count good chains hold $chained of $scan_flops scan flops"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures > 0} {
    puts "CHECK FLOORPLAN FAILED: $failures failures"
    exit 1
}
puts "CHECK FLOORPLAN PASSED"
