# ==============================================================================
# scan_stitch.tcl : scan chains stitched by location, one domain each
# ==============================================================================

set block [ord::get_db_block]

# Chains 0 to 10 on core_clk, then one per lane clock and one on ring_clk
set chain_clocks {
    core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
    core_clk core_clk core_clk rx_clk0  rx_clk1  rx_clk2  rx_clk3  ring_clk
}

# ------------------------------------------------------------------------------
# Clock root of every scan flop
# ------------------------------------------------------------------------------

# The clock net is followed back through buffers, inverters and clock gates to
# its port, which names the domain.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set next ""
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} { set next [$input getNet]; break }
        }
        if {$next eq ""} { return "" }
        set net $next
    }
    return ""
}

set domains {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match SDF* $master_name]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq ""} {
        utl::error FLW 930 "No clock port found for [$inst getName]."
    }
    dict lappend domains $root $inst
}

# ------------------------------------------------------------------------------
# Ordering
# ------------------------------------------------------------------------------

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain runs north through the west half of its strip and back south through
# the east half, so both of its ends lie near the scan ports on the south edge.
proc strip_order {insts} {
    set placed [lmap inst $insts { list {*}[centre_of $inst] $inst }]
    set placed [lsort -integer -index 0 $placed]
    set half   [expr {[llength $placed] / 2}]
    set north  [lsort -integer -increasing -index 1 [lrange $placed 0 [expr {$half - 1}]]]
    set south  [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
    return [lmap entry [concat $north $south] { lindex $entry 2 }]
}

# Each synchronizer's second stage follows its first, so that a first stage
# feeds its own second stage only and never ends a chain. The second stage is
# found by its connection, because synthesis names it after the output port.
proc second_stage_of {first} {
    set frontier [list [[$first findITerm QN] getNet]]
    for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
        set later {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} { return $inst }
                if {![$iterm isOutputSignal] && [regexp {^(BUF|INV)} $master]} {
                    lappend later [[$inst findITerm Y] getNet]
                }
            }
        }
        set frontier $later
    }
    return ""
}

set ::second_stages {}
foreach inst [$block getInsts] {
    if {![string match *u_sync*stage1* [$inst getName]]} continue
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set partner [second_stage_of $inst]
    if {$partner ne ""} { dict set ::second_stages [$inst getName] $partner }
}
set ::paired {}
foreach partner [dict values $::second_stages] { dict set ::paired [$partner getName] 1 }

# Second stages are taken out before ordering and put back behind their first
proc without_second_stages {insts} {
    return [lmap inst $insts { expr {[dict exists $::paired [$inst getName]] ? [continue] : $inst} }]
}

proc with_synchronizer_pairs {order} {
    set result {}
    foreach inst $order {
        lappend result $inst
        if {[dict exists $::second_stages [$inst getName]]} {
            lappend result [dict get $::second_stages [$inst getName]]
        }
    }
    return $result
}

# ------------------------------------------------------------------------------
# Chain contents
# ------------------------------------------------------------------------------

set chains {}

# core_clk: eleven strips of equal flop count, west to east
set core_flops [without_second_stages [dict get $domains core_clk]]
set core_flops [lsort -integer -index 0 [lmap inst $core_flops { list [lindex [centre_of $inst] 0] $inst }]]
set core_flops [lmap entry $core_flops { lindex $entry 1 }]
set core_count [llength $core_flops]
for {set chain 0} {$chain < 11} {incr chain} {
    set first [expr {$chain * $core_count / 11}]
    set last  [expr {($chain + 1) * $core_count / 11 - 1}]
    lappend chains [with_synchronizer_pairs [strip_order [lrange $core_flops $first $last]]]
}

# Lane clocks: falling-edge capture flops first, so that every flop shifts
# exactly once a cycle
foreach k {0 1 2 3} {
    set falling {}
    set rising  {}
    foreach inst [without_second_stages [dict get $domains rx_clk$k]] {
        if {[string match SDFL* [[$inst getMaster] getName]]} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    lappend chains [concat [strip_order $falling] [with_synchronizer_pairs [strip_order $rising]]]
}

lappend chains [with_synchronizer_pairs [strip_order [without_second_stages [dict get $domains ring_clk]]]]

set stitched 0
foreach clock [dict keys $domains] { incr stitched [llength [dict get $domains $clock]] }
set total 0
foreach chain $chains { incr total [llength $chain] }
if {$total != $stitched} {
    utl::error FLW 931 "Domains outside the chain plan: [dict keys $domains]."
}

# ------------------------------------------------------------------------------
# Wiring
# ------------------------------------------------------------------------------

# The load that starts a scan output's path: the output buffer that the placer
# put at the port, or else the port itself
proc port_load {port_name} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    set net   [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    return $bterm
}

set output_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < 16} {incr chain} {
    set flops [lindex $chains $chain]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The RTL ties scan_out low. The port's path is moved from the tie to the
    # last flop of its chain. A port that the placer left without a buffer,
    # because it was tied, gets one here.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set load [port_load "scan_out\[$chain\]"]
    $load disconnect
    if {$load eq $port} {
        set buffer [odb::dbInst_create $block $output_buffer "scan_output_buffer_$chain"]
        set output [odb::dbNet_create $block "scan_output_buffer_${chain}_net"]
        $port connect $output
        [$buffer findITerm Y] connect $output
        set load [$buffer findITerm A]

        lassign [$port getFirstPinLocation] found port_x port_y
        $buffer setLocation $port_x [expr {$port_y + [$block getDbUnitsPerMicron]}]
        $buffer setPlacementStatus PLACED
    }
    $load connect $previous

    set last [lindex $flops end]
    utl::info FLW 932 [format "Chain %2d on %-8s %5d flops, first %s, last %s" $chain \
        [lindex $chain_clocks $chain] [llength $flops] [[lindex $flops 0] getName] [$last getName]]
}

# Ties left without a load are removed
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
            odb::dbInst_destroy $inst
        }
    }
}

# Port buffers and the chain wiring came after the grid, so their cells are
# joined to the supplies here.
global_connect
