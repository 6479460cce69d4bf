#!/usr/bin/env python3
# ==============================================================================
# gate_lockstep.py : gated register files against ungated twins, all runs
# ==============================================================================
#
#   gate_lockstep.py GATED_RTL_DIR TB_DIR WORK_DIR CASE
#
# Builds the bench on a copy of the gated RTL in which every reorder-buffer
# register file has an ungated twin, clocked by core_clk with the same pins,
# and asserts at every edge that the two give the same read data. CASE names
# an edit of the gated wrappers:
#
#   none          the wrappers as they are
#   test_enable   every read gate's test enable held at 1 (always open)
#   read_enable   every macro's ren_in held at 1
#   gate_shut     every read gate's enable held at 0, which must fail
#
# A case passes when all twelve runs end in BENCH PASS without a failed
# assertion, and gate_shut passes when the twins disagree.

import pathlib
import re
import shutil
import subprocess
import sys

RUNS = ["workload", "mixed", "crc_replay", "skew", "core_reset", "rx_reset", "ring", "write_collide",
        "ingress_latency", "malformed", "restart", "turnaround"]

EDITS = {
    "none":        [],
    "test_enable": [("    .enable      (read_clock_enable),\n    .test_enable (scan_en),",
                     "    .enable      (read_clock_enable),\n    .test_enable (1'b1),")],
    "read_enable": [("    .ren_in    (read_enable),", "    .ren_in    (1'b1),")],
    "gate_shut":   [("    .enable      (read_clock_enable),", "    .enable      (1'b0),")],
}

TWIN = '''
  // Ungated twin with the same pins, compared at every edge
  logic [63:0] twin_data;

  fakeregfile_128x64 u_twin (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (twin_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  always @(negedge clk) begin
    assert (read_data === twin_data) else $error("LOCKSTEP %m read data %h, ungated twin %h", read_data, twin_data);
  end

endmodule'''

rtl_dir, tb_dir, work_dir = (pathlib.Path(argument) for argument in sys.argv[1:4])
case = sys.argv[4]
if case not in EDITS:
    sys.exit(f"gate_lockstep: unknown case {case}")

# ------------------------------------------------------------------------------
# Copy with twins and the case's edit
# ------------------------------------------------------------------------------

copy = work_dir / "rtl"
shutil.rmtree(work_dir, ignore_errors=True)
shutil.copytree(rtl_dir, copy)
wrapper = copy / "sram_rob_bank.sv"
text = wrapper.read_text()
for old, new in EDITS[case]:
    if text.count(old) != 1:
        sys.exit(f"gate_lockstep: edit of case {case} does not apply to {wrapper}")
    text = text.replace(old, new)
if text.count("endmodule") != 1:
    sys.exit(f"gate_lockstep: {wrapper} is not one module")
wrapper.write_text(text.replace("endmodule", TWIN.lstrip("\n")))

# ------------------------------------------------------------------------------
# Bench and runs
# ------------------------------------------------------------------------------

sources = [copy / "vendace_pkg.sv"] + sorted(p for p in copy.glob("*.sv") if p.name != "vendace_pkg.sv")
sources += sorted(pathlib.Path("rtl/macros").glob("*.sv"))
bench = ["vendace_tb_pkg.sv", "tb_lane_driver.sv", "tb_far_side.sv", "tb_dram.sv", "tb_ring_host.sv",
         "tb_response_checker.sv", "vendace_mrl_tb.sv"]
sources += [tb_dir / name for name in bench]
build = subprocess.run(
    ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps",
     "--top-module", "vendace_mrl_tb", "-j", "4", "--Mdir", str(work_dir / "obj"),
     "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "-o", "../bench"] + [str(p) for p in sources],
    capture_output=True, text=True)
if build.returncode:
    sys.exit(f"gate_lockstep: bench build failed\n{build.stdout[-3000:]}{build.stderr[-3000:]}")

disagreed = []
failed = []
for name in RUNS:
    run = subprocess.run([str(work_dir / "bench"), f"+test={name}", "+period_ns=1.0"],
                         capture_output=True, text=True, timeout=300)
    log = run.stdout + run.stderr
    (work_dir / f"{name}.log").write_text(log)
    judged = [line for line in log.splitlines() if not line.startswith("- ")]
    if "LOCKSTEP" in log:
        disagreed.append(name)
    elif run.returncode or judged[-1:] != ["BENCH PASS"] or "Assertion failed" in log:
        failed.append(name)
    print(f"{case:<12} {name:<16} {'twins disagree' if name in disagreed else judged[-1] if judged else 'no output'}")

if case == "gate_shut":
    if not disagreed:
        sys.exit(f"gate_lockstep: case {case} FAILED, the twins never disagreed")
    print(f"gate_lockstep: case {case} PASSED, the twins disagreed in {len(disagreed)} of {len(RUNS)} runs")
elif disagreed or failed:
    sys.exit(f"gate_lockstep: case {case} FAILED, twins disagree in {disagreed}, other failures in {failed}")
else:
    print(f"gate_lockstep: case {case} PASSED, the gated register files read as their ungated twins in all {len(RUNS)} runs")
