# ==============================================================================
# eco_route.tcl : detailed route of the nets that the repairs changed
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# On the repaired database itself, the router takes every net's guides, finds
# pin access for every cell and may move wires that the repairs did not touch.
# It works here on a copy read from DEF instead, in which every kept net's
# wire is FIXED, and cells and wires away from the nets to be routed are left
# out. The new wires are then copied back by name.
#
# The router rips up no FIXED net, but checks its new wires against them with
# every rule. Run 06 held the kept nets as special wires instead, and the
# router did not apply the M3 corner spacing between those and its new wires:
# sign-off found six conflicts on the rerouted nets. The changed nets are
# written to ECO_NETS, and flow/eco_check.tcl checks the spliced database
# around them.

set start_time [clock seconds]

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

set repaired [odb::dbDatabase_create]
odb::read_db $repaired $::env(RESULTS_DIR)/$::env(ECO_REPAIRED)
set repaired_block [[$repaired getChip] getBlock]

set original [odb::dbDatabase_create]
odb::read_db $original $::env(RESULTS_DIR)/$::env(ECO_ORIGINAL)
set original_block [[$original getChip] getBlock]

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                          [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# A net is changed when a pin is added or removed, or a cell on it is new,
# resized or moved.
set changed {}
foreach net [$repaired_block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name   [$net getName]
    set before [$original_block findNet $name]
    if {$before eq "NULL" || [net_pins $net] ne [net_pins $before]} {
        dict set changed $name 1
    }
}

set touched {}
foreach inst [$repaired_block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set before [$original_block findInst [$inst getName]]
    if {$before eq "NULL"
        || [[$before getMaster] getName] ne [[$inst getMaster] getName]
        || [$before getOrigin] ne [$inst getOrigin]} {
        set box [$inst getBBox]
        lappend touched [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
odb::dbDatabase_destroy $original
puts "Changed nets: [dict size $changed], new, resized or moved cells: [llength $touched]"

# ------------------------------------------------------------------------------
# Copy for routing
# ------------------------------------------------------------------------------

proc write_nets {names} {
    set stream [open $::env(RESULTS_DIR)/$::env(ECO_NETS) w]
    puts $stream [join [lsort $names] \n]
    close $stream
}

if {![dict size $changed] && ![llength $touched]} {
    puts "Nothing to route: the repaired database is the result"
    write_nets {}
    odb::write_db $repaired $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
    exit
}

# Every regular net's wire is written FIXED in the copy. The changed nets lose
# theirs below, and are routed again.
set def_file $::env(RESULTS_DIR)/6_eco_route.def
odb::write_def $repaired_block $def_file
set stream [open $def_file]
set text   [read $stream]
close $stream
set first  [string first "\nNETS " $text]
set last   [string first "\nEND NETS" $text $first]
if {$first < 0 || $last < 0} {
    utl::error FLW 965 "No NETS section in $def_file"
}
set nets   [string range $text $first $last]
set routed [regexp -all {\+ ROUTED } $nets]
set stream [open $def_file w]
puts -nonewline $stream [string range $text 0 [expr {$first - 1}]]
puts -nonewline $stream [string map {"+ ROUTED " "+ FIXED "} $nets]
puts -nonewline $stream [string range $text [expr {$last + 1}] end]
close $stream
unset text nets
puts "Regular wires made FIXED in the copy: $routed"

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $def_file
set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Boxes are filed in bins of 5 um, so that a shape is compared only with the
# boxes near it.
set bin [expr {5 * $micron}]

proc file_boxes {boxes} {
    global bin
    set bins {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
            for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
                dict lappend bins $x,$y $box
            }
        }
    }
    return $bins
}

proc overlaps {bins x1 y1 x2 y2} {
    global bin
    for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
        for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
            if {![dict exists $bins $x,$y]} continue
            foreach box [dict get $bins $x,$y] {
                lassign $box bx1 by1 bx2 by2
                if {$x1 < $bx2 && $bx1 < $x2 && $y1 < $by2 && $by1 < $y2} {
                    return 1
                }
            }
        }
    }
    return 0
}

proc expand {box margin} {
    lassign $box x1 y1 x2 y2
    return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

proc rect_of {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc pin_box {net} {
    set box {}
    foreach iterm [$net getITerms] {
        set rect [rect_of [[$iterm getInst] getBBox]]
        if {$box eq ""} { set box $rect }
        lassign $box x1 y1 x2 y2
        lassign $rect a1 b1 a2 b2
        set box [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
    }
    foreach bterm [$net getBTerms] {
        set rect [rect_of [$bterm getBBox]]
        if {$box eq ""} { set box $rect }
        lassign $box x1 y1 x2 y2
        lassign $rect a1 b1 a2 b2
        set box [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
    }
    return $box
}

set path   [odb::dbWirePath]
set shape  [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]

# {kind layer-or-via x1 y1 x2 y2} for each shape of the net's wire
proc wire_shapes {wire} {
    global path shape walker
    set shapes {}
    $walker begin $wire
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $shape]} {
            set item [$shape cget -shape]
            set box  [rect_of [$item getBox]]
            if {[$item isVia]} {
                set point [$shape cget -point]
                set via   [$item getTechVia]
                if {$via eq "NULL"} { set via [$item getVia] }
                lappend shapes [list via $via [$point getX] [$point getY] {*}$box]
            } else {
                lappend shapes [list rect [$shape cget -layer] {*}$box]
            }
        }
    }
    return $shapes
}

set signal_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend signal_nets $net
    }
}

# A kept wire on the pin layers over a changed cell could block its pin
# access, so that net is routed again too. Only nets with pins within 5 um of
# such a cell are searched.
set touched_bins [file_boxes $touched]
set pin_layers   {M1 V1 M2}
foreach net $signal_nets {
    set wire [$net getWire]
    if {[dict exists $changed [$net getName]] || $wire eq "NULL"} continue
    set box [pin_box $net]
    if {$box eq "" || ![overlaps $touched_bins {*}[expand $box [expr {5 * $micron}]]]} continue
    foreach item [wire_shapes $wire] {
        lassign $item kind layer
        if {$kind eq "via"} {
            set layer [[$layer getBottomLayer] getUpperLayer]
        }
        if {[$layer getName] in $pin_layers && [overlaps $touched_bins {*}[lrange $item end-3 end]]} {
            dict set changed [$net getName] 1
            break
        }
    }
}

write_nets [dict keys $changed]

# The nets to be routed get their global routes first. Everything within
# 2 um of those routes and of the changed cells is kept, and the new wires
# must stay 1.5 um inside that window.
# The global router skips special nets, so the kept ones are special until
# their wires are chosen below.
foreach net $signal_nets {
    if {[dict exists $changed [$net getName]]} {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    } else {
        $net setSpecial
    }
}

source $::env(FASTROUTE_TCL)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
global_route -allow_congestion -verbose

set halo    [expr {2 * $micron}]
set inside  [expr {3 * $micron / 2}]
set windows {}
set inner   {}
foreach box $touched {
    lappend windows [expand $box $halo]
    lappend inner   [expand $box $inside]
}
dict for {name flag} $changed {
    foreach guide [[$block findNet $name] getGuides] {
        set box [rect_of [$guide getBox]]
        lappend windows [expand $box $halo]
        lappend inner   [expand $box $inside]
    }
}
set window_bins [file_boxes $windows]
set inner_bins  [file_boxes $inner]

# Kept nets: one with a shape in a window keeps its whole FIXED wire and is
# a regular net again; the others lose their wires and stay special, which
# the router passes by.
set kept 0
foreach net $signal_nets {
    set wire [$net getWire]
    if {[dict exists $changed [$net getName]] || $wire eq "NULL"} continue
    set inside 0
    foreach item [wire_shapes $wire] {
        if {[overlaps $window_bins {*}[lrange $item end-3 end]]} {
            set inside 1
            break
        }
    }
    if {$inside} {
        $net clearSpecial
        incr kept
    } else {
        odb::dbWire_destroy $wire
    }
}

# Supply shapes, cells and fill outside the windows
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {![overlaps $window_bins {*}[rect_of $box]]} {
                odb::dbSBox_destroy $box
            }
        }
    }
}
set removed 0
foreach inst [$block getInsts] {
    if {![overlaps $window_bins {*}[rect_of [$inst getBBox]]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "Nets to route: [dict size $changed], kept nets in the windows: $kept, cells left out: $removed"

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
detailed_route \
    -output_drc $drc_report \
    -droute_end_iter 64 \
    -verbose 1
# Markers between kept wires alone stay in the copy, where cells and wires
# were left out; only those on a routed net count.
set markers 0
set ours    0
set stream  [open $drc_report]
while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr markers
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        foreach source $sources {
            if {[string match net:* $source] && [dict exists $changed [string range $source 4 end]]} {
                incr ours
                break
            }
        }
    }
}
close $stream
puts "Markers in the copy: $markers, on routed nets: $ours"
if {$ours} {
    utl::error FLW 964 "The new wires leave $ours routing violations: $drc_report"
}

check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

set outside 0
foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    foreach item [wire_shapes $wire] {
        lassign [lrange $item end-3 end] x1 y1 x2 y2
        if {![overlaps $inner_bins $x1 $y1 $x2 $y2]} {
            incr outside
        }
    }
}
if {$outside} {
    utl::error FLW 963 "$outside shapes of the new wires lie outside the windows around their nets"
}

# ------------------------------------------------------------------------------
# Splice into the repaired database
# ------------------------------------------------------------------------------

set tech [$repaired getTech]

proc copy_wire {from to} {
    global tech repaired_block
    set decoder [odb::dbWireDecoder]
    set encoder [odb::dbWireEncoder]
    if {[$to getWire] ne "NULL"} {
        odb::dbWire_destroy [$to getWire]
    }
    $encoder begin [odb::dbWire_create $to]
    $decoder begin [$from getWire]
    set ids {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set layer [$tech findLayer [[$decoder getLayer] getName]]
                set type  [$decoder getWireType]
                if {$opcode == $odb::dbWireDecoder_PATH} {
                    set rule NULL
                    if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
                        $decoder next
                        set ndr  [[$decoder getRule] getNonDefaultRule]
                        set rule [[$repaired_block findNonDefaultRule [$ndr getName]] getLayerRule $layer]
                    }
                    if {$rule ne "NULL"} {
                        $encoder newPath $layer $type $rule
                    } else {
                        $encoder newPath $layer $type
                    }
                } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
                    $encoder newPath [dict get $ids [$decoder getJunctionValue]] $type
                } elseif {$opcode == $odb::dbWireDecoder_SHORT} {
                    $encoder newPathShort [dict get $ids [$decoder getJunctionValue]] $layer $type
                } else {
                    $encoder newPathVirtualWire [dict get $ids [$decoder getJunctionValue]] $layer $type
                }
            } \
            $odb::dbWireDecoder_POINT {
                lassign [$decoder getPoint] x y
                dict set ids [$decoder getJunctionId] [$encoder addPoint $x $y]
            } \
            $odb::dbWireDecoder_POINT_EXT {
                lassign [$decoder getPoint_ext] x y extension
                dict set ids [$decoder getJunctionId] [$encoder addPoint $x $y $extension]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                set via [$tech findVia [[$decoder getTechVia] getName]]
                dict set ids [$decoder getJunctionId] [$encoder addTechVia $via]
            } \
            $odb::dbWireDecoder_VIA {
                set via [$repaired_block findVia [[$decoder getVia] getName]]
                if {$via eq "NULL"} {
                    set via [odb::dbVia_copy $repaired_block [$decoder getVia]]
                }
                dict set ids [$decoder getJunctionId] [$encoder addVia $via]
            } \
            $odb::dbWireDecoder_RECT {
                set id [$decoder getJunctionId]
                $encoder addRect {*}[lmap offset {0 1 2 3} { [$from getWire] getData [expr {$id + $offset}] }]
            } \
            $odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                set inst  [$repaired_block findInst [[$iterm getInst] getName]]
                $encoder addITerm [$inst findITerm [[$iterm getMTerm] getName]]
            } \
            $odb::dbWireDecoder_BTERM {
                $encoder addBTerm [$repaired_block findBTerm [[$decoder getBTerm] getName]]
            } \
            $odb::dbWireDecoder_RULE {
            } \
            default {
                utl::error FLW 962 "Wire of [$from getName] has opcode $opcode, which the copy does not handle"
            }
    }
    $encoder end
}

set copied 0
dict for {name flag} $changed {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} continue
    copy_wire $net [$repaired_block findNet $name]
    incr copied
}
puts "Wires copied back: $copied"

odb::write_db $repaired $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
puts "ECO route: [expr {[clock seconds] - $start_time}] s"
