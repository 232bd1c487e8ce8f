Top global routing, first runs
==============================


Global routing on met1 to met5, with met5 obstructed for signals over every band. All
runs start from the same tree (CTS run 3 of top_cts.txt) except the last, which follows
a floorplan change. Overflow is the router's total after its 30 extra iterations.

::

  run  change                                         overflow   where
  1    stock adjustments 0.6/0.45/0.2/0.15/0.15       stopped    band 0 (11,397 tiles), SRAM strip
  2    band and SRAM ties merged per macro edge       4,930 *    hit nets through the bands
  3    hit port buffers below their ports             833 *      strip and upper east SRAM
  4    clock net rules taken off                      2,083      strip, detours across the SRAMs
  5    stock 0.2 on every layer                       44         two SRAM tie nets
  6    as 5, -allow_congestion                        43         incremental route after repair stops
  7    as 5, tile grid shifted up by 0.92 um          43         same two nets
  8    upper SRAM row 6.9 um below the core edge      see below

  * at the 10th or 25th extra iteration, run stopped

Run 1. Synthesis gives each tied macro input a tie cell of its own. Band 0's 238 tied
west inputs (result_in, presence_west_in, adjacent_west_in) face the die edge, and the
placer put their ties as far as 1.6 mm away:

::

  net144   u_band0 result_in[18]    u_band0_145 conb_1 LO at 1620.12 783.36

The router ran these nets across all four band outlines, where it has no capacity. The
ties of one edge of one macro now share one tie cell near that edge (tie_merge.tcl), 323
inputs on 18 tie cells.

Run 2. The hit port buffers had been spread by the placer: 771 of 1,856 stood more than
20 um from their port across, and 256 sat down the channels between bands. Each now
stands in the north strip straight below its port (hit_buffers.tcl); the largest move
was 61 um. The bands and the north strip were then free of overflow.

Run 3. One net took 200 tracks in every tile along its path across u_sram1:

::

  Horizontal 0 200 200 3539.7 738.3 ... net:net3688

It is a ring_clk wire buffered by the tree builder (wire3700 to wire3701, buf_16), with
the tree's non-default rule. Clock nets now route with the default rule.

Run 4 moved the rest of the strip's overflow onto the SRAMs. The strip between the SRAM
rows carries the east SRAMs' data and the east ports, and needs its met1 tracks: at the
stock 0.2 on every layer (run 5) only 44 remained, all on two tie nets. They feed clk1
and addr1[1:0] of the upper SRAMs, which sit on the SRAMs' north edge, flush with the
north core edge. The router could not reach them from the die margin above, and the
incremental route after repair then stops:

::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Neither allowing the congestion nor a grid shifted to end a tile row at the SRAM edges
changed that. The upper SRAM row now stands one router tile (6.9 um) below the north
core edge, which keeps its top edge offset and leaves a row above it for these ties. The
same pins will carry the clock once clk1 is tied to clk.

Run 8 (make top-grt from the floorplan on, 9 min 32 s) routed globally with no overflow:

::

  Total           902458         97634           10.82%             0 /  0 /  0

After repair at global route the flow corners gave +0.627 ns of setup and +0.054 ns of
hold, and the repair inserted 821 diodes in five rounds, leaving 2 nets for the detailed
router's repair.

Detailed routing of run 8 took 16 min 13 s on 4 threads. The first pass ended clean in
six iterations (7,729, 4,494, 3,784, 256, 2, 0 violations), then five antenna rounds
added 944, 21, 25, 22 and 11 diodes, each followed by a routing pass that ended clean:

::

  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.

Total 711,283 um of signal wire (met1 356,335, met2 177,695, met3 158,517, met4 12,043,
met5 6,691) and 87,012 vias, 1,844 diodes, 136,788 filler cells. Fill is the filler
cells only; metal density fill is not drawn, since sign-off does not judge density here.
The GDS was merged with the SRAM GDS; the band is an abstract without layout until it is
routed, so the merge leaves evb_band empty (GDS_ALLOW_EMPTY).

The final report read its own SPEF with warnings on nets named like an instance (the
band 0 tie net and several trunk nets):

::

  [WARNING STA-1652] .../6_final.spef line 642187, pin tie_u_band0_west_lo:1160 not found.

SPEF readers take NAME:N for a pin of instance NAME, so those nets lost their
parasitics. The final report now renames such nets (27) before the layout is written,
and the trunk and tie scripts name their nets apart.

Run 9 repeats global and detailed routing on the same tree with the fixes that the
first sign-off run asked for (top_signoff.txt): tie cells of at most 40 inputs, a
buf_16 for the test_mode port buffer, and a capacitance margin of 20% in repair_design.
These were run in a separate work folder (build/evb_top/rerun) with the recipes' ORFS
commands, while the first sign-off run still read the results of run 8.

Run 9 figures: global routing 2 min 40 s with no overflow, +0.599 ns setup and +0.060 ns
hold at global route, 980 diodes there; detailed routing 14 min, clean after six
iterations, then 927 and 4 diodes with two more passes, 0 violations and 0 antenna
violations at the end. 714,874 um of wire, 87,396 vias, 1,911 diodes. Of the antenna
violations, nearly a thousand show up only after the first detailed route in both runs,
although global routing repaired with a ratio margin of 30%.

::

  run   overflow  DRT violations  antenna  diodes  wire (um)  setup ss (sign-off)  hold
  8     0         0               0        1,844   711,283    +0.890 ns            -4.638 ns (shift)
  9     0         0               0        1,911   714,874    see top_signoff.txt

Run 10: the routed band views

Run 10 places and routes the top again on the views of the routed band, with the die
widened to 4:1 (4,276.16 x 1,068.96 um), a buf_4 receiver fixed against each of the 128
dout0 pins, the ring clock mux tapped from the clk tree and clock leaves over 150 ps
split (see the clock tree record).

Its first attempt stopped in the global route stage:

::

  [INFO DPL-0034] Detailed placement failed on the following 5 instances:
  [INFO DPL-0035]  input973 input889 input974 u_band0_160 input2126
  [ERROR DPL-0036] Detailed placement failed.

With the routed band's LEF the placer had put 97 of band 0's west input ties into the
north strip, where the hit port buffers then found no room at the west end. The tie
merge now runs before the hit buffers are placed (323 inputs on 24 ties), and the stage
went through:

::

  global route   no overflow, setup +0.416 ns, hold +0.056 ns (flow, ss and ff)
  detailed route 20.5 minutes, 0 violations, then antenna rounds
  [INFO ANT-0002] Found 1 net violations.     (after the last round)

The last antenna violation stayed: u_sram/net3188 runs on met5 to u_sram1/din0[16], and
no diode found room beside the macro. Sign-off confirmed it (top sign-off record).
A buffer against each din0 pin, as for dout0, was tried in the next run and stopped the
placer's timing repair, because a kept load on a write data net cannot take a buffer:

::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'sram_data_driver_u_sram_u_sram3_3/A' is dont_touch.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net u_sram/pin_data\[99\]

We took it out again.

Run 11

Run 11 repeats run 10 from the tree with the ring clock tap judged on shift-mode
arrivals (clock tree record). Global routing had no overflow, with +0.433 ns of setup and
+0.045 ns of hold in the flow; detailed routing ended with 0 violations and, this time,
0 antenna violations after its antenna rounds. The whole run from the tree to GDS took
28 minutes on 4 threads.

Runs 12 to 15

These runs carry three changes and were built on the band views of band route run 4.

* The SRAM ``addr0`` and ``wmask0`` pins get clkinv_16 drivers. Run 12 fed each from a
  bufinv_16 and read 0.039 to 0.041 ns at the pins on placement estimates, although the
  cell tables promised 0.031 to 0.033 ns. The difference is the macro's Liberty, which
  reads slew between 10% and 90% where the cells read 20% to 80%, so OpenSTA reports the
  pin's slew a third higher. From run 14 each driver is fed by a second clkinv_16 and a
  buf_12 (0.036 to 0.038 ns at the pins on the floorplan).
* A stage after the tree repairs hold with the shift SDC and then setup with the
  functional one (shift_hold.tcl). Run 15 on placement:

  ::

    shift, before   worst slack min -0.229
    [INFO RSZ-0046] Found 109 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 93 hold buffers.
    shift, after    worst slack min 0.100
    functional, after the setup pass   worst slack max 0.350

* The band views carry derated checks (band views record), so the top repairs the ring
  reset's removal against 2.64 ns instead of 2.40 ns at ss.

Run 14 was judged by sign-off's timing checks alone. Hold passed in both modes, and two
pins were over the slew limit: u_sram/u_sram1/din0[13] at 1.737 ns, a 670 um net on which
the antenna rounds of detailed routing had put 110 diodes, and u_band0/test_mode at
1.541 ns. Run 15 therefore got the repair stage after detailed routing that the band
uses (flow/common/eco.tcl, make target top-eco):

::

  global route    no overflow after 28 extra iterations, setup +0.320 ns, hold +0.068 ns
  detailed route  0 violations, 1 antenna violation left after five rounds
  repair          [INFO RSZ-0034] Found 3 slew violations.  Inserted 1 buffers in 1 nets.
                  [INFO RSZ-0046] Found 7 endpoints with hold violations.  Inserted 7.
                  21 nets routed again, 0 violations, 0 antenna violations

Sign-off run 5 of that database passed every check except the slew at u_band0/test_mode
(1.545 ns). Repair skips nets that case analysis holds constant, so the repair stage now
lifts the case on the ports that a level names (test_mode at the top) while it runs. On
the same routed database it found 4 slew violations, inserted 2 buffers and routed 23
nets again with no violation.

Runs 16 to 18: the trunk aimed at the band's port registers
-----------------------------------------------------------

The targets script found the bands' port registers 0.41 to 0.43 ns after the top's mean
clock arrival at ss on run 15 (limit 0.3 ns). The trunk had aimed each band clock pin at
the top's mean less the mean of the band view's earliest and latest clock tree arcs,
about 2.25 ns at ss, while the port registers sit 2.567 ns behind the pin. Each band
view now states the port registers' mean insertion (band views record), and the trunk
aims at it. Run 16, from the floorplan on the new views:

::

  clock_trunk: band insertion delay 2.567 ns, band pins -0.844 ns early before balancing
  clock_trunk: 1 delay stages, band pins 0.049 ns from their target

The band pins cannot come earlier, since the west trunk is already the shortest path to
them, so the balance put a clkdlybuf4s50_1 ahead of the top's own tree, and the top's
registers moved from 4.495 to 4.940 ns at ss on placement estimates. On the routed
layout the targets script then read the port registers +0.052 to +0.095 ns from the
top's mean at ss and +0.020 to +0.037 ns at ff.

Top sign-off run 7 (on run 16) failed one check:

::

  FAIL  clocks       11 of 13 items passed
        fail slew/func/tt_025C_1v80: 180.52 ps (at most 150), u_sram/pin_data[108]$_DFF_P_/CLK; 2 of 1712 pins over

The clock net split after the tree (clock_split.tcl) had cut the SRAM data clock's leaf
at the median of its sinks, which left u_sram/pin_data[108] at x = 3,373 um on one
clkbuf_16 with two sinks at 2,798 and 2,814 um. Run 17 splits the nets still over the
limit once more after repair. That cured the data clock (clocks passed in sign-off
run 8), but the same pass gave the ring clock nets into the bands a third twin, and the
ring clock trunk that feeds the twins rose to 1.535 ns of slew at ss:

::

  FAIL  electrical   17 of 19 items passed
        fail slew/func/ss_100C_1v60: 4 pins over; worst clkbuf_1_1_0_ring_clk_split_split/A 1.535 ns (at most 1.5)

All four pins are on clknet_0_ring_clk. Run 18 leaves the nets into the bands out of the
second pass, so the ring clock keeps the structure of run 16, which passed electrical.
