#!/bin/bash
# Usage: supply_feeds.sh write|check ODB
# write puts the feeds found in ODB into the top's sign-off configurations; check fails
# when a configuration's table differs from them.
set -u
action=$1
odb=$2
out=${FEEDS_OUT:-build/supply_feeds}
configs=${FEEDS_CONFIGS:-signoff/evb_top.toml signoff/evb_top_eco1.toml}
mkdir -p "$out"

if [ ! -f "$odb" ]; then
  echo "FAIL supply feeds: $odb is missing"
  exit 1
fi
if ! FEEDS_ODB=$odb openroad -no_init -exit scripts/supply_feeds.tcl > "$out/openroad.log" 2>&1; then
  tail -5 "$out/openroad.log"
  echo "FAIL supply feeds: no table from $odb"
  exit 1
fi
sed -n '/^\[power.sources\]/,$p' "$out/openroad.log" > "$out/feeds.toml"

# The table runs from its heading to the end of the VSS list
table() {
  awk '/^\[power.sources\]/ {on = 1} on {print} on && /^\]/ && vss {exit} /^VSS = \[/ {vss = 1}' "$1"
}

status=0
for config in $configs; do
  case $action in
    write)
      python3 - "$config" "$out/feeds.toml" <<'PY'
import re, sys
config, feeds = sys.argv[1], sys.argv[2]
text = open(config).read()
table = open(feeds).read()
pattern = re.compile(r"^\[power\.sources\]\n.*?^VSS = \[\n.*?^\]\n", re.S | re.M)
if not pattern.search(text):
    sys.exit(f"no [power.sources] table in {config}")
open(config, "w").write(pattern.sub(lambda match: table, text, count=1))
PY
      echo "wrote $config";;
    check)
      if diff <(table "$config") "$out/feeds.toml" > "$out/$(basename "$config").diff"; then
        echo "PASS supply feeds: $config has the $(grep -c met5 "$out/feeds.toml") strap ends of $odb"
      else
        echo "FAIL supply feeds: $config differs from the strap ends of $odb ($out/$(basename "$config").diff)"
        head -4 "$out/$(basename "$config").diff"
        status=1
      fi;;
    *)
      echo "usage: supply_feeds.sh write|check ODB"
      exit 2;;
  esac
done
exit $status
