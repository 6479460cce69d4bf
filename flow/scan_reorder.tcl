# ==============================================================================
# scan_reorder.tcl : scan chains regrouped by clock leaf
# ==============================================================================

# A scan flop's QN reaches the next SI through a wire alone, which leaves 10
# to 20 ps of hold slack at the fast corner when both flops share a leaf, and
# often a miss when they do not. Stitched by location before the tree
# existed, three links in five crossed leaves. Each chain keeps its flops, its
# ends and its falling-edge part first, and its flops are regrouped here so
# that every leaf's flops follow one another.

set block [ord::get_db_block]

# Next scan flop or scan output after a net, through buffers and inverters
#
# Repair may string a dozen wire buffers between a chain's last flop and its
# scan output (chain 11 of run 06 had more than six), so the search goes deep.
proc next_scan_stage {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
        set later {}
        foreach current $frontier {
            foreach bterm [$current getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] }
            }
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
                    return [list flop $inst]
                }
                if {[regexp {^(BUF|INV|HB)} $master]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend later [$output getNet] }
                    }
                }
            }
        }
        set frontier $later
    }
    return {}
}

proc leaf_of {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}

# Links whose two flops share a leaf net
proc shared_leaf_links {chains} {
    set shared 0
    set links  0
    foreach flops $chains {
        for {set i 1} {$i < [llength $flops]} {incr i} {
            incr links
            if {[leaf_of [lindex $flops $i]] eq [leaf_of [lindex $flops [expr {$i - 1}]]]} { incr shared }
        }
    }
    return [list $shared $links]
}

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
    set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
        set step [next_scan_stage $net]
        if {[llength $step] == 0} {
            utl::error FLW 950 "Chain $chain breaks after [llength $flops] flops."
        }
        lassign $step kind object
        if {$kind eq "port"} break
        lappend flops $object
        set net [[$object findITerm QN] getNet]
    }
    lappend chains $flops
}
lassign [shared_leaf_links $chains] shared links
utl::info FLW 951 "Before regrouping, $shared of $links chain links share a leaf net."

# ------------------------------------------------------------------------------
# Regrouping
# ------------------------------------------------------------------------------

# A synchronizer's first stage stays bound to the flop after it, its second
# stage, which it must feed alone. The end units stay in place. Units keep
# their stitched order inside a leaf, and leaves are taken in the order of
# their first unit.
proc regroup {units} {
    set leaves {}
    foreach unit $units {
        dict lappend leaves [leaf_of [lindex $unit 0]] $unit
    }
    set order {}
    dict for {leaf members} $leaves {
        foreach unit $members { lappend order {*}$unit }
    }
    return $order
}

set new_chains {}
foreach flops $chains {
    set count [llength $flops]
    set units {}
    for {set i 0} {$i < $count} {incr i} {
        set inst [lindex $flops $i]
        if {[string match *u_sync*stage1* [$inst getName]] && $i < $count - 1} {
            lappend units [list $inst [lindex $flops [incr i]]]
        } else {
            lappend units [list $inst]
        }
    }
    set head  [lindex $units 0]
    set tail  [lindex $units end]
    set units [lrange $units 1 end-1]

    # Falling-edge and rising-edge runs are regrouped apart
    set order {}
    set run   {}
    set edge  ""
    foreach unit $units {
        set unit_edge [string range [[[lindex $unit 0] getMaster] getName] 0 3]
        if {$unit_edge ne $edge && [llength $run]} {
            lappend order {*}[regroup $run]
            set run {}
        }
        set edge $unit_edge
        lappend run $unit
    }
    lappend order {*}[regroup $run]

    set new_flops [concat $head $order $tail]
    if {[llength $new_flops] != $count} {
        utl::error FLW 952 "Regrouping changed a chain from $count to [llength $new_flops] flops."
    }
    lappend new_chains $new_flops
}

# ------------------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------------------

# Every SI but the head's is taken straight from the QN of the flop before.
# A buffer that served only an old link is removed with it.
set old_nets {}
foreach flops $new_chains {
    for {set i 1} {$i < [llength $flops]} {incr i} {
        set scan_input [[lindex $flops $i] findITerm SI]
        set source     [[[lindex $flops [expr {$i - 1}]] findITerm QN] getNet]
        set old        [$scan_input getNet]
        if {$old eq $source} continue
        $scan_input disconnect
        $scan_input connect $source
        lappend old_nets $old
    }
}

set old_nets [lsort -unique $old_nets]
set removed 0
while {[llength $old_nets]} {
    set later {}
    foreach net $old_nets {
        if {[llength [$net getBTerms]]} continue
        set driver ""
        set loads  0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads > 0 || $driver eq ""} continue
        if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} continue
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} { lappend later $input }
    }
    set old_nets [lsort -unique $later]
}

lassign [shared_leaf_links $new_chains] shared links
utl::info FLW 953 "After regrouping, $shared of $links chain links share a leaf net, $removed chain buffers removed."
