#!/bin/bash
set -u
cd "$(dirname "$0")/.."

out=${HANDOFF_OUT:-build/handoff}
top_results=${HANDOFF_TOP_RESULTS:-build/evb_top/results/sky130hd/evb_top/base}
band_results=${HANDOFF_BAND_RESULTS:-build/evb_band/results/sky130hd/evb_band/base}
band_views=${HANDOFF_BAND_VIEWS:-build/evb_band/views}
sram_lib=${HANDOFF_SRAM_LIB:-build/evb_top/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib}
top_signoff=${HANDOFF_TOP_SIGNOFF:-build/signoff/evb_top}
band_signoff=${HANDOFF_BAND_SIGNOFF:-build/signoff/evb_band}
sdc_dir=${HANDOFF_SDC_DIR:-constraints}
limit=${HANDOFF_TIMEOUT:-1800}
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
sram=sky130_sram_2kbyte_1rw1r_32x512_8
failed=0

fail() {
  echo "FAIL $1"
  failed=1
}

stop() {
  echo "handoff: FAIL"
  exit 1
}

# INPUTS
command -v openroad >/dev/null || fail "inputs: openroad is missing"
command -v tclsh >/dev/null || fail "inputs: tclsh is missing"
[ -n "${PYTHON_EXE:-}" ] && "$PYTHON_EXE" -c 'import klayout.db' 2>/dev/null \
  || fail "inputs: PYTHON_EXE with the klayout module is missing"
[ -n "${PDK_ROOT:-}" ] || fail "inputs: PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "inputs: FLOW_HOME is not set"
cell_libs=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/lib
cell_lef=${FLOW_HOME:-}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
tech_lef=${FLOW_HOME:-}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

inputs="$top_results/6_final.odb $top_results/6_final.gds $top_results/6_final.v $top_results/1_2_yosys.v
  $band_results/6_final.odb $band_results/6_final.v $band_results/1_2_yosys.v
  $band_views/evb_band.lef $band_views/evb_band.gds $sram_lib $cell_lef $tech_lef
  $top_signoff/report.json $band_signoff/report.json $top_signoff/layout/final.odb $band_signoff/layout/final.odb"
for corner in $corners; do
  inputs+=" $top_signoff/parasitics/$corner.spef $band_signoff/parasitics/$corner.spef"
  inputs+=" $band_views/evb_band_$corner.lib $cell_libs/sky130_fd_sc_hd__$corner.lib"
done
for level in evb_band evb_top; do
  signoff_dir=$top_signoff
  [ $level = evb_band ] && signoff_dir=$band_signoff
  for mode in func shift; do
    inputs+=" $sdc_dir/${level}_$mode.sdc"
    for corner in $corners; do
      inputs+=" $signoff_dir/timing/$mode/$corner/sta.tsv"
    done
  done
done
for path in $inputs; do
  [ -s "$path" ] || fail "inputs: $path is missing"
done
[ $failed -eq 0 ] || stop

# SIGN-OFF RUNS
# Each level's sign-off report lists the hashes of the files it read. The hand-off must
# carry exactly those databases, and the band views that the top was signed off with.
signed() {
  python3 - "$1" "$2" <<'EOF'
import json, sys
inputs = json.load(open(sys.argv[1]))["inputs"]
found = [value for key, value in inputs.items() if key.endswith(sys.argv[2])]
print(found[0] if len(found) == 1 else "")
EOF
}

same() {
  local report=$1 suffix=$2 path=$3
  local listed
  listed=$(signed "$report" "$suffix")
  if [ -z "$listed" ]; then
    fail "sign-off run: $report lists no single input ending in $suffix"
  elif [ "$listed" != "$(sha256sum "$path" | cut -d' ' -f1)" ]; then
    fail "sign-off run: $path is not the $suffix that $report was run on"
  fi
}

# The results folder is named after its flow variant (base, or an ECO's).
top_variant=evb_top/$(basename "$top_results")
band_variant=evb_band/$(basename "$band_results")
for name in 6_final.odb 6_final.gds 1_2_yosys.v; do
  same "$top_signoff/report.json" "/$top_variant/$name" "$top_results/$name"
done
for name in 6_final.odb 1_2_yosys.v; do
  same "$band_signoff/report.json" "/$band_variant/$name" "$band_results/$name"
done
same "$band_signoff/report.json" "/$band_variant/6_final.gds" "$band_views/evb_band.gds"
same "$top_signoff/report.json" "band_views/evb_band.gds" "$band_views/evb_band.gds"
same "$top_signoff/report.json" "band_views/evb_band.lef" "$band_views/evb_band.lef"
same "$top_signoff/report.json" "band_views/evb_band_slow.lib" "$band_views/evb_band_ss_100C_1v60.lib"
same "$top_signoff/report.json" "band_views/evb_band_typical.lib" "$band_views/evb_band_tt_025C_1v80.lib"
same "$top_signoff/report.json" "band_views/evb_band_fast.lib" "$band_views/evb_band_ff_n40C_1v95.lib"
for level in evb_band evb_top; do
  for mode in func shift; do
    report=$top_signoff/report.json
    [ $level = evb_band ] && report=$band_signoff/report.json
    same "$report" "constraints/${level}_$mode.sdc" "$sdc_dir/${level}_$mode.sdc"
  done
done
[ $failed -eq 0 ] || stop
echo "PASS inputs: $top_results and $band_results, as signed off in $top_signoff and $band_signoff"

rm -rf "$out"
mkdir -p "$out/evb_top" "$out/evb_band" "$out/logs"

# MERGED LAYOUT
# The top's GDS must hold the band and SRAM layouts, not empty cells of their names.
if ! "$PYTHON_EXE" - "$top_results/6_final.gds" "$sram" >"$out/logs/gds.log" 2>&1 <<'EOF'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("evb_top")
if top is None:
    print("FAIL gds: no cell evb_top")
    sys.exit(1)
problems = []
for name, count in (("evb_band", 4), (sys.argv[2], 4)):
    cell = layout.cell(name)
    if cell is None:
        problems.append(f"no cell {name}")
        continue
    shapes = sum(
        layout.cell(index).shapes(layer).size()
        for index in [cell.cell_index()] + list(cell.called_cells())
        for layer in layout.layer_indexes()
    )
    placed = sum(instance.cell_inst.size() for instance in top.each_inst()
                 if instance.cell_index == cell.cell_index())
    print(f"{name}: {shapes} shapes, {placed} placed in evb_top")
    if shapes == 0:
        problems.append(f"{name} has no shapes")
    if placed != count:
        problems.append(f"{name} placed {placed} times, not {count}")
if problems:
    print("FAIL gds: " + "; ".join(problems))
    sys.exit(1)
EOF
then
  grep -m1 '^FAIL' "$out/logs/gds.log" || echo "FAIL gds: klayout stopped ($out/logs/gds.log)"
  stop
fi
echo "PASS gds: $(grep -E '^(evb_band|sky130)' "$out/logs/gds.log" | tr '\n' ' ')"

# COPIES
cp "$top_results/6_final.gds" "$out/evb_top/evb_top.gds"
cp "$top_results/1_2_yosys.v" "$out/evb_top/evb_top_synth.v"
cp "$top_results/6_final.v" "$out/evb_top/evb_top.v"
cp "$band_views/evb_band.gds" "$band_views/evb_band.lef" "$out/evb_band/"
cp "$band_results/1_2_yosys.v" "$out/evb_band/evb_band_synth.v"
cp "$band_results/6_final.v" "$out/evb_band/evb_band.v"
for corner in $corners; do
  cp "$band_views/evb_band_$corner.lib" "$out/evb_band/"
  cp "$top_signoff/parasitics/$corner.spef" "$out/evb_top/evb_top_$corner.spef"
  cp "$band_signoff/parasitics/$corner.spef" "$out/evb_band/evb_band_$corner.spef"
done

# SDCS
# The timer writes each level's constraints per mode, as sign-off reads them, with every
# port delay resolved against the built tree of all three corners. Sign-off times its
# own flat copy of the database, whose names match its parasitics, so the sessions read
# that copy.
for level in evb_band evb_top; do
  signoff_dir=$top_signoff
  [ $level = evb_band ] && signoff_dir=$band_signoff
  for mode in func shift; do
    log=$out/logs/sdc_${level}_$mode.log
    env HANDOFF_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_CORNERS="$corners" HANDOFF_SDC="$sdc_dir/${level}_$mode.sdc" \
      HANDOFF_SDC_OUT="$out/$level/${level}_$mode.sdc" HANDOFF_DB="$signoff_dir/layout/final.odb" \
      HANDOFF_PARASITICS="$signoff_dir/parasitics" HANDOFF_CELL_LIBS="$cell_libs" HANDOFF_BAND_VIEWS="$band_views" \
      HANDOFF_SRAM_LIB="$sram_lib" \
      timeout "$limit" openroad -no_init -exit -threads 3 scripts/handoff_sdc.tcl >"$log" 2>&1
    status=$?
    if [ $status -ne 0 ] || grep -q '^\[ERROR' "$log"; then
      fail "sdc $level $mode: handoff_sdc.tcl ended with exit $status ($log): $(grep -m1 -E '^(\[ERROR|Error)' "$log")"
      stop
    fi
  done
done
if ! timeout "$limit" tclsh scripts/handoff_sdc_check.tcl "$out/logs/sdc_references.txt" \
    "$out"/evb_band/evb_band_{func,shift}.sdc "$out"/evb_top/evb_top_{func,shift}.sdc >"$out/logs/sdc_check.log" 2>&1; then
  grep '^FAIL ' "$out/logs/sdc_check.log" || echo "FAIL sdc: the check of the SDCs stopped ($out/logs/sdc_check.log)"
  stop
fi
grep '^PASS ' "$out/logs/sdc_check.log"

# SDCS AGAINST SIGN-OFF
# Each SDC is read back at every corner in a session like sign-off's, with its port
# delays counted from sign-off's own reference register of that corner. Every setup and
# hold check must then give sign-off's slack. Two sessions run at a time.
scratch=$(mktemp -d)
readback() {
  local level=$1 mode=$2 corner=$3 signoff_dir=$4
  local name=${level}_${mode}_$corner
  env HANDOFF_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_SDC_OUT="$out/$level/${level}_$mode.sdc" \
    HANDOFF_SIGNOFF_TIMING="$signoff_dir/timing/$mode/$corner" HANDOFF_DB="$signoff_dir/layout/final.odb" \
    HANDOFF_PARASITICS="$signoff_dir/parasitics" HANDOFF_CELL_LIBS="$cell_libs" HANDOFF_BAND_VIEWS="$band_views" \
    HANDOFF_SRAM_LIB="$sram_lib" HANDOFF_READBACK="$scratch/$name.txt" \
    timeout "$limit" openroad -no_init -exit -threads 2 scripts/handoff_sdc_readback.tcl >"$scratch/$name.log" 2>&1
  echo $? >"$scratch/$name.status"
}

for level in evb_band evb_top; do
  signoff_dir=$top_signoff
  [ $level = evb_band ] && signoff_dir=$band_signoff
  for mode in func shift; do
    for corner in $corners; do
      while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
        wait -n
      done
      readback $level $mode $corner "$signoff_dir" &
    done
  done
done
wait

for level in evb_band evb_top; do
  for mode in func shift; do
    line=""
    checks=""
    for corner in $corners; do
      name=${level}_${mode}_$corner
      result=$scratch/$name.txt
      status=$(cat "$scratch/$name.status" 2>/dev/null || echo none)
      if [ "$status" != 0 ] || ! grep -q '^checks ' "$result" 2>/dev/null; then
        cp "$scratch/$name.log" "$out/logs/readback_$name.log"
        fail "sdc $level $mode $corner against sign-off: the session ended with exit $status ($out/logs/readback_$name.log)"
        continue
      fi
      echo "$name $(head -n 1 "$result")" >>"$out/logs/sdc_readback.txt"
      sed -n 's/^difference /  /p' "$result" >>"$out/logs/sdc_readback.txt"
      read -r _ count _ _ _ differences _ setup _ hold < <(head -n 1 "$result")
      if [ "$differences" != 0 ]; then
        fail "sdc $level $mode $corner against sign-off: $differences of $count checks differ, first $(sed -n 's/^difference //p' "$result" | head -n 1)"
      fi
      checks=$count
      line+="${corner%%_*} setup $setup hold $hold, "
    done
    [ $failed -eq 0 ] && echo "PASS sdc $level $mode against sign-off: every one of $checks checks at each corner as signed off (${line%, } ns)"
  done
done
rm -rf "$scratch"
[ $failed -eq 0 ] || stop

# TOP VIEWS
# One openroad session a corner for each step: the drivers' slews at the inputs, the
# model (and at ss the abstract), and the checks with derates.
session() {
  local corner=$1 script=$2 log=$3
  shift 3
  env HANDOFF_CORNER="$corner" HANDOFF_OUT="$out/evb_top" HANDOFF_CELL_LIBS="$cell_libs" \
    HANDOFF_BAND_VIEWS="$band_views" HANDOFF_SRAM_LIB="$sram_lib" HANDOFF_TOP_DB="$top_results/6_final.odb" \
    HANDOFF_TOP_SPEF="$top_signoff/parasitics/$corner.spef" HANDOFF_SDC="$sdc_dir/evb_top_func.sdc" \
    HANDOFF_SLEWS="$out/logs/port_slews_$corner.tcl" "$@" \
    timeout "$limit" openroad -no_init -exit -threads 3 "scripts/$script" >"$out/logs/$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || grep -q '^\[ERROR' "$out/logs/$log"; then
    fail "views $corner: $script ended with exit $status ($out/logs/$log): $(grep -m1 -E '^(\[ERROR|Error)' "$out/logs/$log")"
    stop
  fi
}

for corner in $corners; do
  session "$corner" handoff_port_slews.tcl "port_slews_$corner.log"
  if [ "$corner" = ss_100C_1v60 ]; then
    session "$corner" handoff_view.tcl "view_$corner.log" HANDOFF_LEF="$out/evb_top/evb_top.lef" HANDOFF_CELL_LEF="$cell_lef" HANDOFF_TECH_LEF="$tech_lef"
  else
    session "$corner" handoff_view.tcl "view_$corner.log"
  fi
  session "$corner" handoff_view_checks.tcl "checks_$corner.log"
  lib="$out/evb_top/evb_top_$corner.lib"
  if ! grep -q '^  cell ("\?evb_top"\?)' "$lib" 2>/dev/null; then
    fail "views $corner: $lib holds no cell evb_top"
    stop
  fi
  raised=$(grep -h '^view_checks: [0-9]' "$out/logs/checks_$corner.log")
  if [ -z "$raised" ]; then
    fail "views $corner: the derated checks were not applied ($out/logs/checks_$corner.log)"
    stop
  fi
  echo "PASS views $corner: $raised"
done
if ! grep -q '^MACRO evb_top' "$out/evb_top/evb_top.lef"; then
  fail "views: $out/evb_top/evb_top.lef holds no macro evb_top"
  stop
fi

# MANIFEST
commit=$(git rev-parse HEAD)
changes=$(git --no-optional-locks status --porcelain | wc -l)
if [ "$changes" -gt 0 ]; then
  commit+=" (tree dirty: $changes paths changed or untracked)"
fi

stamp() {
  date -u -r "$1" +%Y-%m-%dT%H:%M:%SZ
}

flow_run() {
  echo "$1 of $(stamp "$1"), sha256 $(sha256sum "$1" | cut -c1-16)"
}

signoff_run() {
  local verdict
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$1/report.json")
  echo "sign-off $1/report.json of $(stamp "$1/report.json"), verdict $verdict"
}

top_run=$(flow_run "$top_results/6_final.odb")
band_run=$(flow_run "$band_results/6_final.odb")
top_signoff_run=$(signoff_run "$top_signoff")
band_signoff_run=$(signoff_run "$band_signoff")
manifest=$out/manifest.csv

row() {
  local path=$1 level=$2 kind=$3 corner=$4 mode=$5 run=$6
  local hash
  hash=$(sha256sum "$out/$path" | cut -d' ' -f1)
  printf '%s,%s,"%s",%s,%s,%s,"%s","%s"\n' "$path" "$level" "$kind" "$corner" "$mode" "$hash" "$commit" "$run" >>"$manifest"
}

echo "file,level,kind,corner,mode,sha256,commit,run" >"$manifest"
row evb_top/evb_top.gds evb_top "GDS with band and SRAM layouts" - - "$top_run"
row evb_top/evb_top.lef evb_top "LEF abstract" - - "$top_run"
for corner in $corners; do
  row "evb_top/evb_top_$corner.lib" evb_top "Liberty view" "$corner" func "$top_run and the parasitics of $top_signoff_run"
done
row evb_top/evb_top_synth.v evb_top "synthesized netlist" - - "$top_run"
row evb_top/evb_top.v evb_top "final netlist" - - "$top_run"
for corner in $corners; do
  row "evb_top/evb_top_$corner.spef" evb_top SPEF "$corner" - "$top_signoff_run"
done
for mode in func shift; do
  row "evb_top/evb_top_$mode.sdc" evb_top "SDC written by the timer" - "$mode" "on the layout and parasitics of $top_signoff_run"
done
row evb_band/evb_band.gds evb_band GDS - - "$band_run"
row evb_band/evb_band.lef evb_band "LEF abstract" - - "$band_run"
for corner in $corners; do
  row "evb_band/evb_band_$corner.lib" evb_band "Liberty view" "$corner" func "$band_run"
done
row evb_band/evb_band_synth.v evb_band "synthesized netlist" - - "$band_run"
row evb_band/evb_band.v evb_band "final netlist" - - "$band_run"
for corner in $corners; do
  row "evb_band/evb_band_$corner.spef" evb_band SPEF "$corner" - "$band_signoff_run"
done
for mode in func shift; do
  row "evb_band/evb_band_$mode.sdc" evb_band "SDC written by the timer" - "$mode" "on the layout and parasitics of $band_signoff_run"
done
for path in "$out"/logs/*; do
  name=$(basename "$path")
  kind=log
  level=evb_top
  run=$top_run
  [[ $name == port_slews_*.tcl ]] && kind="input slews of the Liberty views"
  [[ $name == sdc_references.txt ]] && kind="reference registers of the SDCs"
  if [[ $name == sdc_evb_band_* ]]; then
    level=evb_band
    run=$band_run
  fi
  row "logs/$name" $level "$kind" - - "$run"
done

listed=$(($(wc -l <"$manifest") - 1))
present=$(find "$out" -type f ! -name manifest.csv | wc -l)
if [ "$listed" -ne "$present" ]; then
  fail "manifest: $listed files listed, $present in $out"
  stop
fi
echo "PASS manifest: $listed files in $manifest, commit $commit"
echo "handoff: PASS"
