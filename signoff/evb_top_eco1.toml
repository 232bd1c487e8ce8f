include = "signoff/evb_top_eco1.limits.toml"
design = "build/eco1/src/design.json"
patience = 6

# The reference is the patched copy's synthesis, and the layout is the base's routed top
# after the ECO script, both in the top's flow variant eco1.
[files]
synth = "build/evb_top/results/sky130hd/evb_top/eco1/1_2_yosys.v"
odb = "build/evb_top/results/sky130hd/evb_top/eco1/6_final.odb"
gds = "build/evb_top/results/sky130hd/evb_top/eco1/6_final.gds"

# FROZEN BASE
# A metal-only change: the same cells in the same places, with the base's pins and outline.
# The incremental router also moves wires of neighbouring nets and clock trunks, so the
# rerouted nets are counted without a bound and the top is timed again in full.
[frozen]
start = "build/evb_top/results/sky130hd/evb_top/base/6_final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "ECO 1 is wired from spare cells and metal on the signed-off base top"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/evb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/evb_top_shift.sdc"]

# MACROS
# The flow's SRAM LEF is a run-time copy with gate areas on the inputs, so that antenna
# repair sees the nets into the macros. The band views are the top build's own copies,
# an early abstract until the band is routed.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/evb_top/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "evb_band"
lef = "build/evb_top/band_views/evb_band.lef"
gds = "build/evb_top/band_views/evb_band.gds"
lib = { slow = "build/evb_top/band_views/evb_band_slow.lib", typical = "build/evb_top/band_views/evb_band_typical.lib", fast = "build/evb_top/band_views/evb_band_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"


# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_top.acknowledge", "u_ring_top.capture_request", "u_ring_top.update_toggle"]
reason = "update and capture toggles from the ring, and the acknowledge toggle back to it, each into a two-stage evb_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_top.u_ring_flag_sync.release_stage1", "u_ring_top.u_ring_flag_sync.release_stage2"]
reason = "ring_rst_n sets the core's ring-in-reset flag at once and is released through a two-stage evb_reset_sync on clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_top.held"]
to = ["u_ring_top.config_isolation_reject", "u_ring_top.config_window_length", "u_ring_top.config_window_ticks"]
reason = "held configuration, copied into the core when the synchronized update toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_top.snapshot"]
to = ["u_ring_top.segment"]
reason = "status snapshot, held from the acknowledge toggle on and loaded into the ring segment after that toggle is synchronized to ring_clk"

[[crossing]]
scheme = "other"
from = ["u_band*.scan_out", "u_ring_top.segment"]
to = ["scan_out"]
reason = "scan chains that end on ring registers; scan_out is read only in the shift mode, where test_mode clocks those registers from clk"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a top scan chain passes between the core registers and the ring registers behind the clock mux"

# SUPPLY FEED
# The chip's supply reaches the block from its core ring, which runs beside the west and
# east die edges and joins every met5 strap at both ends. Each strap is fed there and
# nowhere else, so the drop along the 4.2 mm straps is counted.
[power.sources]
VDD = [
  ["met5", 6.0, 24.97], ["met5", 4203.4, 24.97],
  ["met5", 6.0, 52.17], ["met5", 4203.4, 52.17],
  ["met5", 6.0, 79.37], ["met5", 4203.4, 79.37],
  ["met5", 6.0, 106.57], ["met5", 4203.4, 106.57],
  ["met5", 6.0, 133.77], ["met5", 4203.4, 133.77],
  ["met5", 6.0, 160.97], ["met5", 4203.4, 160.97],
  ["met5", 6.0, 188.17], ["met5", 4203.4, 188.17],
  ["met5", 6.0, 215.37], ["met5", 4203.4, 215.37],
  ["met5", 6.0, 242.57], ["met5", 4203.4, 242.57],
  ["met5", 6.0, 269.77], ["met5", 4203.4, 269.77],
  ["met5", 6.0, 296.97], ["met5", 4203.4, 296.97],
  ["met5", 6.0, 324.17], ["met5", 4203.4, 324.17],
  ["met5", 6.0, 351.37], ["met5", 4203.4, 351.37],
  ["met5", 6.0, 378.57], ["met5", 4203.4, 378.57],
  ["met5", 6.0, 405.77], ["met5", 4203.4, 405.77],
  ["met5", 6.0, 432.97], ["met5", 4203.4, 432.97],
  ["met5", 6.0, 460.17], ["met5", 4203.4, 460.17],
  ["met5", 6.0, 487.37], ["met5", 4203.4, 487.37],
  ["met5", 6.0, 514.57], ["met5", 4203.4, 514.57],
  ["met5", 6.0, 541.77], ["met5", 4203.4, 541.77],
  ["met5", 6.0, 568.97], ["met5", 4203.4, 568.97],
  ["met5", 6.0, 596.17], ["met5", 4203.4, 596.17],
  ["met5", 6.0, 623.37], ["met5", 4203.4, 623.37],
  ["met5", 6.0, 650.57], ["met5", 4203.4, 650.57],
  ["met5", 6.0, 677.77], ["met5", 4203.4, 677.77],
  ["met5", 6.0, 704.97], ["met5", 4203.4, 704.97],
  ["met5", 6.0, 732.17], ["met5", 4203.4, 732.17],
  ["met5", 6.0, 759.37], ["met5", 4203.4, 759.37],
  ["met5", 6.0, 786.57], ["met5", 4203.4, 786.57],
  ["met5", 6.0, 813.77], ["met5", 4203.4, 813.77],
  ["met5", 6.0, 840.97], ["met5", 4203.4, 840.97],
  ["met5", 6.0, 868.17], ["met5", 4203.4, 868.17],
  ["met5", 6.0, 895.37], ["met5", 4203.4, 895.37],
  ["met5", 6.0, 922.57], ["met5", 4203.4, 922.57],
  ["met5", 6.0, 949.77], ["met5", 4203.4, 949.77],
  ["met5", 6.0, 976.97], ["met5", 4203.4, 976.97],
  ["met5", 6.0, 1004.17], ["met5", 4203.4, 1004.17],
  ["met5", 6.0, 1031.37], ["met5", 4203.4, 1031.37],
  ["met5", 6.0, 1058.57], ["met5", 4203.4, 1058.57],
]
VSS = [
  ["met5", 6.0, 21.67], ["met5", 4203.4, 21.67],
  ["met5", 6.0, 48.87], ["met5", 4203.4, 48.87],
  ["met5", 6.0, 76.07], ["met5", 4203.4, 76.07],
  ["met5", 6.0, 103.27], ["met5", 4203.4, 103.27],
  ["met5", 6.0, 130.47], ["met5", 4203.4, 130.47],
  ["met5", 6.0, 157.67], ["met5", 4203.4, 157.67],
  ["met5", 6.0, 184.87], ["met5", 4203.4, 184.87],
  ["met5", 6.0, 212.07], ["met5", 4203.4, 212.07],
  ["met5", 6.0, 239.27], ["met5", 4203.4, 239.27],
  ["met5", 6.0, 266.47], ["met5", 4203.4, 266.47],
  ["met5", 6.0, 293.67], ["met5", 4203.4, 293.67],
  ["met5", 6.0, 320.87], ["met5", 4203.4, 320.87],
  ["met5", 6.0, 348.07], ["met5", 4203.4, 348.07],
  ["met5", 6.0, 375.27], ["met5", 4203.4, 375.27],
  ["met5", 6.0, 402.47], ["met5", 4203.4, 402.47],
  ["met5", 6.0, 429.67], ["met5", 4203.4, 429.67],
  ["met5", 6.0, 456.87], ["met5", 4203.4, 456.87],
  ["met5", 6.0, 484.07], ["met5", 4203.4, 484.07],
  ["met5", 6.0, 511.27], ["met5", 4203.4, 511.27],
  ["met5", 6.0, 538.47], ["met5", 4203.4, 538.47],
  ["met5", 6.0, 565.67], ["met5", 4203.4, 565.67],
  ["met5", 6.0, 592.87], ["met5", 4203.4, 592.87],
  ["met5", 6.0, 620.07], ["met5", 4203.4, 620.07],
  ["met5", 6.0, 647.27], ["met5", 4203.4, 647.27],
  ["met5", 6.0, 674.47], ["met5", 4203.4, 674.47],
  ["met5", 6.0, 701.67], ["met5", 4203.4, 701.67],
  ["met5", 6.0, 728.87], ["met5", 4203.4, 728.87],
  ["met5", 6.0, 756.07], ["met5", 4203.4, 756.07],
  ["met5", 6.0, 783.27], ["met5", 4203.4, 783.27],
  ["met5", 6.0, 810.47], ["met5", 4203.4, 810.47],
  ["met5", 6.0, 837.67], ["met5", 4203.4, 837.67],
  ["met5", 6.0, 864.87], ["met5", 4203.4, 864.87],
  ["met5", 6.0, 892.07], ["met5", 4203.4, 892.07],
  ["met5", 6.0, 919.27], ["met5", 4203.4, 919.27],
  ["met5", 6.0, 946.47], ["met5", 4203.4, 946.47],
  ["met5", 6.0, 973.67], ["met5", 4203.4, 973.67],
  ["met5", 6.0, 1000.87], ["met5", 4203.4, 1000.87],
  ["met5", 6.0, 1028.07], ["met5", 4203.4, 1028.07],
  ["met5", 6.0, 1055.27], ["met5", 4203.4, 1055.27],
]
