#!/bin/bash
set -u
cd "$(dirname "$0")/.."

out=${FOUR_STATE_OUT:-build/own/four_state}
design=${FOUR_STATE_DESIGN:-design.json}
extra=${FOUR_STATE_EXTRA:-}
limit=${FOUR_STATE_TIMEOUT:-120}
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
    echo "four_state: FAIL"
    exit 1
  fi
  echo "four_state: PASS"
  exit 0
}

# INPUTS
for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "inputs: $tool is missing"
done
[ $failed -eq 0 ] || finish
if ! rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design" 2>"$out/design.log"); then
  fail "inputs: $design not read: $(head -n 1 "$out/design.log")"
  finish
fi
for path in $rtl "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram" $extra; do
  [ -s "$path" ] || fail "inputs: $path is missing"
done
[ $failed -eq 0 ] || finish
echo "PASS inputs: $(wc -w <<<"$rtl") RTL files of $design${extra:+, with $extra}"

# MODELS
# Icarus takes the SRAM model's mem[...] in a $display ahead of its declaration for a
# scope and stops, so a run-time copy declares mem first and prints nothing.
awk '/^reg \[DATA_WIDTH-1:0\] +mem / {next} {print} /^ *output \[DATA_WIDTH-1:0\] dout1;/ {print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];"}' "$sram" |
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' >"$out/sram_model.v"
if [ "$(grep -c 'reg \[DATA_WIDTH-1:0\] mem ' "$out/sram_model.v")" != 1 ]; then
  fail "model: the SRAM model's memory declaration was not moved"
  finish
fi

# COMPILE AND RUN
roots="-s four_state_tb"
for file in $extra; do
  roots+=" -s $(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$file" | head -n 1)"
done
# shellcheck disable=SC2086
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 $roots -o "$out/four_state.vvp" scripts/four_state_tb.sv $extra $rtl \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/sram_model.v" >"$out/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  fail "compile: iverilog exit $status: $(grep -v 'sorry: constant selects' "$out/compile.log" | head -n 1)"
  finish
fi
echo "PASS compile: $out/four_state.vvp"

timeout "$limit" vvp -n "$out/four_state.vvp" >"$out/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$out/sim.log"
if [ $status -eq 124 ]; then
  fail "simulation: timed out after $limit s"
elif ! grep -qx 'FOUR_STATE PASS' "$out/sim.log"; then
  fail "simulation: $(grep -m1 '^FOUR_STATE' "$out/sim.log" || echo "no verdict, exit $status")"
fi
finish
