#!/bin/bash
# =============================================================================
# run_gray_pointer_test.sh : build and run the Gray pointer test
# =============================================================================
# Extra arguments go to the simulation, e.g. +plain_code.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/tests/gray_pointer_test
mkdir -p "$work"

command -v iverilog >/dev/null || { echo "FAIL gray_pointer_test: iverilog not found"; exit 1; }

iverilog -g2012 -s gray_pointer_test -o "$work/gray_pointer_test.vvp" \
  "$root/rtl/vendace_pkg.sv" "$root/rtl/synchronizer.sv" "$root/rtl/clock_gate.sv" \
  "$root/rtl/rx_slice.sv" "$root/tests/gray_pointer_test.sv" > "$work/build.log" 2>&1 \
  || { cat "$work/build.log"; echo "FAIL gray_pointer_test: build"; exit 1; }

log=$work/run.log
timeout 300 vvp -n "$work/gray_pointer_test.vvp" "$@" > "$log" 2>&1 || { cat "$log"; exit 1; }
cat "$log"
grep -q "^PASS gray_pointer_test" "$log"
