# ==============================================================================
# utilization.tcl : core utilization and outline of the block
# ==============================================================================

set failures 0
set lines    {}

proc fail {message} {
    global failures lines
    puts "FAIL $message"
    lappend lines "FAIL $message"
    incr failures
}

proc note {message} {
    global lines
    puts $message
    lappend lines $message
}

proc finish {} {
    global failures lines report
    file mkdir [file dirname $report]
    set handle [open $report w]
    puts $handle [join $lines "\n"]
    close $handle
    if {$failures > 0} {
        puts "UTILIZATION FAILED: $failures failures"
        exit 1
    }
    puts "UTILIZATION PASSED"
    exit 0
}

set report [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/reports"}]/utilization.txt

# The floorplan check allows 4 points at placement, before the tree and
# repair buffers. The finished block must come within 2 points of 52%.
set target    52.0
set tolerance 2.0

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    fail "no database to read (CHECK_ODB)"
    finish
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
note "database $::env(CHECK_ODB)"

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
if {[$core dx] <= 0 || [$core dy] <= 0} {
    fail "the database has no core area"
    finish
}

note ""
note [format "%-6s %10s %10s %8s" Box "Width um" "Height um" Ratio]
foreach {label box} [list Die $die Core $core] {
    note [format "%-6s %10.3f %10.3f %8.3f" $label [um [$box dx]] [um [$box dy]] \
        [expr {double([$box dy]) / [$box dx]}]]
}
note ""

# The die is the outline that chip integration sees, and it carries the
# two-to-one ratio exactly. The core sits 2.7 um inside it.
set ratio [expr {double([$die dy]) / [$die dx]}]
if {abs($ratio - 2.0) >= 0.0005} {
    fail [format "die height to width %.4f, 2.000 expected" $ratio]
} else {
    note [format "PASS die height to width %.3f" $ratio]
}

# ------------------------------------------------------------------------------
# Cell and macro area
# ------------------------------------------------------------------------------

# Taps are counted with the standard cells, as in the area estimate. Fill and
# decap are left out.
set areas {cells 0.0 taps 0.0 macros 0.0 fill 0.0}
set counts {cells 0 taps 0 macros 0 fill 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master isFiller] || [regexp {^(FILLER|DECAP)} $name]} {
        set kind fill
    } elseif {[string match TAPCELL* $name] || [$master getType] eq "CORE_WELLTAP"} {
        set kind taps
    } else {
        set kind cells
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    dict incr counts $kind
}
if {[dict get $counts cells] == 0 || [dict get $counts macros] == 0} {
    fail "no standard cells or no macros in the database"
    finish
}

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
note [format "%-26s %8s %12s" Item Count "Area um2"]
foreach {kind label} {cells "standard cells" taps "tap cells" macros "macros" fill "fill and decap (left out)"} {
    note [format "%-26s %8d %12.1f" $label [dict get $counts $kind] [dict get $areas $kind]]
}
note [format "%-26s %8s %12.1f" "core" "" $core_area]
note ""

set used        [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {100.0 * $used / $core_area}]
set without_taps [expr {100.0 * ($used - [dict get $areas taps]) / $core_area}]
set message [format "utilization %.2f%% with taps (%.2f%% without), target %.0f%% +-%.0f" \
    $utilization $without_taps $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
    fail $message
} else {
    note "PASS $message"
}

finish
