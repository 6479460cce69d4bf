# ==============================================================================
# vt_share.tcl : SLVT share of the standard cells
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
        puts "VT SHARE FAILED: $failures failures"
        exit 1
    }
    puts "VT SHARE PASSED"
    exit 0
}

set report [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/reports"}]/vt_share.txt
set slvt_limit 28.0

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    fail "no database to read (CHECK_ODB)"
    finish
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
note "database $::env(CHECK_ODB)"

# ------------------------------------------------------------------------------
# Count by threshold voltage
# ------------------------------------------------------------------------------

# Taps, fill and decap are physical only and are not counted. Every other
# cell must carry one of the three flavour suffixes.
set counts {L 0 R 0 SL 0}
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    dict incr counts $flavour
}
if {[llength $unknown] > 0} {
    fail "[llength $unknown] cells of no known flavour, first [lindex $unknown 0]"
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
    fail "no standard cells found"
    finish
}

note ""
note [format "%-6s %8s %8s" Flavour Cells Share]
foreach {flavour label} {L LVT R RVT SL SLVT} {
    set count [dict get $counts $flavour]
    note [format "%-6s %8d %7.2f%%" $label $count [expr {100.0 * $count / $total}]]
}
note [format "%-6s %8d" Total $total]
note ""

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $slvt_limit} {
    fail [format "SLVT share %.2f%% is above %.0f%%" $share $slvt_limit]
} else {
    note [format "PASS SLVT share %.2f%%, limit %.0f%%" $share $slvt_limit]
}

finish
