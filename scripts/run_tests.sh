#!/bin/bash
set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 30 "$log"
  fi
}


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
    passed=$((passed + 1))
    echo "PASS $name: $last ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name: $last ($((SECONDS - start)) s)"
    tail -n 40 "$log"
  fi
}

# MODEL
step model_test python3 tests/test_model.py

# FUNCTION
signoff_step band_function signoff/evb_band.toml --only lock,design,bench
signoff_step top_function signoff/evb_top.toml --only lock,design,bench,mutants

# BAND THROUGH PLACEMENT
step band_place make band-place
step band_floorplan make band-check-floorplan
signoff_step band_early signoff/evb_band.toml --early build/evb_band/results/sky130hd/evb_band/base/3_place.odb

# TOP THROUGH PLACEMENT
step top_place make top-place
step top_floorplan make top-check-floorplan
signoff_step top_early signoff/evb_top.toml --early build/evb_top/results/sky130hd/evb_top/base/3_place.odb

# OWN CHECKS ON BAD INPUTS
step floorplan_bad_inputs make check-floorplan-test

echo "${failures[*]:-}" >build/ci/failures.txt
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
