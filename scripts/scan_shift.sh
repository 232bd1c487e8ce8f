#!/bin/bash
set -u
cd "$(dirname "$0")/.."

top_netlist=${SCAN_TOP_NETLIST:-build/signoff/evb_top/layout/final.v}
band_netlist=${SCAN_BAND_NETLIST:-build/signoff/evb_band/layout/final.v}
band_report=${SCAN_BAND_REPORT:-build/evb_band/results/sky130hd/evb_band/base/scan_chains.txt}
top_report=${SCAN_TOP_REPORT:-build/evb_top/results/sky130hd/evb_top/base/scan_chains.txt}
out=${SCAN_OUT:-build/own/scan_shift}
extra=${SCAN_SHIFT_EXTRA:-}
limit=${SCAN_TIMEOUT:-1800}
kit=${PDK_ROOT:-}/sky130A/libs.ref
cells=$kit/sky130_fd_sc_hd/verilog
sram=$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

rm -rf "$out"
mkdir -p "$out"
failed=0

fail() {
  echo "FAIL $1"
  failed=1
}

finish() {
  if [ $failed -ne 0 ]; then
    echo "scan_shift: FAIL"
    exit 1
  fi
  echo "scan_shift: PASS"
  exit 0
}

# INPUTS
for tool in sta iverilog vvp; do
  command -v $tool >/dev/null || fail "inputs: $tool is missing"
done
for path in "$top_netlist" "$band_netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" $extra; do
  [ -s "$path" ] || fail "inputs: $path is missing"
done
[ $failed -eq 0 ] || finish
echo "PASS inputs: $top_netlist and $band_netlist${extra:+, with $extra}"

# CHAIN LENGTHS
# Measured by tracing each chain from scan_in to scan_out through the linked netlists.
SCAN_OUT=$out SCAN_TOP_NETLIST=$top_netlist SCAN_BAND_NETLIST=$band_netlist \
  timeout 600 sta -no_init -exit scripts/scan_trace.tcl >"$out/trace.log" 2>&1
status=$?
if [ ! -s "$out/chains.svh" ] || ! grep -q '^PASS chain\|^FAIL chain' "$out/trace.log"; then
  fail "trace: no chain traced, exit $status ($out/trace.log)"
  finish
fi
grep -E '^(PASS|FAIL) chain' "$out/trace.log" | sed 's/^\(PASS\|FAIL\) chain/\1 trace chain/'
[ $status -eq 0 ] || failed=1

# The flows' own stitch reports, where they exist, must give the same lengths.
compare_report() {
  local report=$1 copies=$2
  if [ ! -s "$report" ]; then
    echo "NOTE report: $report is missing, lengths rest on the trace alone"
    return
  fi
  while read -r _ _ port _ _ flops; do
    local index=${port//[^0-9]/}
    for ((copy = 0; copy < copies; copy++)); do
      local chain=$((copy * 2 + index))
      local traced
      traced=$(sed -n "s/^\(PASS\|FAIL\) chain $chain: .*, \([0-9]*\) flip-flops,.*/\2/p" "$out/trace.log")
      if [ "$traced" = "$flops" ]; then
        echo "PASS report chain $chain: $flops flip-flops, as in $report"
      else
        fail "report chain $chain: $flops flip-flops in $report, ${traced:-none} traced"
      fi
    done
  done < <(grep '^chain ' "$report")
}
compare_report "$band_report" 4
compare_report "$top_report" 1

# SIMULATION
# Icarus takes the model's mem[...] in a $display ahead of its declaration for a scope
# and stops, so a run-time copy declares mem first. VERBOSE is cleared because the
# pin registers shift random reads and writes into the macros.
awk '/^reg \[DATA_WIDTH-1:0\] +mem / {next} {print} /^ *output \[DATA_WIDTH-1:0\] dout1;/ {print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"}' "$sram" |
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' >"$out/sram_model.v"
if [ "$(grep -c 'reg \[DATA_WIDTH-1:0\] mem ' "$out/sram_model.v")" != 1 ]; then
  fail "model: the SRAM model's memory declaration was not moved"
  finish
fi

roots="-s scan_shift_tb"
for file in $extra; do
  roots+=" -s $(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$file" | head -n 1)"
done
# shellcheck disable=SC2086
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -I "$out" $roots -o "$out/scan_shift.vvp" \
  scripts/scan_shift_tb.sv $extra "$top_netlist" "$band_netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$out/sram_model.v" >"$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  fail "compile: iverilog exit $status: $(grep -m1 -i error "$out/compile.log")"
  finish
fi
# A port whose width differs between the levels means netlists that do not belong together.
mismatch=$(grep -c 'expects .* bit(s), given' "$out/compile.log")
if [ "$mismatch" -ne 0 ]; then
  fail "compile: $mismatch band ports differ in width from the top's nets: $(grep -m1 'expects .* bit(s), given' "$out/compile.log")"
else
  echo "PASS compile: $out/scan_shift.vvp"
fi

timeout "$limit" vvp -n "$out/scan_shift.vvp" >"$out/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) chain' "$out/sim.log" | sed 's/^\(PASS\|FAIL\) chain/\1 shift chain/'
if [ $status -eq 124 ]; then
  fail "shift: timed out after $limit s"
elif ! grep -q '^SHIFT PASS' "$out/sim.log"; then
  fail "shift: $(grep -m1 '^SHIFT' "$out/sim.log" || echo "no verdict, exit $status")"
else
  grep '^SHIFT PASS' "$out/sim.log" | sed 's/^SHIFT PASS: /PASS shift: /'
fi
finish
