#!/bin/bash
set -u
cd "$(dirname "$0")/.."

views=${CHECK_VIEWS:-build/handoff/evb_top}
band_views=${CHECK_BAND_VIEWS:-build/handoff/evb_band}
top_dir=${CHECK_TOP_DIR:-build/signoff/evb_top}
band_dir=${CHECK_BAND_DIR:-build/signoff/evb_band}
flat_reports=${CHECK_FLAT_REPORTS:-build/own/flat_timing}
out=${CHECK_OUT:-build/handoff/check}
corners=${CHECK_CORNERS:-ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
limit=${CHECK_TIMEOUT:-1800}
sdc=$views/evb_top_func.sdc
sdcs="$sdc $views/evb_top_shift.sdc $band_views/evb_band_func.sdc $band_views/evb_band_shift.sdc"
sram_lib=${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
flat_corners="ss_100C_1v60 ff_n40C_1v95"

# TOLERANCE
# The chip around the view is timed with the same input slews, derates, budgets and
# reference latency as the flat layout, so a correct view differs only where it gives up
# detail. Its constraints are scalars, and its clock-to-output is a table over the load,
# read at the chip's 10 fF plus the pin's own (12.8 fF on evt_valid, under 1 ps off the
# flat curve at ss). The chip's drivers see each pin as a lumped capacitance, where the
# port nets on the worst flat paths show under 1 ps of wire delay, and both sides round
# to 1 ps. That bounds the difference at a few ps. We allow 20 ps, which still finds a
# view written without derates (0.1 ns at ff) or without the slews at its inputs (30 ps
# through clk at ss).
tolerance=${CHECK_TOLERANCE:-0.020}

rm -rf "$out"
mkdir -p "$out"
failed=0

missing() {
  echo "FAIL inputs: $1 is missing"
  failed=1
}

# INPUTS
command -v sta >/dev/null || missing "sta"
command -v tclsh >/dev/null || missing "tclsh"
[ -n "${PDK_ROOT:-}" ] || missing "PDK_ROOT"
for path in "$top_dir/layout/final.v" "$band_dir/layout/final.v" $sdcs "$sram_lib"; do
  [ -s "$path" ] || missing "$path"
done
for corner in $corners; do
  for path in "$views/evb_top_$corner.lib" "$band_views/evb_band_$corner.lib" "$top_dir/parasitics/$corner.spef" \
      "$band_dir/parasitics/$corner.spef"; do
    [ -s "$path" ] || missing "$path"
  done
  if [[ " $flat_corners " == *" $corner "* ]]; then
    for report in 12_inputs.rpt 13_outputs.rpt; do
      [ -s "$flat_reports/func_$corner/$report" ] || missing "$flat_reports/func_$corner/$report"
    done
  fi
done
if [ $failed -ne 0 ]; then
  echo "check_top_views: FAIL"
  exit 1
fi
echo "PASS inputs: views in $views, flat layout from $top_dir and $band_dir"

# HANDED-OVER SDCS
# Each must read with SDC commands alone and give a reason for every exception. Its port
# delays must count from one register a clock, which the flat session then measures.
references=$out/references.txt
timeout "$limit" tclsh scripts/handoff_sdc_check.tcl "$references" $sdcs >"$out/sdc.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) ' "$out/sdc.log"
if [ $status -ne 0 ]; then
  grep -q '^FAIL ' "$out/sdc.log" || echo "FAIL sdc: the check of the SDCs ended with exit $status ($out/sdc.log)"
  echo "check_top_views: FAIL"
  exit 1
fi

# SESSIONS
# The flat session of a corner comes first, since the chip around the view takes the
# reference latency from it. At most two sessions run at a time.
run() {
  local corner=$1 side=$2
  local results=$out/${corner}_$side.txt
  local paths=""
  if [[ " $flat_corners " == *" $corner "* ]]; then
    paths=$flat_reports/func_$corner
  fi
  env CHECK_SIDE=$side CHECK_CORNER=$corner CHECK_OUT="$results" CHECK_SDC="$sdc" CHECK_SRAM_LIB="$sram_lib" \
    CHECK_REFERENCES="$references" \
    CHECK_TOP_NETLIST="$top_dir/layout/final.v" CHECK_BAND_NETLIST="$band_dir/layout/final.v" \
    CHECK_TOP_SPEF="$top_dir/parasitics/$corner.spef" CHECK_BAND_SPEF="$band_dir/parasitics/$corner.spef" \
    CHECK_VIEW="$views/evb_top_$corner.lib" CHECK_BAND_VIEW="$band_views/evb_band_$corner.lib" \
    CHECK_FLAT_RESULTS="$out/${corner}_flat.txt" CHECK_FLAT_PATHS="$paths" \
    timeout "$limit" sta -no_init -exit scripts/check_top_views.tcl >"$out/${corner}_$side.log" 2>&1
  echo $? >"$out/${corner}_$side.status"
}

corner_sessions() {
  run "$1" flat
  if grep -qx done "$out/${1}_flat.txt" 2>/dev/null; then
    run "$1" view
    run "$1" bands
  fi
}

for corner in $corners; do
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n
  done
  corner_sessions "$corner" &
done
wait

# RESULTS
session_ok() {
  local corner=$1 side=$2
  local status
  status=$(cat "$out/${corner}_$side.status" 2>/dev/null || echo none)
  if [ "$status" = 124 ]; then
    echo "FAIL $corner $side session: timed out after $limit s ($out/${corner}_$side.log)"
  elif [ "$status" != 0 ] || ! grep -qx done "$out/${corner}_$side.txt" 2>/dev/null; then
    echo "FAIL $corner $side session: ended without its results, exit $status: $(grep -m1 -E '^Error' "$out/${corner}_$side.log")"
  else
    return 0
  fi
  return 1
}

groups="hit|hit inputs
evt_ready|evt_ready
rst_n|rst_n
ring_in|ring inputs
evt_out|event outputs
ring_dout|ring_dout"
summary=$out/differences.txt
printf '%-14s %-14s %-6s %9s %9s %9s %11s\n' corner group check "view ns" "flat ns" "view-flat" "bands-flat" >"$summary"

slack() {
  awk -v g="$2" -v c="$3" '$1 == "slack" && $2 == g && $3 == c {print $4}' "$1"
}

for corner in $corners; do
  session_ok "$corner" flat || { failed=1; continue; }
  flat=$out/${corner}_flat.txt

  # Flat timing's own reports
  if [[ " $flat_corners " == *" $corner "* ]]; then
    paths=$(grep -c '^reproduced ' "$flat")
    wrong=$(awk '$1 == "reproduced" && ($9 == "none" || ($9 - $7 > 0.001 || $7 - $9 > 0.001))' "$flat")
    if [ "$paths" -eq 0 ]; then
      echo "FAIL $corner flat reference: no path read from $flat_reports/func_$corner"
      failed=1
    elif [ -n "$wrong" ]; then
      echo "FAIL $corner flat reference: $(head -n 1 <<<"$wrong")"
      failed=1
    else
      echo "PASS $corner flat reference: the $paths paths of $flat_reports/func_$corner reproduced, from the SDC's reference registers"
    fi
  else
    echo "NOTE $corner flat reference: own session only, since flat timing reports ss and ff"
  fi

  session_ok "$corner" view || { failed=1; continue; }
  session_ok "$corner" bands || { failed=1; continue; }
  view=$out/${corner}_view.txt
  bands=$out/${corner}_bands.txt

  while IFS="|" read -r group label; do
    line=""
    ok=1
    for check in setup hold; do
      view_slack=$(slack "$view" "$group" "$check")
      flat_slack=$(slack "$flat" "$group" "$check")
      band_slack=$(slack "$bands" "$group" "$check")
      if ! [[ $view_slack =~ ^-?[0-9.]+$ && $flat_slack =~ ^-?[0-9.]+$ && $band_slack =~ ^-?[0-9.]+$ ]]; then
        line+="$check view ${view_slack:-unread} flat ${flat_slack:-unread} band views ${band_slack:-unread}, "
        ok=0
        continue
      fi
      difference=$(awk -v v="$view_slack" -v f="$flat_slack" 'BEGIN {printf "%+.3f", v - f}')
      band_difference=$(awk -v v="$band_slack" -v f="$flat_slack" 'BEGIN {printf "%+.3f", v - f}')
      if awk -v d="$difference" -v t="$tolerance" 'BEGIN {exit !(d > t || -d > t)}'; then
        ok=0
      fi
      line+="$check view $view_slack flat $flat_slack ($difference, on band views $band_difference), "
      printf '%-14s %-14s %-6s %9s %9s %9s %11s\n' "$corner" "$label" "$check" "$view_slack" "$flat_slack" \
        "$difference" "$band_difference" >>"$summary"
    done
    [ $ok -eq 1 ] || failed=1
    echo "$([ $ok -eq 1 ] && echo PASS || echo FAIL) $corner $label: ${line%, } ns"
  done <<<"$groups"
done
cat "$summary"

if [ $failed -ne 0 ]; then
  echo "check_top_views: FAIL (tolerance $tolerance ns)"
  exit 1
fi
echo "check_top_views: PASS (tolerance $tolerance ns)"
