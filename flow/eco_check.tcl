# ==============================================================================
# eco_check.tcl : routing check of the ECO's result around the rerouted nets
# ==============================================================================
#
# Reads ECO_DATABASE and the net list ECO_NETS that flow/eco_route.tcl wrote,
# and runs the detailed router's rule check (drt::check_drc) in boxes around
# those nets' wires, then again in a window of 2 um around each marker that
# names one of them. The stage stops on any such marker that the window
# check finds again. Markers between untouched nets are counted and printed;
# detailed routing of the base flow left them, and the ECO did not move
# those wires.
#
# On run 06's ECO result this check found the six M3 corner-spacing conflicts
# that sign-off's routing check reported. make eco-check-test runs it on the
# ECO's result and on a copy with one rerouted net shorted onto its
# neighbour's wire, where it must stop.

set start_time [clock seconds]

read_db $::env(RESULTS_DIR)/$::env(ECO_DATABASE)
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set stream [open $::env(RESULTS_DIR)/$::env(ECO_NETS)]
set names  [split [string trim [read $stream]] \n]
close $stream
set names  [lsearch -all -inline -not $names {}]
set routed {}
foreach name $names {
    dict set routed $name 1
}
if {![dict size $routed]} {
    puts "ECO check: no rerouted nets, nothing to check"
    exit
}

# Each net's box, grown by 1 um, and merged with every box that it meets.
set margin [expr {1 * $micron}]
set boxes  {}
set path   [odb::dbWirePath]
set shape  [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
dict for {name flag} $routed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 970 "Rerouted net $name is not in the ECO's database"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        utl::error FLW 971 "Rerouted net $name has no wire"
    }
    set box {}
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $shape]} {
            set rect [[$shape cget -shape] getBox]
            set this [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            if {$box eq ""} { set box $this }
            lassign $box x1 y1 x2 y2
            lassign $this a1 b1 a2 b2
            set box [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
        }
    }
    if {$box eq ""} {
        utl::error FLW 972 "Rerouted net $name has an empty wire"
    }
    lassign $box x1 y1 x2 y2
    lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
                        [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}
set merged 1
while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set joined 0
        for {set i 0} {$i < [llength $result]} {incr i} {
            lassign [lindex $result $i] a1 b1 a2 b2
            if {$x1 <= $a2 && $a1 <= $x2 && $y1 <= $b2 && $b1 <= $y2} {
                lset result $i [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] \
                                     [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
                set joined 1
                set merged 1
                break
            }
        }
        if {!$joined} { lappend result $box }
    }
    set boxes $result
}
puts "ECO check: [dict size $routed] rerouted nets in [llength $boxes] boxes"

# Reads one report of the rule check: a list of {kind sources layer x1 y1 x2
# y2} in database units, one for each marker. Any other line stops the stage.
proc read_markers {report} {
    global micron
    if {![file exists $report]} {
        utl::error FLW 973 "The rule check wrote no report: $report"
    }
    set markers {}
    set stream  [open $report]
    set kind    ""
    set sources ""
    while {[gets $stream line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> kind]} {
            set sources ""
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)\s*$} \
                       $line -> x1 y1 x2 y2 layer]} {
            set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $micron)} }]
            lappend markers [list $kind [string trim $sources] $layer {*}$box]
        } elseif {[string trim $line] ne ""} {
            close $stream
            utl::error FLW 974 "Unparsed line in $report: $line"
        }
    }
    close $stream
    return $markers
}

proc on_routed {marker} {
    global routed
    foreach source [lindex $marker 1] {
        if {[string match net:* $source] && [dict exists $routed [string range $source 4 end]]} {
            return 1
        }
    }
    return 0
}

# First pass: the boxes around the rerouted nets.
set found  {}
set others 0
set index  0
foreach box $boxes {
    set report $::env(REPORTS_DIR)/6_eco_check_$index.rpt
    file delete $report
    drt::check_drc -box $box -output_file $report
    foreach marker [read_markers $report] {
        if {[on_routed $marker]} {
            lappend found $marker
        } else {
            incr others
        }
    }
    incr index
}

# Second pass: drt::check_drc splits its box into tiles, and can report a
# marker at a tile's edge that the whole shape does not have (run 24's ECO
# result: a Metal Spacing and three EOL keep-out markers inside one
# continuous M3 wire of a clock net, found in the box of its region and not
# in boxes that start elsewhere). Each marker on a rerouted net is checked
# again in a window of 2 um around it, wider than any rule's reach, and
# counts when that check finds a marker of the same kind on the same layer
# over the same place that names a rerouted net.
set reach [expr {2 * $micron}]
set ours  0
set index 0
foreach marker $found {
    lassign $marker kind sources layer x1 y1 x2 y2
    set window [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]]
    set report $::env(REPORTS_DIR)/6_eco_check_window_$index.rpt
    file delete $report
    drt::check_drc -box $window -output_file $report
    set again 0
    foreach other [read_markers $report] {
        lassign $other other_kind other_sources other_layer a1 b1 a2 b2
        if {$other_kind eq $kind && $other_layer eq $layer && [on_routed $other]
            && $a1 <= $x2 && $x1 <= $a2 && $b1 <= $y2 && $y1 <= $b2} {
            set again 1
            break
        }
    }
    set place "([expr {$x1 / double($micron)}], [expr {$y1 / double($micron)}]) - ([expr {$x2 / double($micron)}], [expr {$y2 / double($micron)}]) on $layer"
    if {$again} {
        incr ours
        puts "ECO check marker: $kind on $sources at $place"
    } else {
        puts "ECO check: $kind on $sources at $place is not found again in a window of 2 um around it, so not counted"
    }
    incr index
}

puts "ECO check: [llength $found] markers on rerouted nets in the boxes, $ours found again in their windows, $others between other nets, [expr {[clock seconds] - $start_time}] s"
if {$ours} {
    utl::error FLW 975 "$ours routing markers on nets that the ECO rerouted"
}
