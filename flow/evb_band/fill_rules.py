import json
import sys
from pathlib import Path

platform, output, top_layer = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]

# FILL RULES
rules = json.loads((platform / "fill.json").read_text())
names = list(rules["layers"])
if top_layer not in names:
    sys.exit(f"fill_rules: {top_layer} is not a fill layer of {platform / 'fill.json'}")
kept = names[: names.index(top_layer) + 1]
rules["layers"] = {name: rules["layers"][name] for name in kept}
(output / "fill.json").write_text(json.dumps(rules, indent=2) + "\n")

# LAYER TABLE
# The DEF reader names fill shapes LAYER.FILL. Without an entry of its own each would
# stream to the routing layer's number with datatype 28, which is no fill layer.
fill_layers = {"met1": "36/28", "met2": "41/28", "met3": "34/28", "met4": "51/28", "met5": "59/28"}
technology = (platform / "sky130hd.lyt").read_text()
anchor = "layer_map('areaid.analog"
if technology.count(anchor) != 1:
    sys.exit("fill_rules: the DEF layer map of sky130hd.lyt was not found")
entries = "".join(f"'{name}.FILL : {number}';" for name, number in fill_layers.items())
technology = technology.replace(anchor, "layer_map(" + entries + anchor[len("layer_map("):])
(output / "sky130hd.lyt").write_text(technology)
print(f"fill_rules: fill on {', '.join(kept)}, fill layers mapped in {output / 'sky130hd.lyt'}")
