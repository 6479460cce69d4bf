#!/bin/bash
# =============================================================================
# run_four_state.sh : four-state reset simulation in Icarus
# =============================================================================
# Usage: tests/run_four_state.sh [NETLIST] [+reset_cycles=N] [+float_reset=core]

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/tests/four_state
mkdir -p "$work"

fail() {
  echo "FAIL four_state: $*"
  exit 1
}

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

netlist=""
if [ $# -gt 0 ] && [ "${1#+}" = "$1" ]; then
  netlist=$1
  shift
fi

for tool in iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done

sources=("$root/tests/four_state_tb.sv" "$root"/rtl/macros/*.sv)
flags=(-g2012 -s four_state_tb)
if [ -z "$netlist" ]; then
  sources+=("$root/rtl/vendace_pkg.sv")
  for file in "$root"/rtl/*.sv; do
    [ "$file" = "$root/rtl/vendace_pkg.sv" ] || sources+=("$file")
  done
  label=rtl
else
  [ -f "$netlist" ] || fail "netlist $netlist not found"
  kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
  [ -d "$kit" ] || fail "ASAP7 cell models not found (FLOW_HOME is '${FLOW_HOME:-}')"

  # The kit models only the R cells. The L and SL cells get renamed copies in
  # the build folder, and cells with a model under tests/models are left out.
  own=$(cat "$root"/tests/models/*.v 2>/dev/null | sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p')
  mkdir -p "$work/cells"
  for variant in R L SL; do
    for file in AO INVBUF OA SEQ SIMPLE; do
      source=$(ls "$kit"/asap7sc7p5t_${file}_RVT_*.v 2>/dev/null | head -n 1)
      [ -f "$source" ] || fail "no ASAP7 model file for $file"
      script="s/_ASAP7_75t_R\b/_ASAP7_75t_${variant}/g"
      for cell in $own; do
        script="$script;/^module ${cell} /,/^endmodule/d"
      done
      sed "$script" "$source" > "$work/cells/${file}_${variant}.v" || fail "cannot prepare $source"
      sources+=("$work/cells/${file}_${variant}.v")
    done
  done
  sources=("$root/rtl/vendace_pkg.sv" "${sources[@]}" "$netlist")
  [ -n "$own" ] && sources+=("$root"/tests/models/*.v)
  flags+=(-gspecify -Wno-timescale)
  label=netlist
fi
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
done

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

iverilog "${flags[@]}" -o "$work/$label.vvp" "${sources[@]}" > "$work/$label.build.log" 2>&1 \
  || { tail -30 "$work/$label.build.log"; fail "build of the $label"; }

log=$work/$label.run.log
timeout 900 vvp -n "$work/$label.vvp" "$@" > "$log" 2>&1
status=$?
tail -20 "$log"
[ $status -eq 0 ] || fail "vvp exited with $status on the $label"
grep -q -e "^FAIL" -e "^ERROR" -e "internal error" "$log" && fail "$label"
grep -q "^PASS four_state_tb" "$log" || fail "$label"
echo "PASS four_state: $label"
