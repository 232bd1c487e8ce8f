#!/bin/bash
set -u
cd "$(dirname "$0")/.."

band_db=${TARGETS_BAND_DB:-build/evb_band/results/sky130hd/evb_band/base/6_final.odb}
top_db=${TARGETS_TOP_DB:-build/evb_top/results/sky130hd/evb_top/base/6_final.odb}
band_signoff=${TARGETS_BAND_SIGNOFF:-build/signoff/evb_band}
top_signoff=${TARGETS_TOP_SIGNOFF:-build/signoff/evb_top}
latency_log=${TARGETS_LATENCY_LOG:-}
out=${TARGETS_OUT:-build/own/targets}
ir_limit=3.0
latency_limit=20

rm -rf "$out"
mkdir -p "$out"
failed=0

item() {
  local status=$1
  shift
  echo "$status $*"
  [ "$status" = PASS ] || failed=1
}

# FLOORPLAN TARGETS
# The floorplan check runs on the final databases, and only its lines for these
# targets count here.
band_lines="band utilization|pins hit|pins west|pins east|pins south|pins grouped|pins facing|routing layers"
top_lines="band channels|pins hit|pins hit above band|pins event|pins ring|pins east in strip|pins clock|pins clock entry|pins control|pins scan|pins between bands|met5 over bands|routing layers"

floorplan() {
  local level=$1 db=$2 settings=$3 lines=$4
  local log=$out/floorplan_$level.log
  if [ ! -s "$db" ]; then
    item FAIL "$level floorplan: $db is missing"
    return
  fi
  if ! command -v openroad >/dev/null; then
    item FAIL "$level floorplan: openroad is missing"
    return
  fi
  CHECK_DB=$db CHECK_SETTINGS=$settings timeout 900 openroad -no_init -exit scripts/check_floorplan.tcl >"$log" 2>&1
  if ! grep -q '^check_floorplan: ' "$log"; then
    item FAIL "$level floorplan: check_floorplan.tcl did not finish ($log)"
    return
  fi
  local name
  while IFS= read -r name; do
    local line
    line=$(grep -E "^(PASS|FAIL) $name: " "$log" | head -n 1)
    if [ -z "$line" ]; then
      item FAIL "$level $name: not reported by check_floorplan.tcl ($log)"
    elif [ "$name" = "band utilization" ] && [[ $line != *"final database"* ]]; then
      item FAIL "$level ${line#* } (not a final database)"
    else
      item "${line%% *}" "$level ${line#* }"
    fi
  done < <(tr '|' '\n' <<<"$lines")
}

floorplan band "$band_db" flow/evb_band/config.mk "$band_lines"
floorplan top "$top_db" flow/evb_top/config.mk "$top_lines"

# CLOCK ACROSS THE LEVELS
# Each band's clock pin arrival plus its own insertion delay, against the top's
# registers and the SRAM clock pins, one corner per session.
clock_ok=1
for corner in ss_100C_1v60 ff_n40C_1v95; do
  for path in "$top_signoff/layout/final.v" "$band_signoff/layout/final.v" \
      "$top_signoff/parasitics/$corner.spef" "$band_signoff/parasitics/$corner.spef"; do
    if [ ! -s "$path" ]; then
      item FAIL "clock $corner: $path is missing"
      clock_ok=0
    fi
  done
done
if [ $clock_ok -eq 1 ]; then
  for corner in ss_100C_1v60 ff_n40C_1v95; do
    CLOCK_CORNER=$corner CLOCK_SDC=constraints/evb_top_func.sdc \
      CLOCK_TOP_NETLIST=$top_signoff/layout/final.v CLOCK_BAND_NETLIST=$band_signoff/layout/final.v \
      CLOCK_TOP_SPEF=$top_signoff/parasitics/$corner.spef CLOCK_BAND_SPEF=$band_signoff/parasitics/$corner.spef \
      timeout 1200 sta -no_init -exit scripts/clock_levels.tcl >"$out/clock_$corner.log" 2>&1 &
  done
  wait
  for corner in ss_100C_1v60 ff_n40C_1v95; do
    log=$out/clock_$corner.log
    while IFS= read -r line; do
      item "${line%% *}" "${line#* }"
    done < <(grep -E '^(PASS|FAIL) clock ' "$log")
    if ! grep -qx "clock_levels $corner: \(PASS\|FAIL\)" "$log"; then
      item FAIL "clock $corner: the session ended without a verdict ($log)"
    fi
  done
fi

# STATIC IR DROP
# The levels' drops add, so their sum is held to the requirement's limit.
figure() {
  python3 - "$1" "$2" <<'EOF'
import json, sys
try:
    value = json.load(open(sys.argv[1]))["figures"][sys.argv[2]]
    print(float(value))
except Exception as error:
    print("missing: %s" % error)
EOF
}
band_ir=$(figure "$band_signoff/report.json" ir_drop_pct)
top_ir=$(figure "$top_signoff/report.json" ir_drop_pct)
if [[ $band_ir == missing* || $top_ir == missing* ]]; then
  item FAIL "ir drop: ir_drop_pct not read (band $band_ir, top $top_ir)"
else
  total=$(python3 -c "print(round($band_ir + $top_ir, 3))")
  if python3 -c "import sys; sys.exit(0 if $total <= $ir_limit else 1)"; then
    item PASS "ir drop: band $band_ir% + top $top_ir% = $total%, limit $ir_limit%"
  else
    item FAIL "ir drop: band $band_ir% + top $top_ir% = $total%, limit $ir_limit%"
  fi
fi

# LATENCY
# The bench's latency run prints each band's worst latency and the figure.
if [ -z "$latency_log" ]; then
  latency_log=$(find "$top_signoff/bench" -maxdepth 2 -name '*latency*.log' 2>/dev/null | sort | head -n 1)
fi
if [ -z "$latency_log" ] || [ ! -s "$latency_log" ]; then
  item FAIL "latency: no latency run log under $top_signoff/bench"
else
  for band in 0 1 2 3; do
    cycles=$(sed -n "s/^band $band latency \([0-9]*\) cycles$/\1/p" "$latency_log" | tail -n 1)
    if [ -z "$cycles" ]; then
      item FAIL "latency band $band: not printed in $latency_log"
    elif [ "$cycles" -le $latency_limit ]; then
      item PASS "latency band $band: $cycles cycles, limit $latency_limit"
    else
      item FAIL "latency band $band: $cycles cycles, limit $latency_limit"
    fi
  done
  figure_cycles=$(sed -n 's/^FIGURE latency_cycles \([0-9]*\)$/\1/p' "$latency_log" | tail -n 1)
  if ! grep -q '^BENCH PASS' "$latency_log"; then
    item FAIL "latency run: no BENCH PASS in $latency_log"
  elif [ -z "$figure_cycles" ] || [ "$figure_cycles" -gt $latency_limit ]; then
    item FAIL "latency figure: ${figure_cycles:-none} cycles, limit $latency_limit"
  else
    item PASS "latency figure: $figure_cycles cycles, limit $latency_limit ($latency_log)"
  fi
fi

if [ $failed -ne 0 ]; then
  echo "targets: FAIL"
  exit 1
fi
echo "targets: PASS"
