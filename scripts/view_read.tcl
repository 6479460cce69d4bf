# ==============================================================================
# view_read.tcl : read the hand-off views back in OpenROAD
# ==============================================================================

set views  $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set view   $::env(VIEW)
set misses 0

proc miss {message} {
    puts "FAIL: $message"
    incr ::misses
}

proc finish {check} {
    if {$::misses} {
        error "$check: $::misses misses"
    }
    puts "PASS $check"
    exit
}

proc microns {value} {
    format %.3f [expr {$value / 1000.0}]
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# The abstract is read as the chip reads it, after the technology LEF, and is
# compared with the routed block's own database.
if {$view eq "abstract"} {
    read_lef $::env(TECH_LEF)
    read_lef $views/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        error "no macro $design in $views/$design.lef"
    }

    set reference [odb::dbDatabase_create]
    odb::read_db $reference $::env(VIEW_DATABASE)
    set block [[$reference getChip] getBlock]
    set die   [$block getDieArea]
    if {[$reference getDbuPerMicron] != [[ord::get_db] getDbuPerMicron]} {
        error "the abstract and the database differ in units"
    }

    # Outline
    puts "SIZE [microns [$master getWidth]] by [microns [$master getHeight]] um, class [$master getType]"
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
        miss "SIZE differs from the die, [microns [$die dx]] by [microns [$die dy]] um"
    }
    if {[$master getType] ne "BLOCK"} {
        miss "class [$master getType], expected BLOCK"
    }

    # Signal pins, each on the layer and at the place of its port
    set edges {}
    set layers {}
    set signals 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr signals
        set name [$bterm getName]
        set mterm [$master findMTerm $name]
        if {$mterm eq "NULL"} {
            miss "no pin $name"
            continue
        }
        if {[$mterm getIoType] ne [$bterm getIoType]} {
            miss "$name is [$mterm getIoType], the port [$bterm getIoType]"
        }
        set placed {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend placed [list [[$box getTechLayer] getName] \
                                    [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                                    [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
            }
        }
        set drawn {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend drawn [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[lsort $placed] ne [lsort $drawn]} {
            miss "$name drawn at {$drawn}, placed at {$placed}"
            continue
        }
        lassign [lindex $drawn 0] layer left bottom right top
        set edge [expr {$left == 0 ? "west" : $right == [$die dx] ? "east" : $bottom == 0 ? "south" \
                        : $top == [$die dy] ? "north" : "inside"}]
        dict incr edges $edge
        dict incr layers $layer
    }
    set extra [expr {[llength [lsearch -all -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] \
                                  {POWER|GROUND}]] - $signals}]
    if {$extra} {
        miss "$extra pins that the block does not have"
    }
    puts "signal pins: $signals, by edge {$edges}, by layer {$layers}"
    if {[dict exists $edges inside]} {
        miss "[dict get $edges inside] pins off the edge"
    }

    # Supply pins, where the bumps land
    set supply_layers {}
    set straps {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend supply_layers [[$box getTechLayer] getName]
                dict lappend straps [$mterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set supply_layers [lsort -unique $supply_layers]
    if {[llength $supply_layers] != 1 || [dict size $straps] != 2} {
        error "supply pins {[dict keys $straps]} on layers {$supply_layers}, expected VDD and VSS on one layer"
    }
    set top_layer [[ord::get_db_tech] findLayer $supply_layers]

    set bumps [open $::env(VIEW_BUMPS)]
    set rail ""
    set points {}
    while {[gets $bumps line] >= 0} {
        if {[regexp {^sources\.(\w+)} $line -> rail]} continue
        if {[regexp {^\s*\["(\w+)",\s*([0-9.]+),\s*([0-9.]+)\]} $line -> layer x y]} {
            if {$layer ne $supply_layers} {
                miss "$rail feed point ($x, $y) on $layer, the pins are on $supply_layers"
            }
            dict lappend points $rail [list [expr {round($x * 1000)}] [expr {round($y * 1000)}]]
        }
    }
    close $bumps
    dict for {rail feeds} $points {
        if {![dict exists $straps $rail]} {
            miss "no supply pin $rail for its feed points"
            continue
        }
        set landed 0
        foreach point $feeds {
            lassign $point x y
            foreach strap [dict get $straps $rail] {
                lassign $strap left bottom right top
                if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
                    incr landed
                    break
                }
            }
        }
        set count [llength [dict get $straps $rail]]
        puts "$rail: $count straps on $supply_layers, $landed of [llength $feeds] bump feed points on them"
        if {$landed != [llength $feeds]} {
            miss "[expr {[llength $feeds] - $landed}] $rail feed points off the $rail pins"
        }
    }

    # Obstructions over every routing layer under the supply pins
    set obstructed {}
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {[lsearch -exact $obstructed [$layer getName]] < 0} {
            lappend obstructed [$layer getName]
        }
        if {[$box xMin] > 0 || [$box yMin] > 0 || [$box xMax] < [$die dx]} {
            miss "[$layer getName] obstruction [microns [$box xMin]] [microns [$box yMin]]\
                  [microns [$box xMax]] [microns [$box yMax]] leaves part of the block open"
        }
    }
    set expected {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < [$top_layer getRoutingLevel]} {
            lappend expected [$layer getName]
        }
    }
    puts "obstructions: $obstructed"
    if {[lsort $obstructed] ne [lsort $expected]} {
        miss "obstructions on {$obstructed}, expected {$expected}"
    }
    finish "abstract $design.lef"
}

# ------------------------------------------------------------------------------
# Constraints, on the netlist and parasitics
# ------------------------------------------------------------------------------

set mode   $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set name   ${design}_${mode}_$corner

# The constraints view must give every port the slack that the session which
# wrote it timed on the routed database.
if {$view eq "timing"} {
    source [file dirname [info script]]/view_libraries.tcl
    foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
        read_lef $lef
    }
    read_verilog $views/$design.v
    link_design $design
    read_sdc $views/$name.sdc
    read_spef $views/${design}_$corner.spef
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    set figures [open $::env(LOG_DIR)/$name.slack]
    set compared 0
    set worst_difference 0.0
    while {[gets $figures line] >= 0} {
        switch [lindex $line 0] {
            worst {
                lassign $line - side written
                set found [sta::time_sta_ui [sta::worst_slack_cmd [dict get {setup max hold min} $side]]]
                puts [format "worst %s slack %.2f ps, written at %.2f ps" $side $found $written]
                if {abs($found - $written) > 0.01} {
                    miss "worst $side slack $found ps, written at $written ps"
                }
            }
            port {
                lassign $line - port setup hold
                set found [list [get_property [get_ports $port] slack_max] [get_property [get_ports $port] slack_min]]
                foreach written [list $setup $hold] now $found {
                    if {$written eq $now} {
                        continue
                    }
                    if {[string is double -strict $written] && [string is double -strict $now]
                        && abs($written) < 1e20 && abs($now) < 1e20} {
                        set difference [expr {abs($now - $written)}]
                        set worst_difference [expr {max($worst_difference, $difference)}]
                        if {$difference > 0.01} {
                            miss "$port slack $now ps, written at $written ps"
                        }
                    } elseif {$written ne $now} {
                        miss "$port slack $now, written as $written"
                    }
                }
                incr compared
            }
        }
    }
    close $figures
    puts [format "ports compared: %d, largest slack difference %.4f ps" $compared $worst_difference]
    if {$compared == 0} {
        miss "no port slack to compare"
    }
    finish "constraints $name.sdc"
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# The model is read with the abstract, as the chip reads them, and linked into
# a wrapper that takes the block's ports from the netlist view, so that the
# timer computes each arc at zero input slew and at the ports' 5 fF load.
if {$view eq "model"} {
    read_lef $::env(TECH_LEF)
    read_lef $views/$design.lef
    read_liberty $views/$name.lib
    if {[llength [get_lib_cells -quiet $name/$design]] != 1} {
        error "no cell $design in library $name"
    }

    set netlist [open $views/$design.v]
    set ports {}
    set declarations {}
    set connections {}
    while {[gets $netlist line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_]\w*)\s*;} $line -> direction range port]} {
            lappend ports $port
            lappend declarations "  $direction $range$port;"
            lappend connections "    .$port\($port\)"
        } elseif {[llength $ports] && [regexp {^\s*[A-Za-z_\\]\S*\s+\S+\s*\(} $line]} {
            break
        }
    }
    close $netlist
    set wrapper $::env(LOG_DIR)/${name}_wrapper.v
    set output [open $wrapper w]
    puts $output "module ${design}_wrapper ([join $ports {, }]);"
    puts $output [join $declarations \n]
    puts $output "  $design u_block (\n[join $connections ,\n]\n  );"
    puts $output "endmodule"
    close $output
    read_verilog $wrapper
    link_design ${design}_wrapper
    set_load 5 [all_outputs]

    # Smallest and largest arc of each role, clock and port group (a bus,
    # or a bus of each slice)
    set counts {}
    set worst {}
    set launched {}
    foreach pin [get_pins u_block/*] {
        set port  [get_property $pin lib_pin_name]
        set group [regsub {\[\d+\]$} $port {}]
        if {[get_property $pin direction] eq "output"} {
            dict set launched $port 0
        }
        foreach vertex [$pin vertices] {
            set edges [$vertex in_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                set role [$edge role]
                if {$role eq "wire"} continue
                set clock [get_property [$edge from_pin] lib_pin_name]
                foreach arc [$edge timing_arcs] {
                    set delay [sta::time_sta_ui [tcl::mathfunc::max {*}[$edge arc_delays $arc]]]
                    dict incr counts $role
                    if {$role eq "Reg Clk to Q"} {
                        dict set launched $port 1
                    }
                    set key [list $role $clock $group]
                    if {![dict exists $worst $key]} {
                        dict set worst $key [list $delay $delay]
                    }
                    lassign [dict get $worst $key] least most
                    dict set worst $key [list [expr {min($least, $delay)}] [expr {max($most, $delay)}]]
                }
            }
            $edges finish
        }
    }
    puts "model $name: [llength [get_pins u_block/*]] pins, arcs by role {$counts}"
    puts [format "  %-14s %-10s %-18s %14s %14s" role clock ports "smallest (ps)" "largest (ps)"]
    foreach key [lsort [dict keys $worst]] {
        lassign $key role clock group
        lassign [dict get $worst $key] least most
        puts [format "  %-14s %-10s %-18s %14.1f %14.1f" $role $clock $group $least $most]
    }
    set unlaunched [dict keys [dict filter $launched value 0]]
    if {[llength $unlaunched]} {
        miss "outputs without a clock-to-output arc: $unlaunched"
    }
    foreach role {setup hold {Reg Clk to Q}} {
        if {![dict exists $counts $role]} {
            miss "no $role arc"
        }
    }

    # The fast model must not carry the slow clock-to-output.
    set outputs {}
    dict for {key delays} $worst {
        lassign $key role clock
        set delay [lindex $delays 1]
        if {$role eq "Reg Clk to Q" && (![dict exists $outputs $clock] || $delay > [dict get $outputs $clock])} {
            dict set outputs $clock $delay
        }
    }
    set output [open $::env(LOG_DIR)/$name.outputs w]
    puts $output $outputs
    close $output
    if {$corner eq "FF"} {
        set slow_file [open $::env(LOG_DIR)/${design}_${mode}_SS.outputs]
        set slow [read $slow_file]
        close $slow_file
        dict for {clock delay} $outputs {
            if {![dict exists $slow $clock] || $delay >= [dict get $slow $clock]} {
                miss "$clock clock-to-output $delay ps at FF, not below SS"
            } else {
                puts [format "%s clock-to-output %.1f ps at FF against %.1f ps at SS" \
                          $clock $delay [dict get $slow $clock]]
            }
        }
    }

    set file [open $views/$name.lib]
    set text [read $file]
    close $file
    puts "ports marked as estimates: [regexp -all {/\* estimate} $text]"

    finish "timing model $name.lib"
}

error "unknown view $view"
