# ==============================================================================
# macro_pin_timing.tcl : SRAM pin hold and clock arrival, gate enable slack
# ==============================================================================

# One corner a session (MACRO_CORNER slow or fast), with the database in
# MACRO_ODB, its SPEF in MACRO_SPEF (else parasitics from placement) and the
# functional SDC in MACRO_SDC. Prints, for each SRAM, the worst hold slack at
# its input pins with the register that launches it and both clock arrivals,
# and the setup and hold slack at each SRAM clock gate's enable.

proc give_up {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {MACRO_CORNER MACRO_ODB MACRO_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { give_up "$name is not set" }
}
set corner $::env(MACRO_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach vt {R L SL} {
    foreach {family version} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        set lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}VT_${tag}_nldm_${version}.lib*]
        if {[llength $lib] != 1} { give_up "no $family ${vt}VT $tag Liberty file" }
        read_liberty $lib
    }
}
foreach macro {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(MACRO_ODB)
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)
read_sdc $::env(MACRO_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(MACRO_SPEF)] && $::env(MACRO_SPEF) ne ""} {
    read_spef $::env(MACRO_SPEF)
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# SRAM input pins, hold
# ------------------------------------------------------------------------------

puts [format "%-40s %9s %8s %8s  %s" "SRAM ($tag)" "hold (ps)" "launch" "capture" "from"]
foreach cell [get_cells -filter "ref_name =~ fake*" *] {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    sta::redirect_string_begin
    report_checks -to $inputs -path_delay min -format full
    set text [sta::redirect_string_end]
    if {![regexp {Startpoint: (\S+)} $text - start] || ![regexp {(-?[0-9.]+)\s+slack} $text - slack]} {
        give_up "no hold path into [get_full_name $cell]"
    }
    set launch_pins [get_pins -quiet "$start/CLK"]
    set launch [expr {[llength $launch_pins] ? [get_property $launch_pins arrival_min_rise] : 0.0}]
    set clock_pins [get_pins -of_objects $cell -filter "is_clock"]
    set capture [get_property [lindex $clock_pins 0] arrival_min_rise]
    puts [format "%-40s %9.1f %8.1f %8.1f  %s" [get_full_name $cell] $slack $launch $capture $start]
}

# ------------------------------------------------------------------------------
# Gate enables, setup and hold
# ------------------------------------------------------------------------------

puts [format "%-52s %10s %9s" "SRAM clock gate ($tag)" "setup (ps)" "hold (ps)"]
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
    if {![regexp {u_(read_|write_)?gate\.u_icg$} [get_full_name $cell]] || [string match u_rx_slice* [get_full_name $cell]]} continue
    set pin [get_pins [get_full_name $cell]/ENA]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
    puts [format "%-52s %10.1f %9.1f" [get_full_name $cell] $setup $hold]
}
