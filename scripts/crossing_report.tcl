# ==============================================================================
# crossing_report.tcl : Gray spread and synchronizer slack per crossing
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

proc write_lines {path text} {
    file mkdir [file dirname $path]
    set handle [open $path w]
    puts $handle $text
    close $handle
}

proc finish {} {
    global failures lines report_dir
    write_lines $report_dir/crossings.txt [join $lines "\n"]
    if {$failures > 0} {
        puts "CROSSING REPORT FAILED: $failures failures"
        exit 1
    }
    puts "CROSSING REPORT PASSED"
    exit 0
}

set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/reports"}]

# Limits, ps
set gray_limit   500.0
set spread_limit 100.0
set slack_share  0.70

# ------------------------------------------------------------------------------
# Design, slow corner
# ------------------------------------------------------------------------------

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    fail "no database to read (CHECK_ODB)"
    finish
}
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_nldm_2*.lib*]
if {[llength $libraries] == 0} {
    fail "no SS Liberty files under $platform"
    finish
}
foreach lib $libraries {
    read_liberty $lib
}
foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(CHECK_ODB)
note "database $::env(CHECK_ODB), SS corner, func mode"

# The flow's own scan enable setting is dropped, so scan_en is held low.
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
if {[catch { read_sdc constraints/vendace_mrl_func.sdc } message]} {
    fail "constraints did not read: $message"
    finish
}

if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file exists $::env(CHECK_SPEF)]} {
        fail "SPEF $::env(CHECK_SPEF) not found"
        finish
    }
    read_spef $::env(CHECK_SPEF)
    note "parasitics from $::env(CHECK_SPEF)"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    note "parasitics estimated from placement"
}

# Before the tree a clock port drives its registers directly, and propagated
# clocks would then show the unbuffered net. Such a database is read with
# ideal clocks.
set block [ord::get_db_block]
set tree_built 1
foreach port {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "clock port $port not found"
        finish
    }
    if {[llength [[$bterm getNet] getITerms]] > 64} { set tree_built 0 }
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
    note "clocks propagated through the tree"

    # The estimate leaves the nets of ideal clocks without wires, so it is
    # made again now that the clocks are propagated.
    if {![info exists ::env(CHECK_SPEF)] || $::env(CHECK_SPEF) eq ""} {
        estimate_parasitics -placement
    }
} else {
    note "no clock tree in the database, clocks ideal"
}

# ------------------------------------------------------------------------------
# Netlist helpers
# ------------------------------------------------------------------------------

proc plain {name} {
    return [string map {"\\" ""} $name]
}

proc pin_of {cell port} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq $port} { return $pin }
    }
    return ""
}

proc clock_pin_of {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} { return $pin }
    }
    return ""
}

proc master_of {cell} {
    set master [get_lib_cells -quiet -of_objects $cell]
    return [expr {$master in {"" NULL} ? "" : [get_property $master name]}]
}

proc is_register {cell} {
    return [regexp {^(DFF|SDF)} [master_of $cell]]
}

# The second stage is named after the synchronizer output, so it is found by
# connection: the register whose D pin the first stage drives, directly or
# through buffers and inverters.
proc second_stage_of {first} {
    set frontier [get_pins -of_objects $first -filter "direction == output"]
    for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
        set later {}
        foreach driver $frontier {
            foreach net [get_nets -quiet -of_objects $driver] {
                foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    set cell [get_cells -of_objects $load]
                    set master [master_of $cell]
                    if {[is_register $cell] && [get_property $load lib_pin_name] eq "D"} {
                        return $cell
                    }
                    if {[regexp {^(BUF|INV|HB)} $master]} {
                        lappend later {*}[get_pins -of_objects $cell -filter "direction == output"]
                    }
                }
            }
        }
        set frontier $later
    }
    return ""
}

proc worst_path {args} {
    set ends [find_timing_paths -path_delay max {*}$args]
    if {[llength $ends] == 0} { return "" }
    return [lindex $ends 0]
}

# ------------------------------------------------------------------------------
# Gray write pointers
# ------------------------------------------------------------------------------

# Delay is from the launching clock pin to the D pin, as the SDC bound counts
# it. Spread compares the bits as the capturing flops see them, so each bit's
# arrival also carries its launch and capture clock latency.
set gray_rows {}
set spreads   {}
foreach slice {0 1 2 3} {
    set arrivals {}
    foreach cell [get_cells -quiet u_rx_slice${slice}.u_sync_write_pointer.stage1*] {
        set name [plain [get_full_name $cell]]
        if {![regexp {stage1\[([0-9]+)\]} $name -> bit]} {
            fail "cannot read the bit of $name"
            continue
        }
        set data_pin    [pin_of $cell D]
        set capture_pin [clock_pin_of $cell]
        set end [worst_path -to $data_pin]
        if {$end eq "" || $capture_pin eq ""} {
            fail "no timed path into $name"
            continue
        }
        set points [get_property $end points]
        set start_pin [get_property [lindex $points 0] pin]
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set launch_pin [clock_pin_of [get_cells -of_objects $start_pin]]
        if {$launch_pin eq ""} {
            fail "the pointer bit into $name does not start at a register"
            continue
        }
        set launch  0.0
        set capture 0.0
        if {$tree_built} {
            set launch  [get_property $launch_pin arrival_max_rise]
            set capture [get_property $capture_pin arrival_max_rise]
        }
        set arrival [expr {$launch + $delay - $capture}]
        dict set arrivals $bit $arrival
        lappend gray_rows [list $slice $bit [plain [get_full_name [get_cells -of_objects $start_pin]]] \
            $delay $launch $capture $arrival]
        if {$delay >= $gray_limit} {
            fail [format "slice %d bit %d takes %.1f ps, limit %.0f" $slice $bit $delay $gray_limit]
        }
    }
    if {[dict size $arrivals] != 4} {
        fail "slice $slice: [dict size $arrivals] of 4 pointer bits measured"
        continue
    }
    set values [dict values $arrivals]
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    dict set spreads $slice $spread
    if {$spread > $spread_limit} {
        fail [format "slice %d pointer spread %.1f ps, limit %.0f" $slice $spread $spread_limit]
    }
}

# ------------------------------------------------------------------------------
# Synchronizer slack
# ------------------------------------------------------------------------------

# Each family is listed with the number of first stages it must have.
set families {
    "Gray write pointer"       u_rx_slice*.u_sync_write_pointer.stage1*  16
    "write reset level"        u_rx_slice*.u_sync_write_reset.stage1*     4
    "read reset level"         u_rx_slice*.u_sync_read_reset.stage1*      4
    "ring request, ring reset" u_sync_ring_to_core.stage1*                2
    "acknowledge, core reset"  u_sync_core_to_ring.stage1*                2
    "reset synchronizer"       u_reset_sync_*.release_stage1*             6
}

set sync_rows {}
foreach {family pattern expected} $families {
    set firsts {}
    foreach cell [get_cells -quiet $pattern] {
        if {[is_register $cell]} { lappend firsts $cell }
    }
    if {[llength $firsts] != $expected} {
        fail "$family: [llength $firsts] first stages match $pattern, $expected expected"
    }
    foreach first $firsts {
        set name   [plain [get_full_name $first]]
        set second [second_stage_of $first]
        if {$second eq ""} {
            fail "$name: no second stage found"
            continue
        }
        set clock_pin [clock_pin_of $second]
        if {$clock_pin eq "" || [clock_pin_of $first] eq ""} {
            fail "$name: a stage has no clock pin"
            continue
        }
        set clocks [get_property $clock_pin clocks]
        if {[llength $clocks] != 1} {
            fail "$name: second stage has [llength $clocks] clocks"
            continue
        }
        set period [get_property $clocks period]
        set end    [worst_path -from [clock_pin_of $first] -to [pin_of $second D]]
        if {$end eq ""} {
            fail "$name: no timed path to its second stage"
            continue
        }
        set slack    [get_property $end slack]
        set required [expr {$slack_share * $period}]
        set result   [expr {$slack >= $required ? "pass" : "FAIL"}]
        lappend sync_rows [list $family $name [plain [get_full_name $second]] \
            [get_full_name $clocks] $period $slack $required $result]
        if {$slack < $required} {
            fail [format "%s: slack %.1f ps, at least %.1f required" $name $slack $required]
        }
    }
}

# ------------------------------------------------------------------------------
# Text report
# ------------------------------------------------------------------------------

note ""
note "Gray write pointers (ps)"
note [format "%-5s %-3s %-40s %8s %8s %8s %8s" Slice Bit Source Delay Launch Capture Arrival]
foreach row $gray_rows {
    lassign $row slice bit source delay launch capture arrival
    note [format "%-5s %-3s %-40s %8.1f %8.1f %8.1f %8.1f" $slice $bit $source \
        $delay $launch $capture $arrival]
}
note ""
note [format "%-5s %8s %8s %8s" Slice Worst Spread Result]
foreach slice [lsort [dict keys $spreads]] {
    set worst 0.0
    foreach row $gray_rows {
        if {[lindex $row 0] == $slice} { set worst [expr {max($worst, [lindex $row 3])}] }
    }
    set spread [dict get $spreads $slice]
    set result [expr {$worst < $gray_limit && $spread <= $spread_limit ? "pass" : "FAIL"}]
    note [format "%-5s %8.1f %8.1f %8s" $slice $worst $spread $result]
}

note ""
note "Synchronizer first-to-second stage setup slack (ps)"
note [format "%-26s %-52s %-9s %8s %8s %6s" Crossing "First stage" Clock Slack Required Result]
foreach row $sync_rows {
    lassign $row family first second clock period slack required result
    note [format "%-26s %-52s %-9s %8.1f %8.1f %6s" $family $first $clock $slack $required $result]
}
note ""

# ------------------------------------------------------------------------------
# Hand-off table
# ------------------------------------------------------------------------------

set rst {}
lappend rst "Crossing figures" "================" ""
lappend rst "The figures below were measured at the SS corner in the functional mode on"
lappend rst "``[file tail $::env(CHECK_ODB)]``. Each Gray pointer bit must arrive within"
lappend rst "[format %.0f $gray_limit] ps of its launching clock pin, and the bits of one pointer within"
lappend rst "[format %.0f $spread_limit] ps of each other at their first synchronizer flops."
lappend rst ""
lappend rst "=====  ==========  ===========  ======"
lappend rst "Slice  Worst (ps)  Spread (ps)  Result"
lappend rst "=====  ==========  ===========  ======"
foreach slice [lsort [dict keys $spreads]] {
    set worst 0.0
    foreach row $gray_rows {
        if {[lindex $row 0] == $slice} { set worst [expr {max($worst, [lindex $row 3])}] }
    }
    set spread [dict get $spreads $slice]
    set result [expr {$worst < $gray_limit && $spread <= $spread_limit ? "pass" : "fail"}]
    lappend rst [format "%-5s  %10.1f  %11.1f  %s" $slice $worst $spread $result]
}
lappend rst "=====  ==========  ===========  ======" ""
lappend rst "Every two-flop synchronizer must keep a setup slack from its first to its"
lappend rst "second flop of at least [format %.0f [expr {100 * $slack_share}]]% of the capturing clock's period, as listed below."
lappend rst ""
set rule "==========================  ==========================================================  =========  ==========  =============  ======"
lappend rst $rule
lappend rst [format "%-26s  %-58s  %-9s  %-10s  %-13s  %s" Crossing "First stage" Clock "Slack (ps)" "Required (ps)" Result]
lappend rst $rule
foreach row $sync_rows {
    lassign $row family first second clock period slack required result
    lappend rst [format "%-26s  %-58s  %-9s  %10.1f  %13.1f  %s" $family "``$first``" $clock $slack $required \
        [string tolower $result]]
}
lappend rst $rule
write_lines $report_dir/crossings.rst [join $rst "\n"]

if {[llength $sync_rows] == 0 || [llength $gray_rows] == 0} {
    fail "no crossing was measured"
}
finish
