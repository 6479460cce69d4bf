# ==============================================================================
# pin_place.tcl : interface pins placed on their edges by query
# ==============================================================================

set block [ord::get_db_block]

# Ports matching a pattern, in bit order from the highest index
proc ports_of {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary -decreasing $names]
}

# Spread names evenly over the core span of one edge, on the layer's tracks.
# West and east run from north to south, south from west to east.
proc place_edge {names edge layer_name} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set die    [$block getDieArea]
    set core   [$block getCoreArea]
    set layer  [[ord::get_db_tech] findLayer $layer_name]
    set width  [expr {[$layer getWidth] / double($dbu)}]
    set depth  0.240
    set grid   [$block findTrackGrid $layer]
    set count  [llength $names]

    if {$edge eq "south"} {
        set tracks [$grid getGridX]
        set start  [$core xMin]
        set span   [expr {[$core xMax] - [$core xMin]}]
    } else {
        set tracks [$grid getGridY]
        set start  [$core yMax]
        set span   [expr {[$core yMin] - [$core yMax]}]
    }

    set index 0
    foreach name $names {
        set target [expr {$start + $span * ($index + 0.5) / $count}]
        set best   [lindex $tracks 0]
        foreach track $tracks {
            if {abs($track - $target) < abs($best - $target)} { set best $track }
        }
        set position [expr {$best / double($dbu)}]

        switch $edge {
            west  { set location [list [expr {[$die xMin] / double($dbu) + $depth / 2}] $position]; set size [list $depth $width] }
            east  { set location [list [expr {[$die xMax] / double($dbu) - $depth / 2}] $position]; set size [list $depth $width] }
            south { set location [list $position [expr {[$die yMin] / double($dbu) + $depth / 2}]]; set size [list $width $depth] }
        }
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# ------------------------------------------------------------------------------
# West: receive slices, response and link control
# ------------------------------------------------------------------------------

# Slice 0 is at the north. Each lane clock sits at the middle of its own
# slice's pins, so its tree root is central to the capture register.
set west {}
foreach k {0 1 2 3} {
    set data [ports_of "rx_data${k}\\\[*"]
    set half [expr {[llength $data] / 2}]
    lappend west {*}[lrange $data 0 [expr {$half - 1}]]
    lappend west rx_valid$k rx_marker$k rx_clk$k rx_rst_n$k
    lappend west {*}[lrange $data $half end]
}
lappend west {*}[ports_of rsp_valid] {*}[ports_of rsp_last] {*}[ports_of rsp_tag*] {*}[ports_of rsp_data*]
lappend west {*}[ports_of lnk_*]

place_edge $west west M4

# ------------------------------------------------------------------------------
# East: DFI port around the core clock
# ------------------------------------------------------------------------------

set east {}
lappend east {*}[ports_of dfi_wrdata\\\[*] dfi_wrdata_en
foreach pattern {dfi_cs_n dfi_act_n dfi_ras_n dfi_cas_n dfi_we_n dfi_bg* dfi_ba* dfi_address*} {
    lappend east {*}[ports_of $pattern]
}
lappend east dfi_rddata_en dfi_rddata_valid {*}[ports_of dfi_rddata\\\[*]

set middle [expr {[llength $east] / 2}]
set east [linsert $east $middle core_clk core_rst_n]

place_edge $east east M4

# ------------------------------------------------------------------------------
# South: register ring and test
# ------------------------------------------------------------------------------

set south {}
lappend south {*}[ports_of ring_in_data*] ring_in_valid ring_clk ring_rst_n
lappend south ring_out_valid {*}[ports_of ring_out_data*]
lappend south scan_en test_mode
for {set chain 0} {$chain < 16} {incr chain} {
    lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}

place_edge $south south M5

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------

set placed [concat $west $east $south]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
        utl::error FLW 901 "Port [$bterm getName] has no place in the pin plan."
    }
}
