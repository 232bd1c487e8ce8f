#!/bin/bash
set -u
cd "$(dirname "$0")/.."

top_odb=${BUS_PLAN_TOP_ODB:-build/evb_top/results/sky130hd/evb_top/base/6_final.odb}
band_odb=${BUS_PLAN_BAND_ODB:-build/evb_band/results/sky130hd/evb_band/base/6_final.odb}
top_dir=${BUS_PLAN_TOP_DIR:-build/signoff/evb_top}
band_dir=${BUS_PLAN_BAND_DIR:-build/signoff/evb_band}
flat_dir=${BUS_PLAN_FLAT_DIR:-build/own/flat_timing}
sdc=${BUS_PLAN_SDC:-constraints/evb_top_func.sdc}
rst=${BUS_PLAN_RST:-build/own/bus_plan.rst}
work=${BUS_PLAN_WORK:-build/own/bus_plan}
limit=${BUS_PLAN_TIMEOUT:-1800}
corners="ss_100C_1v60 ff_n40C_1v95"

rm -rf "$work" "$rst"
mkdir -p "$work" "$(dirname "$rst")"
failed=0

# INPUTS
missing() {
  echo "FAIL inputs: $1 is missing"
  failed=1
}
for tool in openroad sta tclsh timeout; do
  command -v $tool >/dev/null || missing "$tool"
done
[ -n "${PDK_ROOT:-}" ] || missing "PDK_ROOT"
for path in "$top_odb" "$band_odb" "$top_dir/layout/final.v" "$band_dir/layout/final.v" "$sdc" \
    "${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"; do
  [ -s "$path" ] || missing "$path"
done
for corner in $corners; do
  for path in "$top_dir/parasitics/$corner.spef" "$band_dir/parasitics/$corner.spef" \
      "$flat_dir/func_$corner/results.txt" \
      "${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib"; do
    [ -s "$path" ] || missing "$path"
  done
done
if [ $failed -ne 0 ]; then
  echo "bus_plan: FAIL"
  exit 1
fi
echo "PASS inputs: $top_odb, $band_odb, $top_dir, $band_dir, $flat_dir"

# SESSIONS
export BUS_PLAN_WORK=$work BUS_PLAN_TOP_ODB=$top_odb BUS_PLAN_BAND_ODB=$band_odb
session() {
  local name=$1
  shift
  local log=$work/$name.log
  local start=$SECONDS
  timeout "$limit" "$@" >"$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL) ' "$log"
  if [ $status = 124 ]; then
    echo "FAIL $name: timed out after $limit s ($log)"
    failed=1
  elif [ $status != 0 ]; then
    if ! grep -q '^FAIL ' "$log"; then
      echo "FAIL $name: exit $status without a verdict: $(grep -E '^Error|error' "$log" | head -n 1) ($log)"
    fi
    failed=1
  fi
  echo "$name: exit $status after $((SECONDS - start)) s"
}

BUS_PLAN_STEP=top session top openroad -no_init -threads 2 -exit scripts/bus_plan.tcl
BUS_PLAN_STEP=band session band openroad -no_init -threads 2 -exit scripts/bus_plan.tcl
for corner in $corners; do
  BUS_PLAN_STEP=timing BUS_PLAN_CORNER=$corner BUS_PLAN_SDC=$sdc \
    BUS_PLAN_TOP_NETLIST=$top_dir/layout/final.v BUS_PLAN_BAND_NETLIST=$band_dir/layout/final.v \
    BUS_PLAN_TOP_SPEF=$top_dir/parasitics/$corner.spef BUS_PLAN_BAND_SPEF=$band_dir/parasitics/$corner.spef \
    session timing_$corner sta -no_init -exit scripts/bus_plan.tcl
done

# TABLE
# The table is built only from complete sessions, to avoid a hop with a number
# that was not measured.
if [ $failed -ne 0 ]; then
  echo "FAIL table: not written, a session failed"
  echo "bus_plan: FAIL"
  exit 1
fi
BUS_PLAN_STEP=table BUS_PLAN_CORNERS="$corners" BUS_PLAN_FLAT_DIR=$flat_dir BUS_PLAN_RST=$rst \
  timeout "$limit" tclsh scripts/bus_plan.tcl >"$work/table.log" 2>&1
status=$?
cat "$work/table.log"
if [ $status != 0 ]; then
  grep -q '^FAIL ' "$work/table.log" || echo "FAIL table: exit $status without a verdict"
  rm -f "$rst"
  echo "bus_plan: FAIL"
  exit 1
fi
echo "bus_plan: PASS"
