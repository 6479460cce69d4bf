# ==============================================================================
# eco_check_bad.tcl : a copy of an ECO result with one rerouted net shorted
# ==============================================================================
#
# Reads ECO_CHECK_ODB and the rerouted nets' list ECO_CHECK_NETS, and writes
# ECO_CHECK_BAD, in which the first rerouted net with a wire has that wire
# replaced by the longest segment of the wire of the nearest other signal
# net, drawn on the same layer, so that the two nets short along it. flow/eco_check.tcl must stop on
# it (make eco-check-test).

read_db $::env(ECO_CHECK_ODB)
set block [ord::get_db_block]

set path   [odb::dbWirePath]
set shape  [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]

# Bounding box {x1 y1 x2 y2} of a wire's shapes, or {} when it has none
proc wire_box {wire} {
    global path shape walker
    set box {}
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $shape]} {
            set rect [[$shape cget -shape] getBox]
            set this [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            if {$box eq ""} { set box $this; continue }
            lassign $box x1 y1 x2 y2
            lassign $this a1 b1 a2 b2
            set box [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
        }
    }
    return $box
}

set stream [open $::env(ECO_CHECK_NETS)]
set names  [lsearch -all -inline -not [split [string trim [read $stream]] \n] {}]
close $stream
set routed {}
foreach name $names { dict set routed $name 1 }

set victim NULL
foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { set victim $net; break }
}
if {$victim eq "NULL"} {
    puts "ERROR: no rerouted net with a wire in $::env(ECO_CHECK_NETS)"
    exit 1
}
set box [wire_box [$victim getWire]]
if {$box eq ""} {
    puts "ERROR: [$victim getName] has an empty wire"
    exit 1
}
lassign $box x1 y1 x2 y2
set cx [expr {($x1 + $x2) / 2}]
set cy [expr {($y1 + $y2) / 2}]

set aggressor NULL
set best      -1
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    # Only wires near the victim are measured
    set loc [$net getTermBBox]
    if {abs(([$loc xMin] + [$loc xMax]) / 2 - $cx) > 20000 || abs(([$loc yMin] + [$loc yMax]) / 2 - $cy) > 20000} continue
    set other [wire_box $wire]
    if {$other eq ""} continue
    lassign $other a1 b1 a2 b2
    set distance [expr {abs(($a1 + $a2) / 2 - $cx) + abs(($b1 + $b2) / 2 - $cy)}]
    if {$best < 0 || $distance < $best} { set best $distance; set aggressor $net }
}
if {$aggressor eq "NULL"} {
    puts "ERROR: no other signal net with a wire"
    exit 1
}

# The aggressor's longest wire segment, drawn again as the victim's only wire
set longest {}
set length  -1
$walker begin [$aggressor getWire]
while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $shape]} {
        set item [$shape cget -shape]
        if {[$item isVia]} continue
        set rect [$item getBox]
        set size [expr {max([$rect dx], [$rect dy])}]
        if {$size > $length} {
            set length  $size
            set longest [list [$shape cget -layer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
}
if {$longest eq ""} {
    puts "ERROR: [$aggressor getName] has no wire segment"
    exit 1
}
lassign $longest layer a1 b1 a2 b2
if {$a2 - $a1 >= $b2 - $b1} {
    set y [expr {($b1 + $b2) / 2}]
    set points [list [expr {$a1 + ($b2 - $b1) / 2}] $y [expr {$a2 - ($b2 - $b1) / 2}] $y]
} else {
    set x [expr {($a1 + $a2) / 2}]
    set points [list $x [expr {$b1 + ($a2 - $a1) / 2}] $x [expr {$b2 - ($a2 - $a1) / 2}]]
}
odb::dbWire_destroy [$victim getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $victim]
$encoder newPath $layer ROUTED
$encoder addPoint [lindex $points 0] [lindex $points 1]
$encoder addPoint [lindex $points 2] [lindex $points 3]
$encoder end
puts "Segment on [$layer getName] from ([lindex $points 0], [lindex $points 1]) to ([lindex $points 2], [lindex $points 3])"
puts "Shorted [$victim getName] onto the wire of [$aggressor getName], [expr {$best / double([$block getDbUnitsPerMicron])}] um away"
odb::write_db [ord::get_db] $::env(ECO_CHECK_BAD)
