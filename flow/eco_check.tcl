# ==============================================================================
# eco_check.tcl : routing check of the ECO's result around the rerouted nets
# ==============================================================================
#
# Reads ECO_DATABASE and the net list ECO_NETS that flow/eco_route.tcl wrote,
# and runs the detailed router's rule check (drt::check_drc) in boxes around
# those nets' wires. The stage stops on any marker that names one of them.
# Markers between untouched nets are counted and printed; detailed routing
# of the base flow left them, and the ECO did not move those wires.
#
# On run 06's ECO result this check found the six M3 corner-spacing conflicts
# that sign-off's routing check reported.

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

set ours   0
set others 0
set index  0
foreach box $boxes {
    set report $::env(REPORTS_DIR)/6_eco_check_$index.rpt
    file delete $report
    drt::check_drc -box $box -output_file $report
    if {![file exists $report]} {
        utl::error FLW 973 "The rule check wrote no report for box $box"
    }
    set stream [open $report]
    set kind   ""
    set last   0
    while {[gets $stream line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> kind]} {
            continue
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set hit {}
            foreach source $sources {
                if {[string match net:* $source] && [dict exists $routed [string range $source 4 end]]} {
                    lappend hit [string range $source 4 end]
                }
            }
            set last [llength $hit]
            if {$last} {
                incr ours
                puts "ECO check marker: $kind on [join $sources { }]"
            } else {
                incr others
            }
        } elseif {[regexp {^\s*bbox = } $line]} {
            if {$last} { puts "    [string trim $line]" }
        } elseif {[string trim $line] ne ""} {
            utl::error FLW 974 "Unparsed line in $report: $line"
        }
    }
    close $stream
    incr index
}

puts "ECO check: $ours markers on rerouted nets, $others between other nets, [expr {[clock seconds] - $start_time}] s"
if {$ours} {
    utl::error FLW 975 "$ours routing markers on nets that the ECO rerouted"
}
