# ==============================================================================
# vendace_mrl_1ghz_low_power.limits.toml : the sign-off limits of the 1.0 GHz
# grade with its power recovered
# ==============================================================================

# The same block as the 1.0 GHz grade, with the same function, clocks, port
# budgets and outline, and one more goal: total power at most 95 mW on the
# workload at TT, against 127.3 mW for the grade as released (release 2.0,
# run 14). Every other limit is the grade's, in the same absolute figures.

kind = "block"
kit  = "asap7"

# Planned size is about 50,000 cells. This ceiling is twice that, because
# synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 2

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 1.0

# core_clk at 1.0 GHz, setup uncertainty 3% of the period
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.010, 0.0375]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name           = ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "ring_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Receive slices, valid 60 to 450 ps after rx_clk at the pin
[[timing.port]]
name     = ["rx_data*", "rx_valid*", "rx_marker*"]
modes    = ["func"]
input_ns = [0.060, 0.450]
against  = "pin"

# Response words and link control to the transmit adapter
[[timing.port]]
name      = ["rsp_*", "lnk_*"]
modes     = ["func"]
output_ns = [0.0, 0.400]

# DFI-style port to the channel controller
[[timing.port]]
name      = ["dfi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.400]

# Register ring
[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Clock sources
[[timing.port]]
name   = ["core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

# Every other port
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

[routing]
top_layer = "M7"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Macro power beside Liberty: 4 mW a two-port and 3 mW a single-port at
# 0.9 GHz, scaled with the clock to 1.0 GHz and rounded up. Power is taken
# over the whole random-read workload run, as for the grade.
[power]
workload = "test=workload"
macro_mw.fakeregfile_128x64 = 4.45
macro_mw.fakeram7_64x256    = 3.34
macro_mw.fakeram_256x64     = 3.34

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# One 64-byte completion every four core cycles on random reads, with the
# default timing set in core cycles, as for the 0.9 GHz block
[[goal]]
figure = "bench_cycles_per_completion"
max    = 4.0

# DFI read data to its response word, when oldest
[[goal]]
figure = "bench_max_read_to_response_cycles"
max    = 6

# The outline of the 0.9 GHz block, so that the grade takes the same place
# on the chip: a die of 129.6 by 259.2 um, twice as tall as wide
[[goal]]
figure = "die_area_um2"
min    = 33592.0
max    = 33593.0

# Total power on the workload at TT, at most 95 mW, a quarter below the
# grade's. The SRAMs' fixed power above (45.6 mW in all) is part of it.
[[goal]]
figure = "power_mw"
max    = 95.0
