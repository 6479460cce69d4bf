# ==============================================================================
# views.tcl : hand-off abstract, constraints and timing models
# ==============================================================================

set views   $::env(VIEWS_DIR)
set design  $::env(DESIGN_NAME)
set results $::env(VIEW_RESULTS)
set view    $::env(VIEW)

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Every routing layer that holds shapes is obstructed over the whole block,
# except the layer of the supply pins. The bumps land on those pins, so an
# obstruction there would hide them. Obstructions on implant layers are dropped.
if {$view eq "abstract"} {
    read_db $results/6_final.odb
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]

    set supply_layers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
    set supply_layers [lsort -unique $supply_layers]
    if {[llength $supply_layers] != 1} {
        error "supply pins on layers {$supply_layers}, expected one top layer"
    }

    write_abstract_lef -bloat_occupied_layers $views/$design.lef.bloated

    set input  [open $views/$design.lef.bloated]
    set output [open $views/$design.lef w]
    set in_obstruction 0
    set keep 1
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
            set keep 1
        } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer [$tech findLayer $name]
            set keep [expr {[$layer getType] eq "ROUTING" && $name ni $supply_layers}]
        }
        if {$keep} {
            puts $output $line
        }
    }
    close $input
    close $output
    file delete $views/$design.lef.bloated
    exit
}

# ------------------------------------------------------------------------------
# Session of one mode at one corner
# ------------------------------------------------------------------------------

# With both corners loaded, the fast model would take the slow clock-to-output.
set mode    $::env(VIEW_MODE)
set corner  $::env(VIEW_CORNER)
set spef    $views/${design}_$corner.spef
set name    ${design}_${mode}_$corner
set figures $::env(LOG_DIR)/$name.slack

source [file dirname [info script]]/../scripts/view_libraries.tcl
read_db $results/6_final.odb
read_spef $spef

set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ------------------------------------------------------------------------------
# Constraints as applied
# ------------------------------------------------------------------------------

# The mode's constraints are read as sign-off reads them, on the built tree
# and with scan_en held by the mode. Each reference to the registers' mean
# clock arrival is then written as a number, the arrival of its reference pin
# at this corner, late for max delays and early for min delays, as the timer
# applies it. The result needs neither the sign-off helper nor the reference
# registers, but it holds for this corner alone.
if {$view eq "constraints"} {
    unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]

    # A load set after the parasitics is timed wrongly until they are read again.
    read_spef $spef

    # Port slacks, which the read-back of the view set must reproduce
    set output [open $figures w]
    puts $output "worst setup [sta::time_sta_ui [sta::worst_slack_cmd max]]"
    puts $output "worst hold [sta::time_sta_ui [sta::worst_slack_cmd min]]"
    foreach port [concat [all_inputs] [all_outputs]] {
        puts $output "port [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
    }
    close $output

    # Clock insertion at the registers, SRAMs aside, with the derates applied
    puts [format "%-9s %9s %12s %12s %12s" clock registers "latest (ps)" "mean (ps)" "earliest (ps)"]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set late  {}
        set early {}
        set mean  {}
        dict for {pin corners} $pins {
            set vertex [lindex [$pin vertices] 0]
            set edge [::clock_arrival::active_edge $vertex]
            dict for {key time} [::clock_arrival::edges $vertex $edge max] {
                if {[lindex $key 0] eq $clock} {
                    lappend late $time
                }
            }
            dict for {key time} [::clock_arrival::edges $vertex $edge min] {
                if {[lindex $key 0] eq $clock} {
                    lappend early $time
                }
            }
            lappend mean [lindex $corners 1]
        }
        puts [format "%-9s %9d %12.1f %12.1f %12.1f" $clock [dict size $pins] \
                  [sta::time_sta_ui [tcl::mathfunc::max {*}$late]] \
                  [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$mean] / [llength $mean]}]] \
                  [sta::time_sta_ui [tcl::mathfunc::min {*}$early]]]
    }

    set references {}
    foreach key [array names ::clock_arrival::chosen] {
        dict set references [regsub {^[^,]+,} $key {}] $::clock_arrival::chosen($key)
    }

    set written $views/$name.sdc.written
    write_sdc -no_timestamp -digits 4 $written

    set input [open $written]
    set lines {}
    set arrivals {}
    set resolved 0
    while {[gets $input line] >= 0} {
        if {[regexp {^set_(input|output)_delay (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
                 $line -> direction delay options reference rest]} {
            if {[regexp -- {-clock_fall|-rise |-fall } $options]} {
                error "unexpected edge option in: $line"
            }
            regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock
            set side [expr {[string match "*-max*" $options] ? "max" : "min"}]
            set vertex [lindex [[dict get $references $reference] vertices] 0]
            set found {}
            dict for {key time} [::clock_arrival::edges $vertex rise $side] {
                if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
                    lappend found $time
                }
            }
            if {[llength $found] != 1} {
                error "no single $side arrival of $clock at $reference"
            }
            set arrival [sta::time_sta_ui [lindex $found 0]]
            dict set arrivals $clock $side $arrival
            dict set arrivals $clock reference $reference
            if {$direction eq "input"} {
                set delay [expr {$delay + $arrival}]
            } else {
                set delay [expr {$delay - $arrival}]
            }
            set line [format "set_%s_delay %.4f %s%s" $direction $delay $options $rest]
            incr resolved
        }
        if {[string match "*reference_pin*" $line]} {
            error "reference pin left in: $line"
        }
        lappend lines $line
    }
    close $input
    file delete $written

    # write_sdc leaves out the analysis type, so it is stated, and its own
    # banner gives way to the view's.
    set output [open $views/$name.sdc w]
    puts $output "# [string repeat = 78]"
    puts $output "# $name.sdc : $mode mode at $corner, as applied to the routed block"
    puts $output "# [string repeat = 78]"
    puts $output ""
    puts $output "# Times in ps and capacitances in fF. The port delays count from the clock"
    puts $output "# ports. Where the block's constraints count from the mean clock arrival at"
    puts $output "# its registers, that arrival at $corner is added in, taken at the register"
    puts $output "# nearest the mean, late for max and early for min delays:"
    puts $output "#"
    dict for {clock sides} $arrivals {
        puts $output [format "#   %-9s %8.1f ps late, %8.1f ps early, at %s" $clock \
                          [dict get $sides max] [dict get $sides min] [dict get $sides reference]]
    }
    puts $output ""
    if {[string match "# Created by write_sdc*" [lindex $lines 1]]} {
        set lines [lrange $lines 3 end]
    }
    set design_line [lsearch -glob $lines "current_design *"]
    set lines [linsert $lines [expr {$design_line + 1}] "set_operating_conditions -analysis_type on_chip_variation"]
    puts $output [join $lines \n]
    close $output
    puts "Resolved $resolved port delays against the mean clock arrival."
    exit
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

# The model is written from the constraints view of this mode and corner,
# without its driving cells: write_timing_model would count the clock port's
# driver into every arc, and the chip drives the ports with its own cells.
# The writer sets the derates aside, so the arcs carry no OCV.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $views/$name.sdc
read_spef $spef

# An arc rests on the SRAMs' typical-only views where the port's paths start
# or end at an SRAM pin.
set typical_only {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    if {[get_property $port direction] eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
        if {[$pin is_top_level_port]} continue
        set instance [sta::sta_to_db_inst [$pin instance]]
        if {$instance ne "NULL" && [[$instance getMaster] isBlock]} {
            lappend typical_only [get_full_name $port]
            break
        }
    }
}

set written $views/$name.lib.written
write_timing_model -library_name $name $written

if {[llength $typical_only]} {
    set note "Arcs of the ports marked as estimates rest on SRAM views characterized at the typical corner only."
} else {
    set note "No port's paths start or end at an SRAM, so no arc rests on the SRAMs' typical-only views."
}
set input  [open $written]
set output [open $views/$name.lib w]
while {[gets $input line] >= 0} {
    if {[regexp {^(\s*)comment\s*:\s*""\s*;} $line -> indent]} {
        puts $output "${indent}comment : \"$design, $mode mode at $corner, from the routed block with extracted\
                      parasitics, without OCV derates and without port drivers. $note\" ;"
        continue
    }
    if {[regexp {^(\s*)pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> indent pin] && $pin in $typical_only} {
        puts $output "$indent/* estimate: paths of this port start or end at an SRAM pin */"
    }
    puts $output $line
}
close $input
close $output
file delete $written
puts "Marked [llength $typical_only] ports as estimates: $typical_only"
