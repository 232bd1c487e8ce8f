#!/bin/bash
# Usage: scripts/flag_samplers.sh [--rtl DIR] [--table FILE] [--out DIR]
# Every register that samples an asynchronously asserted flag, found in the elaborated RTL
# and compared with the table of them (scripts/flag_samplers.py).
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_root=$root
table=$root/tb/flag_samplers.txt
out=$root/build/flag_samplers

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl_root=$(cd "$2" && pwd); shift 2 ;;
    --table) table=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
done

# The kit cells and the SRAM are read from their Liberty as cells with port directions.
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
cells=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram=$kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
for file in "$cells" "$sram" "$table"; do
  if [ ! -f "$file" ]; then
    echo "FLAG SAMPLERS FAIL: no $file"
    exit 1
  fi
done

mkdir -p "$out"
sources=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + name for name in json.load(open(sys.argv[2]))['files']))" \
  "$rtl_root" "$root/design.json")
cat > "$out/elaborate.ys" <<YOSYS
read_liberty -lib $cells
read_liberty -lib $sram
read_slang --top evb_top -I $rtl_root/rtl $sources
hierarchy -top evb_top
proc
flatten
opt_clean
write_json $out/evb_top.json
YOSYS
if ! timeout 600 yosys -q -s "$out/elaborate.ys" -l "$out/elaborate.log" >/dev/null 2>&1; then
  grep -m 5 -i error "$out/elaborate.log"
  echo "FLAG SAMPLERS FAIL: the RTL did not elaborate ($out/elaborate.log)"
  exit 1
fi
python3 "$root/scripts/flag_samplers.py" "$out/evb_top.json" "$table"
