Release 1.0
===========

Release 1.0 is one ``make signoff`` from a clean clone with an empty build folder,
followed by the hand-off targets and ``signoff run --release`` on both levels, all in
that clone. The run started on commit 696f0f2. Its top sign-off on the same layout in
the working build (top route run 17) then failed electrical on the ring clock trunk, so
the clone was moved to commit 97392d3 while the band's sign-off was still running and
before the top's first stage began. 97392d3 changes only flow/evb_top/post_cts.tcl, so
every band stage ran on the files of 97392d3 as well, and every figure below belongs to
97392d3.

``make signoff`` took 2 h 13 min of wall time on 8 threads for the band's routing and 4
for the top's. The band came out identical to band route run 4 (same netlist, same
views), and the top identical to top route run 18 of the working build (same final
database).

Verdicts
--------

::

  SIGNOFF PASS evb_band: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
  SIGNOFF PASS evb_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  flat_timing: FAIL
  scan_shift: PASS
  four_state: PASS
  targets: PASS
  misses: own-checks

The lock is not applicable in the clone, which lies outside the working tree that holds
the locked limits. ``signoff lock`` passes in the working checkout on the same files.

``signoff run --release`` on each level, each with an --out folder of its own, after the
run and on the same databases:

::

  SIGNOFF PASS evb_band: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
  SIGNOFF PASS evb_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Figures
-------

::

  evb_band  setup_slack_ns=0.15186 hold_slack_ns=0.012498 synth_cells=27507 placed 31436
            cell_area_um2=2.6123e+05 wire_length_um=1.355e+06 power_mw=23.655 ir 0.010%
  evb_top   setup_slack_ns=0.22814 hold_slack_ns=0.026311 synth_cells=8563 placed 12804
            cell_area_um2=1.1777e+05 wire_length_um=7.4874e+05 power_mw=129.95 ir 0.725%

Placed over the five placements: 4 x 31,436 + 12,804 = 138,548 cells.

Targets script (clock balance, from the sign-off extraction, one corner a session):

::

  PASS clock ss_100C_1v60 top registers: 1608 on clk, mean arrival 4.583 ns, spread 0.538 ns
  PASS clock ss_100C_1v60 u_band0: clk pin 2.052 ns + insertion 2.567 ns = port register mean 4.619 ns, +0.036 ns from the top's mean
  PASS clock ss_100C_1v60 u_band3: clk pin 2.091 ns + insertion 2.568 ns = port register mean 4.659 ns, +0.075 ns from the top's mean
  PASS clock ff_n40C_1v95 u_band2: clk pin 0.796 ns + insertion 0.959 ns = port register mean 1.754 ns, +0.027 ns from the top's mean
  PASS clock ss_100C_1v60 u_sram/u_sram1/clk0: arrival 4.740 ns, +0.157 ns from the top's mean, limit 0.500
  PASS ir drop: band 0.010% + top 0.725% = 0.735%, limit 3.0%
  PASS latency band 0: 17 cycles, limit 20   (bands 1 to 3 the same)
  PASS top band channels: 19.32 19.32 19.32 um between bands, limit 20.0

Scan shift: 12 of 12 chains return the 2,370-bit pattern after exactly their length
(2,306 and 2,305 flip-flops in each band's chains, 428 and 427 at the top). Four-state:
no control output unknown after reset, 45 records left the event port.

``make -k own-checks-test`` in the same clone, each own check on its bad input:

::

  PASS flat-missing: FAIL inputs: tests/cases/own_checks/no_band/layout/final.v is missing
  PASS flat-unannotated: FAIL func ss_100C_1v60 annotation: 4 loaded nets without parasitics, ...
  PASS flat-negative: FAIL func ss_100C_1v60 overall: WNS -12.400 ns, TNS -131920.141 ns, ...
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
  func   ss_100C_1v60        0.200        0.000     -0.105       -0.199
  func   ff_n40C_1v95        4.458        0.000     -0.048       -0.105
  shift  ss_100C_1v60       18.537        0.000      0.373        0.000
  shift  ff_n40C_1v95       23.524        0.000      0.062        0.000

  group                                func ss           func ff          shift ss          shift ff
  inside u_band0                 1.866 / 0.379     5.406 / 0.062    22.234 / 0.379    23.804 / 0.062
  between bands, chain           7.419 / 1.748    10.728 / 0.492    44.919 / 1.748    48.228 / 0.492
  between bands, presence        4.787 / 1.081     9.619 / 0.274    42.287 / 1.081    47.119 / 0.274
  between bands, adjacency       7.205 / 2.108    10.625 / 0.597    44.705 / 2.108    48.125 / 0.597
  between bands, ring           45.117 / 2.683    48.168 / 0.835    45.179 / 2.657    48.197 / 0.824
  bands to top                   7.121 / 0.853    10.571 / 0.187    44.621 / 0.853    48.071 / 0.187
  top to bands                   7.198 / -0.105   10.436 / -0.048   45.038 / 0.601    48.174 / 0.143
  inside top                     3.250 / 0.396     4.917 / 0.086    21.561 / 0.420    23.524 / 0.081
  inputs                         0.200 / 0.349     4.458 / 0.360    18.537 / 0.373    25.889 / 0.366
  outputs                        4.095 / 0.784     5.671 / 0.234    25.533 / 0.761    28.194 / 0.228

The miss is the removal check of the ring reset into band 2's held ring registers, the
path that top route run 11 missed for another reason (10_top_to_bands.rpt, func, ss):

::

  u_ring_top/ring_clear_stage2$_DFF_P_/CLK                            5.417 ^
  place3117/X (buf_6)                      fanout 3   slew 0.263     6.589 v
  u_band2/hold3192/X (dlygate4sd3_1)                                 7.837 v
  u_band2/_2125_/Y (nand2_4)               fanout 17  slew 0.946     8.755 ^
  u_band2/u_ring_segment.ring_held[4]$_DFF_PP0_/RESET_B              8.782 ^
  library removal time                                               0.913
  slack (VIOLATED)                                                  -0.105

Top sign-off, which times the band through its view, passed hold there. The band views
are scalar and were written at the largest slews that top route run 15 gave at each
band pin, 0.84 ns at ``ring_reset`` at ss. The release's top drives that pin from a buf_6
at 0.30 ns, so the data reaches the band's delay gate sooner than the view assumed, and
the view's hold value at ``ring_reset`` was too small. A slower edge only ever helps hold,
so the views must measure hold with fast edges at the data pins; the fix is recorded
below.

Hand-off
--------

``make handoff`` wrote build/handoff/ with 37 files and a manifest that names commit
97392d3 (handoff: PASS). ``make handoff-check`` read the top views into a chip-level
session with the port budgets and compared each port group with flat timing:

::

  corner  group          check   view ns   flat ns  view-flat  bands-flat
  ss      hit inputs     setup     4.371     4.373    -0.002     -0.002
  ss      hit inputs     hold      0.352     0.349    +0.003     +0.003
  ss      ring inputs    setup    17.976    18.026    -0.050     -0.054
  tt      ring inputs    setup    23.450    23.467    -0.017     -0.020
  ff      ring inputs    setup    25.754    25.755    -0.001     -0.001
  check_top_views: FAIL (tolerance 0.020 ns)

Every other group and corner agrees within 8 ps. The ring inputs' setup at ss is 50 ps
pessimistic in the view, and the band views alone give it (last column): they take the
largest slews that top route run 15 gave at the band's ring pins, and the release's top
drives ``ring_capture`` harder. On route run 15 the same group was 233 ps optimistic.
``make handoff-check-test`` still fails on its bad input (a fast view written with three
corners loaded):

::

  PASS three-corners: FAIL ff_n40C_1v95 event outputs: setup view 1.159 flat 5.671 (-4.512, ...)

Bus plan and pictures
---------------------

``make bus-plan`` passed and wrote the bus plan record in runs from this run. ``make
top-clock-report`` gave the SRAM ``addr0`` and ``wmask0`` slews (0.035 to 0.039 ns at ss,
0.023 to 0.026 ns at tt, 0.018 to 0.020 ns at ff) and the clock arrivals of the
integration notes. ``make pictures`` redrew both layout pictures in runs/pictures from
this run's databases.

After the release
-----------------

Commit a992db1 measures the band views' hold values with fast edges at every data pin
(band views record, hold at fast edges). Top route run 19, built on those views in the
working build from the floorplan, passed sign-off (top sign-off run 10) and flat timing
in both modes at ss and ff (functional hold +0.348 ns at ss, +0.062 ns at ff). That build
was not a clean-checkout run, and release 1.0 was not cut again on a992db1, so the
release's flat timing miss stays open until the next release run.
