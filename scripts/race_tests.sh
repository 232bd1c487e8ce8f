#!/bin/bash
# Usage: scripts/race_tests.sh [--rtl DIR] [--samplers mended|present] [--out DIR] [--seed N]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_root=$root
samplers=mended
out=$root/build/race
seed=1

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_root=$(cd "$2" && pwd); shift 2 ;;
    --samplers) samplers=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done

# KIT MODELS
# The clock gate cell and the SRAM come from the PDK, as in the sign-off bench.
pdk=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
cells=$pdk/sky130_fd_sc_hd/verilog
sram=$pdk/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram"; do
  if [ ! -f "$file" ]; then
    echo "RACE TESTS FAIL: no $file"
    exit 1
  fi
done

# Icarus wants the memory declared ahead of its first use, and the model's read messages off,
# so a copy is edited in the build folder.
mkdir -p "$out"
sram_model=$out/$(basename "$sram")
sed -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
  -e '/^  reg  csb0_reg;/i reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];' "$sram" > "$sram_model"

# BUILD
defines="-DFUNCTIONAL -DUNIT_DELAY="
if [ "$samplers" = present ]; then
  defines="$defines -DEVB_RACE_PRESENT"
fi
sources=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + name for name in json.load(open(sys.argv[2]))['files']))" \
  "$rtl_root" "$root/design.json")
if ! iverilog -g2012 $defines -s evb_race_tb -o "$out/race.vvp" -I"$rtl_root/rtl" "$sram_model" $sources "$root/tb/evb_race_tb.sv" \
    -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v" > "$out/build.log" 2>&1; then
  cat "$out/build.log"
  echo "RACE TESTS FAIL: build"
  exit 1
fi

# RUNS
# Every combination of forced values runs in a simulation of its own, all at once.
passed=0
failed=0
for test in copy status; do
  choices=$(vvp -n "$out/race.vvp" +test=$test +choices | sed -n 's/^choices //p')
  if [ -z "$choices" ]; then
    echo "RACE TESTS FAIL: no combinations for $test"
    exit 1
  fi
  for choice in $(seq -1 $((choices - 1))); do
    vvp -n "$out/race.vvp" +test=$test +choice=$choice +seed=$seed > "$out/$test.$choice.log" 2>&1 &
  done
  wait
  for choice in $(seq -1 $((choices - 1))); do
    log=$out/$test.$choice.log
    grep -E "race, |ERROR|RACE" "$log"
    if grep -qx "RACE PASS $test" "$log"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
if [ $failed -eq 0 ]; then
  echo "RACE TESTS PASS ($samplers samplers, RTL in $rtl_root)"
  exit 0
fi
echo "RACE TESTS FAIL ($samplers samplers, RTL in $rtl_root)"
exit 1
