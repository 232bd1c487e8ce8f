include = "signoff/evb_band.limits.toml"
design = "designs/evb_band.json"
patience = 4

[files]
synth = "build/evb_band/results/sky130hd/evb_band/base/1_synth.v"
odb = "build/evb_band/results/sky130hd/evb_band/base/6_final.odb"
gds = "build/evb_band/results/sky130hd/evb_band/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/evb_band_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evb_band_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "qualified"
from = ["u_ring_segment.held_*"]
reason = "held trims and enables, copied into the core on config_copy, which the top derives from its synchronized update toggle"
