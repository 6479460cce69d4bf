# ==============================================================================
# vendace_mrl.toml : sign-off configuration of the block
# ==============================================================================

include = "signoff/vendace_mrl.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/vendace_mrl/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/vendace_mrl/base/6_final.odb"
gds   = "build/flow/results/asap7/vendace_mrl/base/6_final.gds"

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
sdc  = ["constraints/vendace_mrl_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vendace_mrl_shift.sdc"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"
