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
reason = "ring_rst_n clears the two stages of u_ring_flag_sync at once, and their ring-in-reset flag is released two clk edges after ring_rst_n rises; the flag rises between edges, so only config_copy (the copy decision) and ring_reset_seen (the status decision) sample it; on ring_clk it clears u_ring_reset_sync, whose block only ring_block_seen and ring_clear_stage1 sample"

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
# nowhere else, so the drop along the 4.27 mm straps is counted. The table is generated
# from the top's floorplan by make supply-feeds (scripts/supply_feeds.tcl), and make
# supply-feeds-check fails when it no longer matches the straps.
[power.sources]
VDD = [
  ["met5", 6.00, 24.97], ["met5", 4270.16, 24.97],
  ["met5", 6.00, 52.17], ["met5", 4270.16, 52.17],
  ["met5", 6.00, 79.37], ["met5", 4270.16, 79.37],
  ["met5", 6.00, 106.57], ["met5", 4270.16, 106.57],
  ["met5", 6.00, 133.77], ["met5", 4270.16, 133.77],
  ["met5", 6.00, 160.97], ["met5", 4270.16, 160.97],
  ["met5", 6.00, 188.17], ["met5", 4270.16, 188.17],
  ["met5", 6.00, 215.37], ["met5", 4270.16, 215.37],
  ["met5", 6.00, 242.57], ["met5", 4270.16, 242.57],
  ["met5", 6.00, 269.77], ["met5", 4270.16, 269.77],
  ["met5", 6.00, 296.97], ["met5", 4270.16, 296.97],
  ["met5", 6.00, 324.17], ["met5", 4270.16, 324.17],
  ["met5", 6.00, 351.37], ["met5", 4270.16, 351.37],
  ["met5", 6.00, 378.57], ["met5", 4270.16, 378.57],
  ["met5", 6.00, 405.77], ["met5", 4270.16, 405.77],
  ["met5", 6.00, 432.97], ["met5", 4270.16, 432.97],
  ["met5", 6.00, 460.17], ["met5", 4270.16, 460.17],
  ["met5", 6.00, 487.37], ["met5", 4270.16, 487.37],
  ["met5", 6.00, 514.57], ["met5", 4270.16, 514.57],
  ["met5", 6.00, 541.77], ["met5", 4270.16, 541.77],
  ["met5", 6.00, 568.97], ["met5", 4270.16, 568.97],
  ["met5", 6.00, 596.17], ["met5", 4270.16, 596.17],
  ["met5", 6.00, 623.37], ["met5", 4270.16, 623.37],
  ["met5", 6.00, 650.57], ["met5", 4270.16, 650.57],
  ["met5", 6.00, 677.77], ["met5", 4270.16, 677.77],
  ["met5", 6.00, 704.97], ["met5", 4270.16, 704.97],
  ["met5", 6.00, 732.17], ["met5", 4270.16, 732.17],
  ["met5", 6.00, 759.37], ["met5", 4270.16, 759.37],
  ["met5", 6.00, 786.57], ["met5", 4270.16, 786.57],
  ["met5", 6.00, 813.77], ["met5", 4270.16, 813.77],
  ["met5", 6.00, 840.97], ["met5", 4270.16, 840.97],
  ["met5", 6.00, 868.17], ["met5", 4270.16, 868.17],
  ["met5", 6.00, 895.37], ["met5", 4270.16, 895.37],
  ["met5", 6.00, 922.57], ["met5", 4270.16, 922.57],
  ["met5", 6.00, 949.77], ["met5", 4270.16, 949.77],
  ["met5", 6.00, 976.97], ["met5", 4270.16, 976.97],
  ["met5", 6.00, 1004.17], ["met5", 4270.16, 1004.17],
  ["met5", 6.00, 1031.37], ["met5", 4270.16, 1031.37],
  ["met5", 6.00, 1058.57], ["met5", 4270.16, 1058.57],
]
VSS = [
  ["met5", 6.00, 21.67], ["met5", 4270.16, 21.67],
  ["met5", 6.00, 48.87], ["met5", 4270.16, 48.87],
  ["met5", 6.00, 76.07], ["met5", 4270.16, 76.07],
  ["met5", 6.00, 103.27], ["met5", 4270.16, 103.27],
  ["met5", 6.00, 130.47], ["met5", 4270.16, 130.47],
  ["met5", 6.00, 157.67], ["met5", 4270.16, 157.67],
  ["met5", 6.00, 184.87], ["met5", 4270.16, 184.87],
  ["met5", 6.00, 212.07], ["met5", 4270.16, 212.07],
  ["met5", 6.00, 239.27], ["met5", 4270.16, 239.27],
  ["met5", 6.00, 266.47], ["met5", 4270.16, 266.47],
  ["met5", 6.00, 293.67], ["met5", 4270.16, 293.67],
  ["met5", 6.00, 320.87], ["met5", 4270.16, 320.87],
  ["met5", 6.00, 348.07], ["met5", 4270.16, 348.07],
  ["met5", 6.00, 375.27], ["met5", 4270.16, 375.27],
  ["met5", 6.00, 402.47], ["met5", 4270.16, 402.47],
  ["met5", 6.00, 429.67], ["met5", 4270.16, 429.67],
  ["met5", 6.00, 456.87], ["met5", 4270.16, 456.87],
  ["met5", 6.00, 484.07], ["met5", 4270.16, 484.07],
  ["met5", 6.00, 511.27], ["met5", 4270.16, 511.27],
  ["met5", 6.00, 538.47], ["met5", 4270.16, 538.47],
  ["met5", 6.00, 565.67], ["met5", 4270.16, 565.67],
  ["met5", 6.00, 592.87], ["met5", 4270.16, 592.87],
  ["met5", 6.00, 620.07], ["met5", 4270.16, 620.07],
  ["met5", 6.00, 647.27], ["met5", 4270.16, 647.27],
  ["met5", 6.00, 674.47], ["met5", 4270.16, 674.47],
  ["met5", 6.00, 701.67], ["met5", 4270.16, 701.67],
  ["met5", 6.00, 728.87], ["met5", 4270.16, 728.87],
  ["met5", 6.00, 756.07], ["met5", 4270.16, 756.07],
  ["met5", 6.00, 783.27], ["met5", 4270.16, 783.27],
  ["met5", 6.00, 810.47], ["met5", 4270.16, 810.47],
  ["met5", 6.00, 837.67], ["met5", 4270.16, 837.67],
  ["met5", 6.00, 864.87], ["met5", 4270.16, 864.87],
  ["met5", 6.00, 892.07], ["met5", 4270.16, 892.07],
  ["met5", 6.00, 919.27], ["met5", 4270.16, 919.27],
  ["met5", 6.00, 946.47], ["met5", 4270.16, 946.47],
  ["met5", 6.00, 973.67], ["met5", 4270.16, 973.67],
  ["met5", 6.00, 1000.87], ["met5", 4270.16, 1000.87],
  ["met5", 6.00, 1028.07], ["met5", 4270.16, 1028.07],
  ["met5", 6.00, 1055.27], ["met5", 4270.16, 1055.27],
]
