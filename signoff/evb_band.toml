include = "signoff/evb_band.limits.toml"
design = "designs/evb_band.json"
patience = 4

# The flow's results, or a saved copy of them given by -D results=FOLDER
[vars]
results = "build/evb_band/results/sky130hd/evb_band/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/evb_band_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evb_band_shift.sdc"]

# PORT BUDGETS
# Derived in the specification's port budget section; the SDCs carry the same numbers.
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.5, 5.5]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "result_in*"
modes = ["func"]
input_ns = [0.25, 6.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "presence_*"
modes = ["func"]
input_ns = [0.25, 6.2]
output_ns = [-0.25, 6.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "adjacent_*"
modes = ["func"]
input_ns = [0.25, 6.2]
output_ns = [-0.25, 6.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "result_out*"
modes = ["func"]
output_ns = [-0.25, 6.2]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.25, 25.0]
output_ns = [-0.25, 25.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.25, 8.0]
output_ns = [0.0, 8.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.25, 22.0]
output_ns = [-0.25, 22.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# The copy enable comes in on config_copy, and the synchroniser it follows is in the top's
# ring segment, so the band alone cannot show the qualifier that 'qualified' looks for.
[[crossing]]
scheme = "other"
from = ["u_ring_segment.ring_held*"]
reason = "held trims and enables, copied into the core on config_copy, which the top derives from its synchronized update toggle; the synchroniser is outside the band"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the core registers to the ring registers behind the clock mux"

# The band is tested where it stands, in the top's bench, which needs the SRAM's model
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
