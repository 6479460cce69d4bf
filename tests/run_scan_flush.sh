#!/bin/bash
# =============================================================================
# run_scan_flush.sh : scan shift through every chain, Icarus
# =============================================================================
# Usage: tests/run_scan_flush.sh [DATABASE]

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${SCAN_WORK:-$root/build/tests/scan_flush}
report=${REPORT_DIR:-$root/build/reports}/scan_flush.txt
mkdir -p "$work" "$(dirname "$report")"
rm -f "$report"

fail() {
  echo "FAIL scan_flush: $*" | tee -a "$report"
  exit 1
}

database=${1:-${CHECK_ODB:-$root/build/flow/results/asap7/vendace_mrl/base/6_final.odb}}
[ -f "$database" ] || fail "database $database not found"
for tool in openroad iverilog vvp timeout perl; do
  command -v $tool >/dev/null || fail "$tool not found"
done
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
[ -d "$kit" ] || fail "ASAP7 cell models not found (FLOW_HOME is '${FLOW_HOME:-}')"

# -----------------------------------------------------------------------------
# Netlist and chains
# -----------------------------------------------------------------------------

echo "database $database" > "$report"
rm -f "$work/netlist.v" "$work/chains.hex"
SCAN_ODB=$database SCAN_NETLIST=$work/netlist.v SCAN_TABLE=$work/chains.hex \
  timeout 900 openroad -no_init -threads 4 -exit "$root/tests/scan_chains.tcl" > "$work/chains.log" 2>&1
status=$?
grep -E "^(chain|FAIL)" "$work/chains.log" | tee -a "$report"
[ $status -eq 0 ] || fail "chain trace exited with $status"
[ "$(wc -l < "$work/chains.hex")" -eq 16 ] || fail "chain table does not hold 16 chains"

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# The kit models only the R cells, so the L and SL cells get renamed copies.
# Their timing checks are removed and the delayed inputs tied to the pins,
# and taps and fill come from the kit's empty modules. Every flop output gets
# 20 ps, longer than any zero-delay chain of clock buffers and gates, so that
# no shift races its own clock.
own=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$root"/tests/models/*.v)
mkdir -p "$work/cells"
sources=()
for variant in R L SL; do
  for file in AO INVBUF OA SEQ SIMPLE empty; do
    source=$(ls "$kit"/asap7sc7p5t_${file}_RVT_*.v "$kit"/$file.v 2>/dev/null | head -n 1)
    [ -f "$source" ] || fail "no ASAP7 model file for $file"
    target=$work/cells/${file}_${variant}.v
    script="s/_ASAP7_75t_R\b/_ASAP7_75t_${variant}/g"
    for cell in $own; do
      script="$script;/^module ${cell} /,/^endmodule/d"
    done
    sed "$script" "$source" \
      | perl -0pe 's/\bspecify\b.*?\bendspecify\b//sg;
                   s/^(\s*)wire\s+(delayed_[^;]*);/$1."wire $2;".join("", map { my $n = $_; $n =~ s|^delayed_||; " assign $_ = $n;" } grep { !m|__| } split(m|\s*,\s*|, $2))/gme;
                   s/\bbuf\s*\((QN?),\s*(int_fwire_IQN?)\)/buf #0.02 ($1, $2)/g' > "$target" \
      || fail "cannot prepare $source"
    sources+=("$target")
  done
done

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

iverilog -g2012 -s scan_flush_tb -Wno-timescale -o "$work/scan_flush.vvp" \
  "$root/tests/scan_flush_tb.sv" "${sources[@]}" "$root"/tests/models/*.v \
  "$root"/rtl/macros/*.sv "$work/netlist.v" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "bench did not build"; }

timeout 1800 vvp -n "$work/scan_flush.vvp" +chains="$work/chains.hex" > "$work/run.log" 2>&1
status=$?
grep -E "^(chain|ERROR|FAIL|PASS)" "$work/run.log" | tee -a "$report"
[ $status -eq 0 ] || fail "simulation exited with $status (124 is the time-out)"
grep -q "^PASS scan_flush_tb" "$work/run.log" || fail "chain mismatch"
echo "PASS scan_flush" | tee -a "$report"
