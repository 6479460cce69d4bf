# ==============================================================================
# macro_place.tcl : SRAM column and request table, found by master
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

# Instances of one master, sorted by name
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

# place_macro moves the macro by up to half a track so that its pins sit on
# the routing tracks and its origin on the manufacturing grid. The macro is
# then fixed, and its top edge returned for stacking. In R0 the pins face
# west, in MY east.
proc place_on_tracks {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    return [expr {[[$inst getBBox] yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Keep cells off the pin edge so that every pin can be reached on M4 and M5
proc keep_out_pin_side {inst width} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set box    [$inst getBBox]
    set margin [expr {round($width * $dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $margin}] [$box yMax]]
    } else {
        set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [$box yMin] [$box xMin] [$box yMax]]
    }
    return $blockage
}

# ------------------------------------------------------------------------------
# Column east of the logic, beside the DFI band
# ------------------------------------------------------------------------------

# The east band keeps 16.2 um for the DFI registers, so that its rows stay
# long enough to take a tap. The write buffer and the reorder buffer share the
# column, 93.6 and 134.4 um tall, with a channel of about 10 um between them.
set dfi_band    16.2
set edge_margin 2.16
set column_east [expr {$core_right - $dfi_band}]

# ------------------------------------------------------------------------------
# Write buffer, two macros stacked at the north
# ------------------------------------------------------------------------------

set write_buffer [macros_of fakeram7_64x256]
if {[llength $write_buffer] != 2} {
    utl::error FLW 910 "Expected 2 fakeram7_64x256, found [llength $write_buffer]."
}

set top [expr {$core_top - $edge_margin}]
foreach inst $write_buffer {
    set master [$inst getMaster]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set top    [expr {$top - $height - 0.27}]
    place_on_tracks $inst [expr {$column_east - $width}] $top R0
    keep_out_pin_side $inst 5.0
}

# ------------------------------------------------------------------------------
# Reorder buffer, four back-to-back pairs at the south
# ------------------------------------------------------------------------------

# Lane k of the low half (bits 255:0) faces west, toward the response path,
# and lane k of the high half faces east, toward the DFI read band.
set reorder_banks [macros_of fakeregfile_128x64]
if {[llength $reorder_banks] != 8} {
    utl::error FLW 911 "Expected 8 fakeregfile_128x64, found [llength $reorder_banks]."
}

set low_half  {}
set high_half {}
foreach inst $reorder_banks {
    if {[string match *high* [$inst getName]]} {
        lappend high_half $inst
    } else {
        lappend low_half $inst
    }
}
if {[llength $low_half] != 4} {
    set low_half  [lrange $reorder_banks 0 3]
    set high_half [lrange $reorder_banks 4 7]
}

set bank_master [[lindex $reorder_banks 0] getMaster]
set bank_width  [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# Pairs are stacked one row apart, so that the snap to the tracks cannot make
# them overlap.
set y [expr {$core_bottom + $edge_margin}]
for {set lane 0} {$lane < 4} {incr lane} {
    set west [lindex $low_half $lane]
    set east [lindex $high_half $lane]
    set west_top [place_on_tracks $west [expr {$column_east - 2 * $bank_width - 0.05}] $y R0]
    set east_top [place_on_tracks $east [expr {$column_east - $bank_width}] $y MY]
    keep_out_pin_side $west 3.0
    keep_out_pin_side $east 3.0
    set y [expr {max($west_top, $east_top) + 0.27}]
}

# ------------------------------------------------------------------------------
# Request table in the centre
# ------------------------------------------------------------------------------

# Centred between the 30 um west band and the write buffer, beside admission
# and the scheduler.
set table [macros_of fakeram_256x64]
if {[llength $table] != 1} {
    utl::error FLW 912 "Expected 1 fakeram_256x64, found [llength $table]."
}

set table       [lindex $table 0]
set wb_west     [expr {[[[lindex $write_buffer 0] getBBox] xMin] / double($dbu)}]
set west_band   30.0
set table_w     [expr {[[$table getMaster] getWidth] / double($dbu)}]
set table_h     [expr {[[$table getMaster] getHeight] / double($dbu)}]
set table_x     [expr {($core_left + $west_band + $wb_west - 5.0) / 2 - $table_w / 2}]
set table_y     [expr {($core_bottom + $core_top) / 2 - $table_h / 2}]
place_on_tracks $table $table_x $table_y R0
keep_out_pin_side $table 3.0

foreach inst [concat $write_buffer $reorder_banks [list $table]] {
    set box [$inst getBBox]
    utl::info FLW 913 [format "%-40s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
