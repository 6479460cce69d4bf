# ==============================================================================
# vendace_mrl_func.sdc : functional mode constraints (ps, fF)
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
foreach k {0 1 2 3} {
    create_clock -name rx_clk$k -period 1250 -waveform {0 625} [get_ports rx_clk$k]
}

set_clock_uncertainty -setup 33.4  [get_clocks core_clk]
set_clock_uncertainty -setup 37.5  [get_clocks rx_clk*]
set_clock_uncertainty -setup 120.0 [get_clocks ring_clk]
set_clock_uncertainty -hold  10.0  [all_clocks]

# Duty-cycle error of the recovered clocks
# The PHY holds each lane clock to 50% +-5%, so the falling edge that captures
# the slice inputs may sit 62.5 ps off the middle of the cycle. Only transfers
# between the two edges carry it, on top of the clock's own uncertainty.
foreach k {0 1 2 3} {
    set_clock_uncertainty -rise_from rx_clk$k -fall_to rx_clk$k -setup 100.0
    set_clock_uncertainty -rise_from rx_clk$k -fall_to rx_clk$k -hold  72.5
    set_clock_uncertainty -fall_from rx_clk$k -rise_to rx_clk$k -setup 100.0
    set_clock_uncertainty -fall_from rx_clk$k -rise_to rx_clk$k -hold  72.5
}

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

# test_mode is low in functional operation. Held here, the reset bypass muxes
# pass only the synchronized resets.
#
# scan_en is low in functional operation and changes only while the clocks are
# stopped, so sign-off holds it low. The flow sets FLOW_SCAN_ENABLE_FREE to
# time the chain paths for hold repair. scan_en then reaches every flop in all
# six domains and is bounded to one core cycle from the port.
#
# The flow leaves test_mode free as well. A port under case analysis gets no
# input buffer and its net no repair, and the net runs to the reset
# synchronizers of all six domains. It is static in every mode, so its paths
# are not timed in the flow.
if {[info exists ::env(FLOW_SCAN_ENABLE_FREE)]} {
    set_input_delay -clock core_clk 0 [get_ports scan_en]
    set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
    set_false_path -from [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Receive slices, rx_clk0 to rx_clk3 (west)
# ------------------------------------------------------------------------------

# Slice data is valid 60 to 450 ps after rx_clkK at the pin and is captured on
# the falling edge, so the delays count from the clock port, not the tree.
foreach k {0 1 2 3} {
    set slice_inputs [get_ports [list rx_data${k}* rx_valid$k rx_marker$k]]
    set_input_delay -clock rx_clk$k -min 60  $slice_inputs
    set_input_delay -clock rx_clk$k -max 450 $slice_inputs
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

# Chains 0 to 10 shift on core_clk, 11 to 14 on rx_clk0 to rx_clk3 and 15 on
# ring_clk. In functional operation the scan ports only need a bound, and
# 100 ps leaves a lane chain's first flop, which captures on the falling
# edge, half a cycle for the wire from the south edge to its slice.
set chain_clocks {
    core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk
    core_clk core_clk core_clk rx_clk0  rx_clk1  rx_clk2  rx_clk3  ring_clk
}
for {set chain 0} {$chain < 16} {incr chain} {
    set chain_edge [at_mean_arrival [lindex $chain_clocks $chain]]
    set_input_delay  {*}$chain_edge -min 0   [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$chain_edge -max 100 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_edge -min 0   [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_edge -max 100 [get_ports "scan_out\[$chain\]"]
}

# ------------------------------------------------------------------------------
# Reset ports
# ------------------------------------------------------------------------------

# Every reset port is asynchronous and asserts its synchronizer directly, so
# its paths are bounded from the port and removal is not checked. The zero
# input delay on its own clock only anchors the bound.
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

# Gray write pointers into the core. Each bit's data path to its first
# synchronizer flop is held to 500 ps, so the bits of one step arrive within
# 500 ps of each other, under one core period at either grade. The bound is
# on each bit alone and does not hold the bit-to-bit spread to any smaller
# figure; the crossing report measures the spread after routing.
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
