# ==============================================================================
# vendace_mrl_shift.sdc : scan shift mode constraints (ps, fF)
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Every clock comes from the tester at 10 ns in shift.
foreach clock {core_clk ring_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    create_clock -name $clock -period 10000 [get_ports $clock]
}

set_clock_uncertainty -setup 300.0 [all_clocks]
set_clock_uncertainty -hold  10.0  [all_clocks]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------

set clock_ports [get_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are characterized at the typical corner only, so their own
# delays carry twice the derate of the standard cells.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift holds scan_en high, so every scan flop takes its scan input and every
# clock gate passes the clock, and test_mode high, so each reset port bypasses
# its synchronizer and the resets follow the ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Receive slices, rx_clk0 to rx_clk3 (west)
# ------------------------------------------------------------------------------

# The functional budget is kept in shift, counted from the registers' mean
# arrival like the other ports, since no eye is sampled at 10 ns.
foreach k {0 1 2 3} {
    set slice_inputs [get_ports [list rx_data${k}* rx_valid$k rx_marker$k]]
    set lane_edge    [at_mean_arrival rx_clk$k]
    set_input_delay {*}$lane_edge -min 60  $slice_inputs
    set_input_delay {*}$lane_edge -max 450 $slice_inputs
}

# ------------------------------------------------------------------------------
# Response, link control and DFI, core_clk (west and east)
# ------------------------------------------------------------------------------

set core_edge [at_mean_arrival core_clk]

set core_outputs [get_ports -filter "direction == output" {rsp_* lnk_* dfi_*}]
set_output_delay {*}$core_edge -min 0   $core_outputs
set_output_delay {*}$core_edge -max 400 $core_outputs

set dfi_inputs [get_ports {dfi_rddata[*] dfi_rddata_valid}]
set_input_delay {*}$core_edge -min 0   $dfi_inputs
set_input_delay {*}$core_edge -max 445 $dfi_inputs

# ------------------------------------------------------------------------------
# Register ring, ring_clk (south)
# ------------------------------------------------------------------------------

set ring_edge [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_edge -min 0    [get_ports ring_in_*]
set_input_delay  {*}$ring_edge -max 2000 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -min 0    [get_ports ring_out_*]
set_output_delay {*}$ring_edge -max 2000 [get_ports ring_out_*]

# ------------------------------------------------------------------------------
# Scan ports (south)
# ------------------------------------------------------------------------------

# The tester drives scan_in 4.0 ns after its clock edge and samples scan_out
# 4.0 ns before the next one. Chains 0 to 10 shift on core_clk, 11 to 14 on
# rx_clk0 to rx_clk3 and 15 on ring_clk.
set chain_clocks {
    core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
    core_clk core_clk core_clk rx_clk0  rx_clk1  rx_clk2  rx_clk3  ring_clk
}
for {set chain 0} {$chain < 16} {incr chain} {
    set chain_edge [at_mean_arrival [lindex $chain_clocks $chain]]
    set_input_delay  {*}$chain_edge -min 0    [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$chain_edge -max 4000 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_edge -min 0    [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_edge -max 4000 [get_ports "scan_out\[$chain\]"]
}

# ------------------------------------------------------------------------------
# Reset ports
# ------------------------------------------------------------------------------

# Every reset port is asynchronous. In shift it passes the bypass mux to the
# retiming flops, so its paths are bounded from the port and hold is not
# checked. The zero input delay on its own clock only anchors the bound.
set reset_clocks {
    core_rst_n core_clk  ring_rst_n ring_clk
    rx_rst_n0  rx_clk0   rx_rst_n1  rx_clk1
    rx_rst_n2  rx_clk2   rx_rst_n3  rx_clk3
}
dict for {port clock} $reset_clocks {
    set_input_delay -clock $clock 0 [get_ports $port]
}
set reset_ports [get_ports [dict keys $reset_clocks]]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# A crossing exception that names no register would cover every path.
proc registers_named {pattern {except ""}} {
    set cells {}
    foreach cell [all_registers -cells] {
        set name [get_full_name $cell]
        if {$except ne "" && [string match "*$except*" $name]} continue
        if {[string match $pattern $name]} {
            lappend cells $cell
        }
    }
    if {[llength $cells] == 0} {
        error "no register matches $pattern"
    }
    return $cells
}

# The chains never cross a domain, but the functional crossings stay bounded in
# shift, because all six clocks share one waveform here and would otherwise be
# timed as one domain.

# Gray write pointers into the core. Each bit's data path to its first
# synchronizer flop is held to 500 ps, as in func. The bound is on each bit
# alone and does not hold the bit-to-bit spread to any smaller figure; the
# crossing report measures the spread after routing.
set lane_clocks [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set gray_first  [registers_named *u_sync_write_pointer*stage1*]
set_max_delay 500 -ignore_clock_latency -from $lane_clocks -to $gray_first
set_false_path -hold -from $lane_clocks -to $gray_first

# Every other two-flop synchronizer (reset handshakes, ring request and
# acknowledge, reset indications) samples a level that is held for many
# cycles, so its first stage is bounded to 1 ns.
# Each group is named with the clocks it samples from, so the scan path into
# a first stage from its own domain keeps its hold check. Write-side reset
# levels and ring request levels come into the core first.
set core_first [concat [registers_named *u_sync_write_reset*stage1*] \
                       [registers_named u_sync_ring_to_core*stage1*]]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {rx_clk* ring_clk}] -to $core_first
set_false_path -hold -from [get_clocks {rx_clk* ring_clk}] -to $core_first

# Read-side reset level into each lane domain
set lane_first [registers_named *u_sync_read_reset*stage1*]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_first
set_false_path -hold -from [get_clocks core_clk] -to $lane_first

# Acknowledge and core reset indication into the ring domain
set ring_first [registers_named u_sync_core_to_ring*stage1*]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $ring_first
set_false_path -hold -from [get_clocks core_clk] -to $ring_first

# Elastic buffer entries are read in the core only after their pointer step
# has passed two synchronizer flops, so the data needs just a bound.
set buffer_entries [registers_named *u_rx_slice*g_entry*entry*]
set_max_delay 1000 -ignore_clock_latency -from $buffer_entries -to [get_clocks core_clk]
set_false_path -hold -from $buffer_entries -to [get_clocks core_clk]

# Register access fields held by the ring node while its request is high
set ring_registers [registers_named u_ring_node.*]
set_max_delay 1000 -ignore_clock_latency -from $ring_registers -to [get_clocks core_clk]
set_false_path -hold -from $ring_registers -to [get_clocks core_clk]

# Read data and status held by the registers while the acknowledge is high
set core_registers [registers_named u_registers.*]
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to [get_clocks ring_clk]
set_false_path -hold -from $core_registers -to [get_clocks ring_clk]
