# ==============================================================================
# clock_report.tcl : clock insertion, skew and SRAM clock pins
# ==============================================================================

set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/reports"}]
set work_dir   $report_dir/clock_corners
set clocks     {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}

# Limits, ps
set insertion_limit 350.0
set skew_limit      80.0
set slew_limit      60.0
set judged_clocks   {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}
set sram_pin_count  19

# OpenSTA gives one figure per pin over all corners, so each corner is read
# in a session of its own. The script runs itself once per corner with
# CLOCK_CORNER set, and then judges the three results.
if {[info exists ::env(CLOCK_CORNER)]} {

    # ==========================================================================
    # One corner
    # ==========================================================================

    set corner $::env(CLOCK_CORNER)
    set result $work_dir/$corner.txt
    file delete -force $result

    proc give_up {message} {
        puts "FAIL $message"
        exit 1
    }

    # --------------------------------------------------------------------------
    # Design and parasitics
    # --------------------------------------------------------------------------

    set tag [dict get {slow SS typical TT fast FF} $corner]
    set platform $::env(FLOW_HOME)/platforms/asap7
    set libraries [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${tag}_nldm_2*.lib*]
    if {[llength $libraries] == 0} { give_up "no $tag Liberty files under $platform" }
    foreach lib $libraries {
        read_liberty $lib
    }
    foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
        give_up "no database to read (CHECK_ODB)"
    }
    read_db $::env(CHECK_ODB)

    unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
    if {[catch { read_sdc constraints/vendace_mrl_func.sdc } message]} {
        give_up "constraints did not read: $message"
    }

    # Propagated before the parasitics are estimated, because the estimate
    # leaves the nets of ideal clocks without wires.
    set_propagated_clock [all_clocks]

    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
        if {![file exists $::env(CHECK_SPEF)]} { give_up "SPEF $::env(CHECK_SPEF) not found" }
        read_spef $::env(CHECK_SPEF)
        set parasitics "SPEF $::env(CHECK_SPEF)"
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }

    # --------------------------------------------------------------------------
    # Tree
    # --------------------------------------------------------------------------

    set block [ord::get_db_block]
    foreach port $clocks {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { give_up "clock port $port not found" }
        if {[llength [[$bterm getNet] getITerms]] > 64} {
            give_up "$port drives [llength [[$bterm getNet] getITerms]] pins directly: no clock tree in the database"
        }
    }

    proc is_sram {cell} {
        set master [get_lib_cells -quiet -of_objects $cell]
        if {$master in {"" NULL}} { return 0 }
        return [expr {[get_property $master name] in {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64}}]
    }

    # Insertion and skew are figures of the tree itself, so the OCV derates
    # of the constraints are taken out.
    set_timing_derate -early 1.0
    set_timing_derate -late  1.0

    # --------------------------------------------------------------------------
    # Arrivals
    # --------------------------------------------------------------------------

    # Insertion counts from the clock edge at the port, on the edge that each
    # register takes, so the falling-edge slice flops count from the fall.
    set handle [open $result.partial w]
    puts $handle [list parasitics $parasitics]
    # The waveform comes in seconds and the arrivals in ps.
    foreach clock $clocks {
        set clock_object [get_clocks $clock]
        set scale [expr {[get_property $clock_object period] / [$clock_object period]}]
        lassign [lmap edge [$clock_object waveform] { expr {$edge * $scale} }] rise fall
        dict set rise_edges $clock $rise
        set latencies {}
        foreach {edge flag origin} [list rise -rise_clock $rise fall -fall_clock $fall] {
            foreach pin [all_registers $flag $clock -edge_triggered -clock_pins] {
                if {[is_sram [get_cells -of_objects $pin]]} continue
                lappend latencies [expr {[get_property $pin arrival_max_$edge] - $origin}]
            }
        }
        if {[llength $latencies] == 0} { give_up "no registers on $clock" }
        set total 0.0
        foreach latency $latencies { set total [expr {$total + $latency}] }
        puts $handle [list clock $clock [llength $latencies] \
            [tcl::mathfunc::max {*}$latencies] [expr {$total / [llength $latencies]}] \
            [tcl::mathfunc::min {*}$latencies]]
    }

    # SRAM clock pins, all on core_clk
    set origin [dict get $rise_edges core_clk]
    foreach cell [get_cells -quiet *] {
        if {![is_sram $cell]} continue
        foreach pin [get_pins -of_objects $cell] {
            if {![regexp {^[rw]?clk$} [get_property $pin lib_pin_name]]} continue
            puts $handle [list sram [string map {"\\" ""} [get_full_name $pin]] \
                [expr {[get_property $pin arrival_max_rise] - $origin}] [get_property $pin slew_max]]
        }
    }
    close $handle
    file rename -force $result.partial $result
    exit 0
}

# ==============================================================================
# All corners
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
    global failures lines report_dir
    file mkdir $report_dir
    set handle [open $report_dir/clocks.txt w]
    puts $handle [join $lines "\n"]
    close $handle
    if {$failures > 0} {
        puts "CLOCK REPORT FAILED: $failures failures"
        exit 1
    }
    puts "CLOCK REPORT PASSED"
    exit 0
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
    fail "no database to read (CHECK_ODB)"
    finish
}
note "database $::env(CHECK_ODB), functional mode, no OCV derate"

# ------------------------------------------------------------------------------
# Corner sessions
# ------------------------------------------------------------------------------

file mkdir $work_dir
set results {}
foreach corner {slow typical fast} {
    set ::env(CLOCK_CORNER) $corner
    set status [catch { exec openroad -no_init -threads 4 -exit [info script] >& $work_dir/$corner.log } message]
    unset ::env(CLOCK_CORNER)
    if {$status != 0 || ![file exists $work_dir/$corner.txt]} {
        set reason "see $work_dir/$corner.log"
        catch { set reason [exec grep -m 1 -E {^(FAIL|Error)} $work_dir/$corner.log] }
        fail "$corner corner did not run: $reason"
        continue
    }
    set handle [open $work_dir/$corner.txt]
    dict set results $corner [split [string trim [read $handle]] "\n"]
    close $handle
}
if {[dict size $results] != 3} {
    finish
}

# ------------------------------------------------------------------------------
# Insertion and skew per clock
# ------------------------------------------------------------------------------

note "parasitics [lindex [lindex [dict get $results slow] 0] 1]"
note ""
note [format "%-8s %-9s %9s %9s %9s %9s %9s  %s" Corner Clock Registers "Max ps" "Mean ps" "Min ps" "Skew ps" Result]
foreach corner {slow typical fast} {
    foreach line [dict get $results $corner] {
        if {[lindex $line 0] ne "clock"} continue
        lassign $line - clock count maximum mean minimum
        set skew [expr {$maximum - $minimum}]
        dict set means $corner $clock $mean
        dict set spans $corner $clock [list $minimum $maximum]
        set result "reported"
        if {$corner ne "typical" && $clock in $judged_clocks} {
            set result "pass"
            if {$maximum > $insertion_limit} {
                set result "FAIL"
                fail [format "%s %s insertion %.1f ps, limit %.0f" $corner $clock $maximum $insertion_limit]
            }
            if {$skew > $skew_limit} {
                set result "FAIL"
                fail [format "%s %s skew %.1f ps, limit %.0f" $corner $clock $skew $skew_limit]
            }
        }
        note [format "%-8s %-9s %9d %9.1f %9.1f %9.1f %9.1f  %s" $corner $clock $count $maximum $mean $minimum $skew $result]
    }
}
foreach corner {slow typical fast} {
    foreach clock $clocks {
        if {![dict exists $means $corner $clock]} { fail "$corner: no figures for $clock" }
    }
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# Each SRAM clock pin is a sink of its own. Its arrival is judged with the
# core registers, so that the registers and the SRAMs together keep the skew
# limit, and its slew at the typical corner is held to 60 ps.
note ""
note [format "%-48s %10s %10s %10s %10s %9s  %s" "SRAM clock pin" "SS ps" "SS-mean" "FF ps" "FF-mean" "TT slew" Result]
set pins {}
foreach corner {slow typical fast} {
    foreach line [dict get $results $corner] {
        if {[lindex $line 0] ne "sram"} continue
        lassign $line - pin arrival slew
        dict set pins $pin $corner [list $arrival $slew]
    }
}
if {[dict size $pins] != $sram_pin_count} {
    fail "[dict size $pins] SRAM clock pins found, $sram_pin_count expected"
}
foreach corner {slow fast} {
    lassign [dict get $spans $corner core_clk] low high
    dict set sram_spans $corner [list $low $high]
}
foreach pin [lsort [dict keys $pins]] {
    if {[dict size [dict get $pins $pin]] != 3} {
        fail "$pin is missing at some corner"
        continue
    }
    set result "pass"
    set fields {}
    foreach corner {slow typical fast} {
        lassign [dict get $pins $pin $corner] arrival slew
        if {![string is double -strict $arrival] || abs($arrival) > 1e6 || $slew <= 0.0} {
            set result "FAIL"
            fail "$pin has no clock arrival at the $corner corner"
        }
    }
    foreach corner {slow fast} {
        set arrival [lindex [dict get $pins $pin $corner] 0]
        set offset  [expr {$arrival - [dict get $means $corner core_clk]}]
        lappend fields $arrival $offset
        lassign [dict get $sram_spans $corner] low high
        dict set sram_spans $corner [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    }
    set slew [lindex [dict get $pins $pin typical] 1]
    if {$slew > $slew_limit} {
        set result "FAIL"
        fail [format "%s slew %.1f ps at the typical corner, limit %.0f" $pin $slew $slew_limit]
    }
    note [format "%-48s %10.1f %10.1f %10.1f %10.1f %9.1f  %s" $pin {*}$fields $slew $result]
}
note ""
foreach corner {slow fast} {
    lassign [dict get $sram_spans $corner] low high
    set skew [expr {$high - $low}]
    set message [format "%s core_clk skew with the SRAM clock pins %.1f ps, limit %.0f" $corner $skew $skew_limit]
    if {$skew > $skew_limit} {
        fail $message
    } else {
        note "PASS $message"
    }
}

finish
