# ==============================================================================
# scan_chains.tcl : netlist and chain table for the scan flush
# ==============================================================================

proc give_up {message} {
    puts "FAIL scan_chains: $message"
    exit 1
}

foreach name {SCAN_ODB SCAN_NETLIST SCAN_TABLE} {
    if {![info exists ::env($name)]} { give_up "$name is not set" }
}
if {![file exists $::env(SCAN_ODB)]} { give_up "database $::env(SCAN_ODB) not found" }
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

write_verilog $::env(SCAN_NETLIST)

# ------------------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------------------

# The next scan input or scan output reached from a net, through buffers and
# inverters. Returns the kind, the object and the inverters passed.
proc next_in_chain {net} {
    set frontier [list [list $net 0]]
    for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
        set later {}
        foreach entry $frontier {
            lassign $entry current inverted
            foreach bterm [$current getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    return [list port [$bterm getName] $inverted]
                }
            }
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
                    return [list flop $inst $inverted]
                }
                if {[regexp {^(BUF|HB|INV)} $master]} {
                    set flip [expr {[string match INV* $master] ? 1 : 0}]
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend later [list [$output getNet] [expr {$inverted ^ $flip}]]
                        }
                    }
                }
            }
        }
        set frontier $later
    }
    return {}
}

set handle [open $::env(SCAN_TABLE) w]
for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        give_up "scan_in\[$chain\] is missing or unconnected"
    }
    set net    [$port getNet]
    set length 0
    set parity 0
    set ended  ""
    while {1} {
        set step [next_in_chain $net]
        if {[llength $step] == 0} break
        lassign $step kind object inverted
        set parity [expr {$parity ^ $inverted}]
        if {$kind eq "port"} {
            set ended $object
            break
        }
        incr length
        if {$length > 5000} { give_up "chain $chain loops" }
        # SDFH and SDFL have only QN, so every flop inverts.
        set output [$object findITerm QN]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            give_up "chain $chain stops at [$object getName]"
        }
        set parity [expr {$parity ^ 1}]
        set net [$output getNet]
    }
    if {$ended ne "scan_out\[$chain\]" || $length == 0} {
        give_up "chain $chain ends at '$ended' after $length flops"
    }
    puts $handle [format "%x" [expr {($parity << 16) | $length}]]
    puts [format "chain %2d  %5d flops  parity %d" $chain $length $parity]
}
close $handle
