Release 1.1
===========

Release 1.1 is one ``make signoff`` of commit 61d879d from a clean clone with an empty
build folder, followed by the hand-off targets and ``signoff run --release`` on both
levels, all in that clone. It replaces release 1.0 (release 1.0 record), whose flat
timing missed hold at the removal of ``ring_reset`` into band 2 and whose top views were
50 ps pessimistic at the ring inputs. Two changes lie between them: the band views take
their hold values with fast edges at the data pins (commit a992db1), and their setup
values at the pin slews of top route run 19, as scripts/band_pin_slews.tcl reads them
(commit 61d879d). The band views record gives both.

``make signoff`` took 2 h 1 min of wall time, on 8 threads for the band's routing and 4
for the top's. The band came out with the figures of band route run 4, its views with
those of the working build's band views, and the top gave the figures of top route run 20 and sign-off run 11 of the
working build.

Verdicts
--------

::

  SIGNOFF PASS evb_band: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
  SIGNOFF PASS evb_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  flat_timing: PASS
  scan_shift: PASS
  four_state: PASS
  targets: PASS

``make signoff`` printed no misses and no make error. The lock is not applicable in
the clone, which lies outside the working tree that holds the locked limits. ``signoff
lock`` passes in the working checkout on the same files.

``signoff run --release`` on each level, each with an --out folder of its own, after the
run and on the same databases:

::

  SIGNOFF PASS evb_band: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
  SIGNOFF PASS evb_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Figures
-------

::

  evb_band  setup_slack_ns=0.15186 hold_slack_ns=0.012498 synth_cells=27507 placed_cells=31436
            cell_area_um2=2.6123e+05 wire_length_um=1.355e+06 power_mw=23.655 ir 0.010%
  evb_top   setup_slack_ns=0.24945 hold_slack_ns=0.08247 synth_cells=8563 placed_cells=12796
            cell_area_um2=1.1776e+05 wire_length_um=7.4899e+05 power_mw=129.96 ir 0.725%

Placed over the five placements: 4 x 31,436 + 12,796 = 138,540 cells.

Targets script (clock balance from the sign-off extraction, one corner a session):

::

  PASS clock ss_100C_1v60 top registers: 1608 on clk, mean arrival 4.582 ns, spread 0.547 ns
  PASS clock ss_100C_1v60 u_band0: clk pin 2.060 ns + insertion 2.567 ns = port register mean 4.627 ns, +0.045 ns from the top's mean
  PASS clock ss_100C_1v60 u_band2: clk pin 2.096 ns + insertion 2.568 ns = port register mean 4.665 ns, +0.083 ns from the top's mean
  PASS clock ff_n40C_1v95 u_band2: clk pin 0.798 ns + insertion 0.959 ns = port register mean 1.757 ns, +0.029 ns from the top's mean
  PASS clock ss_100C_1v60 u_sram/u_sram1/clk0: arrival 4.747 ns, +0.165 ns from the top's mean, limit 0.500
  PASS ir drop: band 0.010% + top 0.725% = 0.735%, limit 3.0%
  PASS latency band 0: 17 cycles, limit 20   (bands 1 to 3 the same)
  PASS top band channels: 19.32 19.32 19.32 um between bands, limit 20.0

Scan shift: 12 of 12 chains return the 2,370-bit pattern after exactly their length
(2,306 and 2,305 flip-flops in each band's chains, 428 and 427 at the top). Four-state:
no control output unknown after reset, 45 records left the event port.

``make -k own-checks-test`` in the same clone, each own check on its bad input:

::

  PASS flat-missing: FAIL inputs: tests/cases/own_checks/no_band/layout/final.v is missing
  PASS flat-unannotated: FAIL func ss_100C_1v60 annotation: 4 loaded nets without parasitics, 1905 ...
  PASS flat-negative: FAIL func ss_100C_1v60 overall: WNS -12.387 ns, TNS -131925.594 ns, hold 0.3 ...
  PASS scan-stuck: FAIL shift chain 2: 2306 flip-flops, 1136 of 2370 bits wrong, first at bit 0
  PASS four-state: FAIL ring_dout: unknown in 264 of 2000 cycles
  PASS latency: FAIL latency band 0: 21 cycles, limit 20
  PASS ir: FAIL ir drop: band 1.4% + top 1.7% = 3.1%, limit 3.0%

Flat timing
-----------

Both netlists linked, each level's sign-off extraction, one corner a session
(build/own/flat_timing/summary.txt):

::

  mode   corner             WNS ns       TNS ns    hold ns  hold TNS ns
  func   ss_100C_1v60        0.213        0.000      0.348        0.000
  func   ff_n40C_1v95        4.449        0.000      0.062        0.000
  shift  ss_100C_1v60       18.455        0.000      0.372        0.000
  shift  ff_n40C_1v95       23.525        0.000      0.062        0.000

  group                                func ss           func ff          shift ss          shift ff
  inside u_band0                 1.866 / 0.379     5.405 / 0.062    22.236 / 0.379    23.804 / 0.062
  between bands, chain           7.418 / 1.750    10.727 / 0.493    44.918 / 1.750    48.227 / 0.493
  between bands, presence        4.789 / 1.082     9.619 / 0.274    42.289 / 1.082    47.119 / 0.274
  between bands, adjacency       7.206 / 2.106    10.625 / 0.597    44.706 / 2.106    48.125 / 0.597
  between bands, ring           45.101 / 2.685    48.161 / 0.835    45.178 / 2.658    48.196 / 0.825
  bands to top                   7.110 / 0.864    10.568 / 0.191    44.610 / 0.864    48.068 / 0.191
  top to bands                   7.211 / 0.608    10.441 / 0.145    45.036 / 0.608    48.173 / 0.145
  inside top                     3.216 / 0.394     4.910 / 0.086    21.558 / 0.424    23.525 / 0.082
  inputs                         0.213 / 0.348     4.449 / 0.359    18.455 / 0.372    25.871 / 0.365
  outputs                        4.082 / 0.776     5.668 / 0.232    25.453 / 0.752    28.170 / 0.225

The path that release 1.0 missed, the removal of ``ring_reset`` into band 2's held ring
registers, now meets it with 1.025 ns to spare at ss (10_top_to_bands.rpt, func, ss). The
top's hold repair, which reads the new band view, put a delay gate into the top's side of
that path:

::

  u_ring_top/ring_clear_stage2$_DFF_P_/CLK                            5.387 ^
  u_ring_top/hold3633/X (dlygate4sd3_1)                              7.074 v
  place3117/X (buf_6)                      fanout 3   slew 0.280     7.672 v
  u_band2/hold3192/X (dlygate4sd3_1)                                 8.937 v
  u_band2/_2125_/Y (nand2_4)               fanout 17  slew 0.946     9.856 ^
  u_band2/u_ring_segment.ring_held[4]$_DFF_PP0_/RESET_B              9.882 ^
  library removal time                                               0.913
  slack (MET)                                                        1.025

Hand-off
--------

``make handoff`` wrote build/handoff/ with 37 files and a manifest that names commit
61d879d (handoff: PASS). ``make handoff-check`` read the top views into a chip-level
session with the port budgets, reproduced the 12 paths of each flat timing report at ss
and ff, and compared each port group with flat timing. Every group agrees within 8 ps:

::

  corner  group          check   view ns   flat ns  view-flat  bands-flat
  ss      hit inputs     setup     4.380     4.374    +0.006     +0.005
  ss      hit inputs     hold      0.344     0.348    -0.004     -0.003
  ss      ring inputs    setup    17.961    17.956    +0.005     +0.001
  ss      ring_dout      setup    26.203    26.210    -0.007     +0.000
  ss      ring_dout      hold      2.584     2.576    +0.008     +0.000
  tt      ring inputs    setup    23.439    23.436    +0.003     +0.000
  ff      ring inputs    setup    25.741    25.741    +0.000     +0.000
  check_top_views: PASS (tolerance 0.020 ns)

``make handoff-check-test`` fails the check on its bad input, a fast view written with
three corners loaded:

::

  PASS three-corners: FAIL ff_n40C_1v95 event outputs: setup view 1.143 flat 5.668 (-4.525, ...)

Bus plan and pictures
---------------------

``make bus-plan`` passed and wrote the bus plan record in runs from this run. ``make
top-clock-report`` gave the SRAM ``addr0`` and ``wmask0`` slews (0.035 to 0.038 ns at ss,
0.023 to 0.025 ns at tt, 0.018 to 0.019 ns at ff) and the clock arrivals of the
integration notes. ``make pictures`` redrew both layout pictures in
runs/pictures from this run's databases.

Not run
-------

The CI steps are not part of ``make signoff``. They ran on a clean clone of a later
commit that differs from 61d879d only in documents, run records and ``make
band-pin-slews``, which prints the band views' slew table and feeds no build.
