# ==============================================================================
# eco_check.tcl : routing check around the counter clear's rerouted nets
# ==============================================================================

# The router's checker also reports false markers near the edges of its
# tiles (7 gcells, 3.99 um). On this block's rerouted area, sign-off's
# routing check reported one of 286 markers: it lay 66 nm from a tile line,
# and every other lay within 52 nm of one. Markers within 60 nm of a tile
# line are counted apart, and the nets of every other marker on a rerouted
# net are written to ECO_MARKED for another route. With ECO_FINAL set, such
# a marker stops the stage.

set start_time [clock seconds]

read_db $::env(RESULTS_DIR)/$::env(ECO_DATABASE)
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set grid      [$block getGCellGrid]
set gcells    [$grid getGridX]
set tile      [expr {7 * ([lindex $gcells 1] - [lindex $gcells 0])}]
set tile_edge [expr {60 * $micron / 1000}]

# Distance from the span low..high to the nearest tile line
proc tile_distance {low high} {
    global tile
    set line [expr {($low / $tile) * $tile}]
    set best [expr {$low - $line}]
    foreach next [list [expr {$line + $tile}] [expr {$line + 2 * $tile}]] {
        if {$next <= $high} { return 0 }
        set best [expr {min($best, $next - $high)}]
    }
    return $best
}

set names {}
foreach list [split $::env(ECO_NETS) ,] {
    set stream [open $::env(RESULTS_DIR)/$list]
    lappend names {*}[split [string trim [read $stream]] \n]
    close $stream
}
set names [lsort -unique [lsearch -all -inline -not $names {}]]
set routed {}
foreach name $names {
    dict set routed $name 1
}
if {![dict size $routed]} {
    puts "ECO check: no rerouted nets, nothing to check"
    close [open $::env(RESULTS_DIR)/$::env(ECO_MARKED) w]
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
set edge   0
set others 0
set index  0
set marked {}
foreach box $boxes {
    set report $::env(REPORTS_DIR)/6_cc_check_$index.rpt
    file delete $report
    drt::check_drc -box $box -output_file $report
    if {![file exists $report]} {
        utl::error FLW 973 "The rule check wrote no report for box $box"
    }
    set stream [open $report]
    set kind   ""
    set hit    {}
    set nets   {}
    while {[gets $stream line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> kind]} {
            continue
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set hit  {}
            set nets {}
            foreach source $sources {
                if {![string match net:* $source]} continue
                lappend nets [string range $source 4 end]
                if {[dict exists $routed [string range $source 4 end]]} {
                    lappend hit [string range $source 4 end]
                }
            }
        } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            if {![llength $hit]} {
                incr others
                continue
            }
            lassign [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $micron)} }] x1 y1 x2 y2
            set distance [expr {min([tile_distance $x1 $x2], [tile_distance $y1 $y2])}]
            if {$distance <= $tile_edge} {
                incr edge
                continue
            }
            incr ours
            puts "ECO check marker: $kind on [join $nets { }], [string trim $line]"
            foreach net $nets { dict set marked $net 1 }
        } elseif {[string trim $line] ne ""} {
            utl::error FLW 974 "Unparsed line in $report: $line"
        }
    }
    close $stream
    incr index
}

set stream [open $::env(RESULTS_DIR)/$::env(ECO_MARKED) w]
puts $stream [join [lsort [dict keys $marked]] \n]
close $stream

puts "ECO check: $ours markers on rerouted nets, $edge at tile edges, $others between other nets,\
      [expr {[clock seconds] - $start_time}] s"
if {$ours && [info exists ::env(ECO_FINAL)]} {
    utl::error FLW 975 "$ours routing markers on nets that the ECO rerouted"
}
