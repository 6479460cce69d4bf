# ==============================================================================
# sram_gate_check.tcl : every SRAM clock pin behind a gate of its own
# ==============================================================================

set expected_pins 19

proc give_up {message} {
    puts "GATE CHECK FAIL $message"
    exit 1
}

if {![info exists ::env(GATE_CHECK_ODB)] || ![file exists $::env(GATE_CHECK_ODB)]} {
    give_up "no database to read (GATE_CHECK_ODB)"
}
read_db $::env(GATE_CHECK_ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Net tracing
# ------------------------------------------------------------------------------

proc driver_of {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend drivers $bterm }
    }
    if {[llength $drivers] != 1} { return "" }
    return [lindex $drivers 0]
}

proc is_buffer {inst inverters} {
    set pattern [expr {$inverters ? {^(BUF|INV)} : {^BUF}}]
    return [regexp $pattern [[$inst getMaster] getName]]
}

# Walks up from a net through buffers (and inverters, if asked) and returns
# the first driver that is neither, with the number of cells passed.
proc source_of {net {inverters 0}} {
    set buffers 0
    while {1} {
        if {$net eq "NULL"} { return [list "" $buffers] }
        set driver [driver_of $net]
        if {$driver eq ""} { return [list "" $buffers] }
        if {[string match *dbBTerm* $driver]} { return [list $driver $buffers] }
        set inst [$driver getInst]
        if {![is_buffer $inst $inverters]} { return [list $driver $buffers] }
        set net [[$inst findITerm A] getNet]
        incr buffers
    }
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

set failures 0
set pins 0
set gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
        incr pins
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"

        lassign [source_of [$iterm getNet]] source buffers
        if {$source eq "" || [string match *dbBTerm* $source]} {
            puts "FAIL $pin: no clock gate drives it"
            incr failures
            continue
        }
        set gate [$source getInst]
        set master [[$gate getMaster] getName]
        if {![string match ICG* $master] || [[$source getMTerm] getName] ne "GCLK"} {
            puts "FAIL $pin: driven by [$gate getName] ($master), not by a clock gate"
            incr failures
            continue
        }
        if {[dict exists $gates [$gate getName]]} {
            puts "FAIL $pin: gate [$gate getName] also drives [dict get $gates [$gate getName]]"
            incr failures
            continue
        }
        dict set gates [$gate getName] $pin

        lassign [source_of [[$gate findITerm CLK] getNet]] root tree_buffers
        if {$root eq "" || ![string match *dbBTerm* $root] || [$root getName] ne "core_clk"} {
            puts "FAIL $pin: gate [$gate getName] is not clocked from core_clk through buffers"
            incr failures
            continue
        }
        lassign [source_of [[$gate findITerm ENA] getNet] 1] enable_source
        if {$enable_source eq "" || [string match *dbBTerm* $enable_source]
            || [string match TIE* [[[$enable_source getInst] getMaster] getName]]} {
            puts "FAIL $pin: gate [$gate getName] has no enable from the logic"
            incr failures
            continue
        }
        lassign [source_of [[$gate findITerm SE] getNet]] test_source
        if {$test_source eq "" || ![string match *dbBTerm* $test_source] || [$test_source getName] ne "scan_en"} {
            puts "FAIL $pin: gate [$gate getName] does not take its test enable from scan_en"
            incr failures
            continue
        }
        puts [format "PASS %-48s gate %s, %d buffer(s) after it, %d tree buffer(s) before it" \
            $pin [$gate getName] $buffers $tree_buffers]
    }
}

if {$pins != $expected_pins} {
    puts "FAIL $pins SRAM clock pins found, not $expected_pins"
    incr failures
}
if {$failures} {
    puts "GATE CHECK FAIL $failures of $pins SRAM clock pins"
    exit 1
}
puts "GATE CHECK PASS $pins SRAM clock pins, each behind a gate of its own"
