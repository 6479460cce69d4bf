# ==============================================================================
# vendace_mrl_1ghz_low_power.toml : sign-off of release 2.3, SRAM clocks gated
# ==============================================================================

include = ["signoff/vendace_mrl_1ghz_low_power.limits.toml", "signoff/vendace_mrl_bumps.toml"]
design  = "build/low_power/design.json"

# The design is the gated copy of the sources (release 1.2's patched copy with
# patches/low_power.patch, patches/mends_rtl.patch and
# patches/deskew_search.patch) with core_clk at the grade's period, and its
# bench is release 1.2's testbench copy with the mends' and search runs
# (patches/mends_bench.patch), of which sign-off runs the twelve runs of
# release 1.2's copy. The flow's result is the low_power variant and the
# closing ECO's the low_power_eco variant, both from release 2.3's own
# synthesis.
[vars]
variant = "low_power_eco"

[files]
synth = "build/flow/results/asap7/vendace_mrl/low_power/1_2_yosys.v"
odb   = "build/flow/results/asap7/vendace_mrl/$variant/6_final.odb"
gds   = "build/flow/results/asap7/vendace_mrl/$variant/6_final.gds"

# ------------------------------------------------------------------------------
# Drop-in frame
# ------------------------------------------------------------------------------

# Release 2.3 takes release 1.1's place on the chip. Its pin frame (die, rows
# and pins) is written from release 1.1's final database and committed.
[frozen]
start  = "frame/release_1_1/vendace_mrl_frame.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.3 is a drop-in for release 1.1: same outline, pins, power pins and pin order"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/low_power/constraints/vendace_mrl_1ghz_low_power_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vendace_mrl_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets in shift
# ------------------------------------------------------------------------------

# The shift constraints keep the functional port budgets, so they are held to
# the same figures in that mode. In shift the slice inputs count from the
# registers' mean arrival like every other port.
[[timing.port]]
name     = ["rx_data*", "rx_valid*", "rx_marker*"]
modes    = ["shift"]
input_ns = [0.060, 0.450]

[[timing.port]]
name      = ["rsp_*", "lnk_*"]
modes     = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["dfi_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The tester's budget is 4 ns each way at the 10 ns shift period. In func the
# chains are idle and their ports only need a bound.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]


[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# In shift, test_mode passes each reset port around its synchronizer to the
# retiming flops, so the reset scheme does not hold there.
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "rx_rst_n*", "ring_rst_n"]
reason = "test_mode bypasses the reset synchronizers in shift, and the tester holds the reset ports inactive while it shifts"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "rx_rst_n*", "ring_rst_n"]
reason = "each reset port asserts its own reset synchronizer and reaches nothing else"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_slice*.write_gray"]
reason = "elastic-buffer write pointer, Gray coded so that one bit changes a step"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_slice*.write_in_reset", "u_rx_slice*.in_reset"]
reason = "reset handshake levels of the elastic buffers, held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.req", "u_registers.ack"]
reason = "four-phase register request and acknowledge levels"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.ring_reset", "u_registers.core_reset"]
reason = "ring and core reset indications, levels held for the whole reset"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_slice*.g_entry*.entry"]
reason = "buffer entries are read only after the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.req_write", "u_ring_node.req_address", "u_ring_node.req_wdata"]
reason = "request fields are held by the ring node while its request level is high"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.ack_rdata", "u_registers.ack_status"]
reason = "read data and status are held by the registers while the acknowledge is high"
