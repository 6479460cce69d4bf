# ==============================================================================
# eco_fill.tcl : fill and locks around the ECO's placement
# ==============================================================================

# Start cells are read from the list that the edit step writes, so that
# every session of the ECO locks the same set.
proc read_start_cells {file} {
    set stream [open $file]
    set cells {}
    while {[gets $stream line] >= 0} {
        dict set cells [lindex $line 0] [lindex $line 1]
    }
    close $stream
    return $cells
}

# Fill is taken out for the placement and placed again. A fill cell that
# comes back with its old master and place takes its old name, so only the
# gaps beside the new cells hold new fill.
proc take_fill {block} {
    set fill {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER"} continue
        lappend fill [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
    return $fill
}

proc restore_fill {block fill} {
    set before {}
    foreach item $fill {
        lassign $item name master x y orient
        dict set before $master,$x,$y,$orient $name
    }
    set kept 0
    set added 0
    foreach inst [$block getInsts] {
        if {![string match COUNTER_CLEAR_FILL_* [$inst getName]]} continue
        set key [[$inst getMaster] getName],[join [$inst getLocation] ,],[$inst getOrient]
        if {[dict exists $before $key]} {
            $inst rename [dict get $before $key]
            incr kept
        } else {
            incr added
        }
    }
    puts "Fill cells as before: $kept, new: $added, removed: [expr {[llength $fill] - $kept}]"
}

# Start cells are locked while the new cells are legalized, and placed
# again afterwards.
proc place_new_cells {block start_cells} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc refill {block fill} {
    filler_placement -prefix COUNTER_CLEAR_FILL_ $::env(FILL_CELLS)
    restore_fill $block $fill
    check_placement -verbose
    global_connect
}
