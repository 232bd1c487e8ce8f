#!/bin/bash
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
rm -rf build/ci/verdicts
mkdir -p build/ci/verdicts

# Each step leaves its verdict line in build/ci/verdicts/NAME, so that steps can run side
# by side and still be counted once at the end.
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee build/ci/verdicts/$name
  else
    echo "FAIL $name ($((SECONDS - start)) s)" | tee build/ci/verdicts/$name
    tail -n 30 "$log"
  fi
}

# A sign-off step passes only on a verdict line that the command printed itself.
signoff_step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  signoff run "$@" --out build/ci/$name >"$log" 2>&1
  local status=$?
  local last
  last=$(tail -n 1 "$log")
  if [ $status -eq 0 ] && [[ $last == "SIGNOFF PARTIAL"* || $last == "SIGNOFF PASS"* || $last == "SIGNOFF OPEN"* ]]; then
    echo "PASS $name: $last ($((SECONDS - start)) s)" | tee build/ci/verdicts/$name
  else
    echo "FAIL $name: $last ($((SECONDS - start)) s)" | tee build/ci/verdicts/$name
    tail -n 40 "$log"
  fi
}

# MODEL AND FUNCTION
# These need only the sources, so they run beside the flow.
(
  step model_test python3 tests/test_model.py
  step race_tests make race-tests
  step flag_samplers make flag-samplers flag-samplers-test
  signoff_step band_function signoff/evb_band.toml --only lock,design,bench,coverage,mutants
  signoff_step top_function signoff/evb_top.toml --only lock,design,bench,coverage,mutants
  step eco1_sources make eco1-sources
  step eco1_flag_samplers make flag-samplers-eco1
  signoff_step eco1_function signoff/evb_top_eco1.toml --only lock,design,bench
) &
function_jobs=$!

# BAND THROUGH PLACEMENT
step band_place make band-place
step band_floorplan make band-check-floorplan
signoff_step band_early signoff/evb_band.toml --early build/evb_band/results/sky130hd/evb_band/base/3_place.odb

# TOP THROUGH PLACEMENT
step top_place make top-place
step top_floorplan make top-check-floorplan
signoff_step top_early signoff/evb_top.toml --early build/evb_top/results/sky130hd/evb_top/base/3_place.odb
step supply_feeds make supply-feeds-check

# OWN CHECKS ON BAD INPUTS
step floorplan_bad_inputs make check-floorplan-test
step feeds_bad_input make own-case-feeds
step gds_antenna_bad_input make gds-antenna-test
step pin_antennas_bad_input make pin-antennas-test

wait $function_jobs

# COUNT
# Every step named above must have left a verdict, so a step that died unseen fails.
expected="model_test race_tests flag_samplers band_function top_function eco1_sources eco1_flag_samplers eco1_function band_place band_floorplan band_early top_place top_floorplan top_early supply_feeds floorplan_bad_inputs feeds_bad_input gds_antenna_bad_input pin_antennas_bad_input"
passed=0
failed=0
failures=()
for name in $expected; do
  if grep -q '^PASS' build/ci/verdicts/$name 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
echo "${failures[*]:-}" >build/ci/failures.txt
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
