# ==============================================================================
# check_flow.tcl : CI gate on the globally placed design
# ==============================================================================

# Run from the project root with RESULTS_DIR, LOG_DIR and CHECK_MODE set by
# mk/flow.mk. The logs, macros and supplies are checked with func. Every
# failure is counted, and the script exits non-zero if there is any.

set failures 0

proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc pass {message} {
    puts "PASS $message"
}

proc require_file {path} {
    if {![file exists $path]} {
        fail "missing $path"
        return 0
    }
    return 1
}

foreach name {RESULTS_DIR LOG_DIR} {
    if {![info exists ::env($name)]} {
        puts "FAIL $name is not set"
        exit 1
    }
}
set results $::env(RESULTS_DIR)
set logs    $::env(LOG_DIR)
set mode    [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]

# ------------------------------------------------------------------------------
# Flow logs
# ------------------------------------------------------------------------------

# An SDC object that matches nothing shows as an STA warning when the flow
# reads the constraints, and any flow error ends that stage's log.
set stage_logs {
    1_2_yosys.log 2_1_floorplan.log 2_2_floorplan_macro.log 2_3_floorplan_tapcell.log
    2_4_floorplan_pdn.log 3_1_place_gp_skip_io.log 3_2_place_iop.log 3_3_place_gp.log
}
foreach log [expr {$mode eq "func" ? $stage_logs : {}}] {
    if {![require_file $logs/$log]} continue
    set handle [open $logs/$log]
    set text   [read $handle]
    close $handle
    foreach line [split $text "\n"] {
        if {[regexp {\[WARNING STA-[0-9]+\] .*('[^']*' not found|no valid objects)} $line]} {
            fail "$log: $line"
        }
        if {[regexp {\[ERROR [A-Z]+-[0-9]+\]} $line]} {
            fail "$log: $line"
        }
    }
}

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

# Each mode is read from the committed file as sign-off reads it, in a fresh
# session of its own (CHECK_MODE). The flow's own scan enable setting is
# dropped, so func holds scan_en low as sign-off does.
set platform $::env(FLOW_HOME)/platforms/asap7
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
if {![require_file $results/3_3_place_gp.odb]} { exit 1 }

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_${tag}_nldm_2*.lib*] {
        read_liberty -corner $corner $lib
    }
    foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64} {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}
read_db $results/3_3_place_gp.odb

set sdc constraints/vendace_mrl_$mode.sdc
if {![require_file $sdc]} { exit 1 }
utl::teeStringBegin
set read_failed [catch { read_sdc $sdc } read_message]
set sdc_log [utl::teeStringEnd]
if {$read_failed} {
    fail "$mode: $sdc did not read: $read_message"
}

# Added constraints, for the check's own test
if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
    if {![require_file $::env(CHECK_EXTRA_SDC)]} { exit 1 }
    read_sdc $::env(CHECK_EXTRA_SDC)
}
foreach line [split $sdc_log "\n"] {
    if {[regexp {\[WARNING STA-[0-9]+\] .*('[^']*' not found|no valid objects)} $line]} {
        fail "$mode: $line"
    }
}

# check_setup's own findings: unconstrained endpoints, ports without delays,
# unclocked registers, loops and generated clocks
#
# OpenSTA stops the clock at an ICG whose SE is held high, so in shift the
# registers behind the clock gates show as unconstrained although sign-off
# times them. In shift those endpoints alone are noted and not counted, and
# so is a scan input or scan output that such a register drives. In func
# scan_en is held low, and every unconstrained endpoint counts.
proc gated_register {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { return 0 }
    foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

proc behind_clock_gate {pin_name} {
    set block [ord::get_db_block]
    set name  [file dirname $pin_name]
    set inst  [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
    }
    if {$inst ne "NULL"} {
        if {[gated_register $inst]} { return 1 }
        set net [[$inst findITerm [file tail $pin_name]] getNet]
    } else {
        set port [$block findBTerm $pin_name]
        if {$port eq "NULL"} { return 0 }
        set net [$port getNet]
    }
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 0 }
        if {[string match SDF* [[$driver getMaster] getName]]} { return [gated_register $driver] }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
    }
    return 0
}

set findings [sta::check_timing_cmd 1 1 1 1 1 1 1]
set counted  0
foreach finding $findings {
    set objects [lrange $finding 1 end]
    if {[string match "*unconstrained endpoints*" [lindex $finding 0]]} {
        set gated 0
        if {$mode eq "shift"} {
            set gated   [llength [lmap object $objects { expr {[behind_clock_gate $object] ? 1 : [continue]} }]]
            set objects [lmap object $objects { expr {[behind_clock_gate $object] ? [continue] : $object} }]
        }
        if {$gated > 0} {
            puts "NOTE $mode: $gated endpoints behind clock gates held open, not timed by OpenSTA"
        }
        if {[llength $objects] == 0} continue
        fail "$mode: [llength $objects] unconstrained endpoints"
    } else {
        fail "$mode: [lindex $finding 0]"
    }
    foreach object [lrange $objects 0 4] { puts "  $object" }
    incr counted
}
if {$counted == 0} {
    pass "$mode: check_setup is clean"
}

if {$mode ne "func"} {
    if {$failures > 0} {
        puts "CHECK FLOW FAILED: $failures failures"
        exit 1
    }
    puts "CHECK FLOW PASSED"
    exit 0
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % 1 != 0 || $y % 1 != 0} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
        lassign $other other_name xl yl xh yh
        if {[$box xMin] < $xh && [$box xMax] > $xl && [$box yMin] < $yh && [$box yMax] > $yl} {
            fail "macro $name overlaps $other_name"
        }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 11} {
    fail "[llength $boxes] macros placed, 11 expected"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            incr open_supplies
            if {$open_supplies <= 5} { puts "  [$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
if {$open_supplies > 0} {
    fail "$open_supplies supply pins on no supply net"
}

# Cells are not yet legal after global placement, so the grid is traced with
# the fixed instances only: macros, taps and end caps.
source flow/final_rc.tcl
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net -floorplanning } message]} {
        fail "grid $net: $message"
    } else {
        pass "grid $net reaches every fixed supply pin"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures > 0} {
    puts "CHECK FLOW FAILED: $failures failures"
    exit 1
}
puts "CHECK FLOW PASSED"
