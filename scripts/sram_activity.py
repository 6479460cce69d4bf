#!/usr/bin/env python3
# ==============================================================================
# sram_activity.py : SRAM clock-enable activity and clock-pin power estimate
# ==============================================================================
#
# Builds the bench on a counting copy of the gated RTL, runs one test, and
# prints each SRAM clock pin's enabled fraction of core_clk cycles with the
# clock-pin power that the macros' Liberty gives after gating.
#
#   sram_activity.py GATED_RTL_DIR TB_DIR WORK_DIR [TEST] [PERIOD_NS]

import pathlib
import re
import shutil
import subprocess
import sys

# Energy of each clock edge at an SRAM clock pin (Liberty internal power)
EDGE_ENERGY_PJ = 1.345
EDGES_PER_CYCLE = 2

rtl_dir, tb_dir, work_dir = (pathlib.Path(argument) for argument in sys.argv[1:4])
test = sys.argv[4] if len(sys.argv) > 4 else "workload"
period_ns = float(sys.argv[5]) if len(sys.argv) > 5 else 1.0

# ------------------------------------------------------------------------------
# Counting copy
# ------------------------------------------------------------------------------

# Each wrapper gets counters of core_clk edges and of edges with each gate's
# enable high, printed when the run ends.
COUNTERS = {
    "sram_rob_bank.sv": ["read_clock_enable", "write_clock_enable"],
    "sram_write_buffer.sv": ["clock_enable"],
    "sram_request_table.sv": ["clock_enable"],
}

copy = work_dir / "rtl"
shutil.rmtree(work_dir, ignore_errors=True)
shutil.copytree(rtl_dir, copy)
for name, enables in COUNTERS.items():
    path = copy / name
    text = path.read_text()
    if "endmodule" not in text or any(enable not in text for enable in enables):
        sys.exit(f"sram_activity: {path} lacks a port named here")
    lines = ["  longint activity_cycles = 0;"]
    lines += [f"  longint activity_{enable} = 0;" for enable in enables]
    lines.append("  always @(posedge clk) begin")
    lines.append("    activity_cycles <= activity_cycles + 1;")
    lines += [f"    if ({enable}) activity_{enable} <= activity_{enable} + 1;" for enable in enables]
    lines.append("  end")
    report = " ".join(f"{enable}=%0d" for enable in enables)
    arguments = ", ".join(f"activity_{enable}" for enable in enables)
    lines.append(f'  final $display("ACTIVITY %m cycles=%0d {report}", activity_cycles, {arguments});')
    path.write_text(text.replace("endmodule", "\n".join(lines) + "\nendmodule"))

# ------------------------------------------------------------------------------
# Bench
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
    sys.exit(f"sram_activity: bench build failed\n{build.stdout[-3000:]}{build.stderr[-3000:]}")

run = subprocess.run([str(work_dir / "bench"), f"+test={test}", f"+period_ns={period_ns}"],
                     capture_output=True, text=True)
(work_dir / f"{test}.log").write_text(run.stdout + run.stderr)
lines = run.stdout.splitlines()
judged = [line for line in lines if not line.startswith(("- ", "ACTIVITY "))]
if judged[-1:] != ["BENCH PASS"] or run.returncode:
    sys.exit(f"sram_activity: run {test} did not pass, see {work_dir / (test + '.log')}")

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

pins = []
for line in lines:
    if not line.startswith("ACTIVITY "):
        continue
    fields = line.split()
    instance = fields[1].replace("vendace_mrl_tb.", "")
    values = dict(field.split("=") for field in fields[2:])
    cycles = int(values.pop("cycles"))
    for enable, count in values.items():
        pins.append((instance, enable, cycles, int(count)))
if len(pins) != 19:
    sys.exit(f"sram_activity: {len(pins)} SRAM clock enables counted, not 19")

full_mw = EDGE_ENERGY_PJ * EDGES_PER_CYCLE / period_ns
print(f"Run {test} at {period_ns} ns; a free-running SRAM clock pin draws {full_mw:.2f} mW")
print(f"{'instance':<44} {'enable':<20} {'cycles':>8} {'enabled':>8} {'fraction':>8} {'mW':>6}")
total = 0.0
for instance, enable, cycles, count in pins:
    fraction = count / cycles if cycles else 0.0
    power = full_mw * fraction
    total += power
    print(f"{instance:<44} {enable:<20} {cycles:>8} {count:>8} {fraction:>8.3f} {power:>6.2f}")
print(f"SRAM clock pins: {total:.2f} mW gated, {full_mw * len(pins):.2f} mW free-running")
