#!/bin/bash
set -u
cd "$(dirname "$0")/.."

top_dir=${FLAT_TOP_DIR:-build/signoff/evb_top}
band_dir=${FLAT_BAND_DIR:-build/signoff/evb_band}
out=${FLAT_OUT:-build/own/flat_timing}
sdc_dir=${FLAT_SDC_DIR:-constraints}
jobs=${FLAT_JOBS:-3}
limit=${FLAT_TIMEOUT:-1800}
modes="func shift"
corners="ss_100C_1v60 ff_n40C_1v95"

rm -rf "$out"
mkdir -p "$out"
failed=0

# INPUTS
missing() {
  echo "FAIL inputs: $1 is missing"
  failed=1
}
command -v sta >/dev/null || missing "sta"
[ -n "${PDK_ROOT:-}" ] || missing "PDK_ROOT"
for path in "$top_dir/layout/final.v" "$band_dir/layout/final.v"; do
  [ -s "$path" ] || missing "$path"
done
for corner in $corners; do
  for path in "$top_dir/parasitics/$corner.spef" "$band_dir/parasitics/$corner.spef" \
      "${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib"; do
    [ -s "$path" ] || missing "$path"
  done
done
for mode in $modes; do
  [ -s "$sdc_dir/evb_top_$mode.sdc" ] || missing "$sdc_dir/evb_top_$mode.sdc"
done
if [ $failed -ne 0 ]; then
  echo "flat_timing: FAIL"
  exit 1
fi
echo "PASS inputs: $top_dir and $band_dir"

# SESSIONS
# One corner per session, so that no clock latency mixes corners.
session() {
  local mode=$1 corner=$2
  local dir=$out/${mode}_$corner
  mkdir -p "$dir"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$dir \
    FLAT_TOP_NETLIST=$top_dir/layout/final.v FLAT_BAND_NETLIST=$band_dir/layout/final.v \
    FLAT_TOP_SPEF=$top_dir/parasitics/$corner.spef FLAT_BAND_SPEF=$band_dir/parasitics/$corner.spef \
    FLAT_SDC=$sdc_dir/evb_top_$mode.sdc \
    timeout "$limit" sta -no_init -exit scripts/flat_timing.tcl >"$dir/sta.log" 2>&1
  echo $? >"$dir/status"
}

for mode in $modes; do
  for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    session "$mode" "$corner" &
  done
done
wait

# RESULTS
for mode in $modes; do
  for corner in $corners; do
    dir=$out/${mode}_$corner
    status=$(cat "$dir/status" 2>/dev/null || echo none)
    if [ -s "$dir/results.txt" ]; then
      grep -E '^(PASS|FAIL) ' "$dir/results.txt"
    fi
    if [ "$status" = 124 ]; then
      echo "FAIL $mode $corner session: timed out after $limit s ($dir/sta.log)"
      failed=1
    elif ! grep -qx 'VERDICT PASS' "$dir/results.txt" 2>/dev/null || [ "$status" != 0 ]; then
      if ! grep -q '^VERDICT' "$dir/results.txt" 2>/dev/null; then
        echo "FAIL $mode $corner session: ended without a verdict, exit $status: $(grep -E '^Error' "$dir/sta.log" | head -n 1)"
      fi
      failed=1
    fi
  done
done

# SUMMARY
summary=$out/summary.txt
{
  echo "Flat timing of evb_top with u_band0 to u_band3 linked, extracted parasitics of both levels"
  echo
  printf '%-6s %-14s %10s %12s %10s %12s\n' mode corner "WNS ns" "TNS ns" "hold ns" "hold TNS ns"
  for mode in $modes; do
    for corner in $corners; do
      line=$(grep -E "^(PASS|FAIL) $mode $corner overall:" "$out/${mode}_$corner/results.txt" 2>/dev/null)
      if [[ $line =~ WNS\ (-?[0-9.]+)\ ns,\ TNS\ (-?[0-9.]+)\ ns,\ hold\ (-?[0-9.]+)\ ns,\ hold\ TNS\ (-?[0-9.]+) ]]; then
        printf '%-6s %-14s %10s %12s %10s %12s\n' "$mode" "$corner" "${BASH_REMATCH[@]:1:4}"
      else
        printf '%-6s %-14s %10s\n' "$mode" "$corner" "not run"
      fi
    done
  done
  echo
  echo "Worst setup and hold slack by group (ns)"
  header=$(printf '%-26s' group)
  for mode in $modes; do
    for corner in $corners; do
      header+=$(printf ' %17s' "$mode ${corner%%_*}")
    done
  done
  echo "$header"
  groups=$(sed -n 's/^[A-Z]* func ss_100C_1v60 \(inside .*\|between .*\|bands to top\|top to bands\|inputs\|outputs\): .*/\1/p' \
    "$out/func_ss_100C_1v60/results.txt" 2>/dev/null)
  while IFS= read -r group; do
    [ -n "$group" ] || continue
    row=$(printf '%-26s' "$group")
    for mode in $modes; do
      for corner in $corners; do
        line=$(grep -F " $mode $corner $group: " "$out/${mode}_$corner/results.txt" 2>/dev/null)
        setup=$(sed -n 's/.*setup \(none\|-\?[0-9.]*\).*/\1/p' <<<"$line")
        hold=$(sed -n 's/.*hold \(none\|-\?[0-9.]*\).*/\1/p' <<<"$line")
        row+=$(printf ' %17s' "${setup:-?} / ${hold:-?}")
      done
    done
    echo "$row"
  done <<<"$groups"
} >"$summary"
cat "$summary"

if [ $failed -ne 0 ]; then
  echo "flat_timing: FAIL"
  exit 1
fi
echo "flat_timing: PASS"
