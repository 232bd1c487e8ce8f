include = "signoff/evb_top.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/evb_top/results/sky130hd/evb_top/base/1_2_yosys.v"
odb = "build/evb_top/results/sky130hd/evb_top/base/6_final.odb"
gds = "build/evb_top/results/sky130hd/evb_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/evb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evb_top_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
