Release 1.2
===========

Release 1.2 is one ``make signoff`` of commit 1194080 from a clean clone with an empty
build folder, followed by the hand-off targets, the pictures and ``signoff run
--release`` on the three configurations, all in that clone. It replaces release 1.1
(release 1.1 record). Between them lie the spare cell groups of both levels
(runs/spare_cells.rst), ECO 1 (runs/eco1.rst) and the hand-off SDCs that the timer
writes.

``make signoff`` took 2 h 39 min of wall time (13:41 to 16:21), on 8 threads for the
band's routing and 4 for the top's. The band's repair after routing stopped once on a
pin without an access point and routed clean in its second attempt, as on the dev build,
and the band came out with the dev build's figures. The top was routed on the band's
views from this run.

Verdicts
--------

::

  SIGNOFF PASS evb_band: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
  SIGNOFF FAIL evb_top (not signed off): 29 passed; failed: antenna; not applicable: lock, frozen, rebuilt, faults
  SIGNOFF FAIL evb_top_eco1 (not signed off): 30 passed; failed: antenna; not applicable: lock, rebuilt, faults
  own checks, base top:   flat_timing: PASS  scan_shift: PASS  four_state: PASS  targets: PASS
  own checks, ECO'd top:  flat_timing: PASS  scan_shift: PASS  four_state: PASS  targets: PASS
  misses: evb_top evb_top_eco1

Both top verdicts fail on one net of the base top:

::

  FAIL  antenna      0 of 1 items passed
          fail nets: 1 nets break an antenna rule: u_sram/net3772 on met5 at u_sram/u_sram1/din0[12] (ratio 24563.20, at most 22796.00)

The top's repair after routing ended with the same net over after five rounds of 11
diodes each. The net runs from a data pin register along the SRAM strip to the macro's
met4 pin, with a met5 segment of 611 um (x 3153 to 3764 um at y 627 um) that joins the
pin through met4, and the diodes, chained on met1 beside the pin, raise its allowed
ratio only to 22,796. On the dev top, which is the same layout, the net was routed again
twice in an incremental session, with the signal layers set to met1 to met4 before and
after the incremental route started and a sink pin reconnected so that the net counts
as changed, and the segment stayed both times: the incremental router kept the net's
old route. A scratch session from the DEF with the net routed alone was not tried. The row stands in
``signoff/pending`` for both configurations. The lock is not applicable in the clone,
which lies outside the working tree that holds the locked limits. ``signoff lock``
passes in the working checkout.

Figures
-------

::

  evb_band      setup_slack_ns=0.1058 hold_slack_ns=0.0238 synth_cells=27507 placed_cells=31799
                cell_area_um2=264579 wire_length_um=1.3535e+06 power_mw=23.75 ir 0.010%
  evb_top       setup_slack_ns=0.5359 hold_slack_ns=0.0730 synth_cells=8563 placed_cells=13344
                cell_area_um2=120454 wire_length_um=749161 power_mw=130.29 ir 0.727%
  evb_top_eco1  setup_slack_ns=0.5357 hold_slack_ns=0.0728 synth_cells=8783 placed_cells=13344
                cells_added=0 cells_moved=0 cells_resized=0 cells_removed=0 nets_rerouted=17

Placed over the five placements: 4 x 31,799 + 13,344 = 140,540 cells, of which
4 x 416 + 221 = 1,885 are spares, so 138,655 serve the function.

Flat timing on the base top (the ECO'd top gives the same lines):

::

  PASS func ss_100C_1v60 overall: WNS 0.584 ns, TNS 0.000 ns, hold 0.321 ns, hold TNS 0.000 ns
  PASS func ff_n40C_1v95 overall: WNS 4.539 ns, TNS 0.000 ns, hold 0.025 ns, hold TNS 0.000 ns
  PASS shift ss_100C_1v60 overall: WNS 18.305 ns, TNS 0.000 ns, hold 0.321 ns, hold TNS 0.000 ns
  PASS shift ff_n40C_1v95 overall: WNS 23.590 ns, TNS 0.000 ns, hold 0.025 ns, hold TNS 0.000 ns

Targets script, clock balance and utilization:

::

  PASS band band utilization: 53.60% of 502682 um2 (cells with taps, spares apart), 54.30% with spares, final database
  PASS clock ss_100C_1v60 top registers: 1608 on clk, mean arrival 4.619 ns, spread 0.590 ns
  PASS clock ss_100C_1v60 u_band0: clk pin 2.005 ns + insertion 2.556 ns = port register mean 4.561 ns, -0.058 ns from the top's mean
  PASS clock ss_100C_1v60 u_band2: clk pin 2.046 ns + insertion 2.555 ns = port register mean 4.600 ns, -0.019 ns from the top's mean
  PASS ir drop: band 0.0103888888888854% + top 0.7269444444444452% = 0.737%, limit 3.0%

After the run
-------------

::

  handoff: PASS                    44 files in build/handoff/manifest.csv, commit 1194080, top from the ECO'd database
  check_top_views: PASS            every port group within 8 ps of flat timing (tolerance 0.020 ns)
  PASS three-corners: FAIL ff_n40C_1v95 event outputs: setup view 1.293 flat 5.715 (-4.422 ...)
  PASS sourced-sdc: FAIL sdc evb_top_func.sdc line 7: source reads another file
  bus_plan: PASS

The first ``signoff run --release`` of the three configurations ran side by side with
the hand-off, and the kernel stopped three of their Verilator compiles for want of
memory (``c++: fatal error: Killed signal terminated program cc1plus``), so their bench
checks failed. They were run again one at a time, each with an --out folder of its own.

::

  SIGNOFF PASS evb_band: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
  SIGNOFF FAIL evb_top (not signed off): 29 passed; failed: antenna; not applicable: lock, frozen, rebuilt, faults
  SIGNOFF FAIL evb_top_eco1 (not signed off): 30 passed; failed: antenna; not applicable: lock, rebuilt, faults

The release bars fail the two tops on the same antenna finding and on nothing else.
``make own-checks-test`` passed on all seven bad inputs, and ``make top-clock-report``
read the SRAM ``addr0`` and ``wmask0`` slews at 0.035 to 0.038 ns at ss and 0.018 to
0.019 ns at ff. The pictures in runs are from this run's band and ECO'd top.
