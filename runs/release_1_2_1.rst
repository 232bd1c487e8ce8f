Release 1.2.1
=============

Release 1.2.1 repairs three faults of release 1.2 (design review rows A1 to A3) and
builds the top again with ECO 1 on it. The band's RTL and layout inputs did not change,
and it came out with the netlist and figures of release 1.2.

- A core reset moved the event port between clock edges. ``evt_valid`` and ``evt_first``
  took ``core_reset`` as an asynchronous clear, and ``core_reset`` was set through the
  reset synchronizer the moment ``rst_n`` fell. The port registers now clear at a
  ``clk`` edge, and ``band_reset_register`` is the only register that samples the
  synchronizer, so the bands, the configuration bus, ``config_copy`` and the top enter
  reset in one cycle.
- The ring-in-reset flag, set between edges by ``ring_rst_n``, was sampled by
  ``config_copy`` and by the copy gate's latch for one copy, and with the core reset by
  the acknowledge and the snapshot gate for one answer. ``config_copy`` now samples it
  alone and the global registers load one edge later, ``ring_reset_seen`` takes it for
  the status crossing, and the ring's block is registered before it gates the
  segments' requests.
- Both top configurations fed the east ends of the met5 straps at x = 4,203.4 um, the
  core edge before the die was widened, 67 um inside the straps' ends at 4,270.64 um.
  The feeds now stand 0.48 um inside both ends of every strap, written from the
  floorplan by ``make supply-feeds`` and held to it by ``make supply-feeds-check``.

The run
-------

The clone was made at commit aec0537 with an empty build folder and pulled forward as
the repair landed, up to commit 762f1aa. The stamps of every stage hold the content of
its inputs, so a stage ran again only when they changed. Every stage's inputs are those
of 762f1aa.

- The band's synthesis and floorplan ran at aec0537. Placement and everything after it
  ran again at e81ead9, because the scan stitch script changed (a synchronizer's first
  stage no longer ends the run of its clock in a chain). A trial placement of the top
  with the repaired RTL, in a scratch clone, had put ``u_request_sync.sync_stage1``
  ahead of a lockup latch, which sign-off's crossings check failed:

  .. code-block:: text

     fail synchroniser/u_ring_top.acknowledge: u_ring_top.capture_request to u_ring_top.u_request_sync.sync_stage1:
          stage 1 of 2 (u_ring_top.u_request_sync.sync_stage1) must feed one flip-flop of its own clock and
          nothing else, and feeds scan_lockup_0_0, u_ring_top.u_request_sync.data_out

  With the stitch change the same trial passed crossings, 7 of 7.
- ``make signoff SIGNOFF_FLAGS=--record`` of commit 99b30d0 (15:41 to 17:10, 1 h 30 min)
  signed off the band, built and signed off the top, and passed the own checks on the
  base top. Its ECO stage stopped on an antenna finding of the ECO's write data net
  (ECO 1 record, reset repair base).
- After commit 762f1aa the ECO stage, ``make signoff-eco1 SIGNOFF_FLAGS=--record`` and
  ``make own-checks-eco1`` ran again in the same clone, followed by the hand-off
  targets, the pictures and ``signoff run --release`` on the three configurations.

``--record`` wrote the figures of the three sign-off runs into runs/signoff.csv, which
this release commits. Its latency rows rise from 17 to 18 cycles because the bench now
counts from the window's close.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS evb_band: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS evb_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS evb_top_eco1: 30 passed; not applicable: lock, rebuilt, faults, record
   own checks, base top:   flat_timing: PASS  scan_shift: PASS  four_state: PASS  targets: PASS  supply feeds: PASS
   own checks, ECO'd top:  flat_timing: PASS  scan_shift: PASS  four_state: PASS  targets: PASS

The record check is not applicable in a run with ``--record``, and the lock in the
clone, which lies outside the working tree that holds the locked limits. ``signoff
lock`` passes in the working checkout.

Figures
-------

.. code-block:: text

   evb_band      setup_slack_ns=0.1058 hold_slack_ns=0.0238 synth_cells=27507 placed_cells=31799
                 cell_area_um2=264579 wire_length_um=1.3535e+06 power_mw=23.75 ir 0.010%
   evb_top       setup_slack_ns=0.2802 hold_slack_ns=0.0649 synth_cells=8629 placed_cells=12979
                 cell_area_um2=120631 wire_length_um=760972 power_mw=130.41 ir 0.718%
   evb_top_eco1  setup_slack_ns=0.2821 hold_slack_ns=0.0649 synth_cells=8849 placed_cells=12979
                 cells_added=0 cells_moved=0 cells_resized=0 cells_removed=0 nets_rerouted=21

.. list-table:: Release 1.2 and release 1.2.1
   :header-rows: 1

   * - figure
     - 1.2
     - 1.2.1
   * - top setup, hold (ns)
     - +0.278, +0.088
     - +0.280, +0.065
   * - ECO'd top setup, hold (ns)
     - +0.278, +0.088
     - +0.282, +0.065
   * - top synthesized cells
     - 8,563
     - 8,629
   * - top placed cells, spares among them
     - 13,039, 247
     - 12,979, 221
   * - top IR drop, feeds at both strap ends
     - 0.727% (east feeds 67 um inside)
     - 0.718%
   * - flat func setup (ss), hold (ss, ff) (ns)
     - +0.267, +0.321, +0.025
     - +0.230, +0.317, +0.025
   * - SRAM ``clk0`` from the top's mean at ss (ns)
     - +0.067 to +0.348
     - -0.057 to +0.113
   * - band port registers from the top's mean at ss (ns)
     - -0.006 to +0.014
     - +0.038 to +0.093
   * - latency (bench ``latency``)
     - 17 (counted from L + 1)
     - 18 (counted from the window's close)
   * - top mutants, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20

Placed over the five placements: 4 x 31,799 + 12,979 = 140,175 cells, of which
4 x 416 + 221 = 1,885 are spares, so 138,290 serve the function. The spare stage gives
a group to every square that holds registers and to each register out of reach, so the
top's new placement holds 221 spare cells against 247 before.

The IR drop of the top fell slightly with the feeds moved out to the straps' ends. Its
worst point is in band 3, 12.9 mV on VDD:

.. code-block:: text

   drop/VDD  0.71811 % (at most 1.5), 12.9 mV at u_band3 (1893.59, 554.88)
   drop/VSS  0.67889 % (at most 1.5), 12.2 mV at u_band3 (1893.59, 554.88)
   note: static, with ideal supplies: VDD at the 78 points of power.sources; VSS at the 78 points of power.sources

Flat timing on the base top:

.. code-block:: text

   PASS func ss_100C_1v60 overall: WNS 0.230 ns, TNS 0.000 ns, hold 0.317 ns, hold TNS 0.000 ns
   PASS func ff_n40C_1v95 overall: WNS 4.436 ns, TNS 0.000 ns, hold 0.025 ns, hold TNS 0.000 ns
   PASS shift ss_100C_1v60 overall: WNS 18.837 ns, TNS 0.000 ns, hold 0.321 ns, hold TNS 0.000 ns
   PASS shift ff_n40C_1v95 overall: WNS 23.685 ns, TNS 0.000 ns, hold 0.025 ns, hold TNS 0.000 ns

The worst flat setup path is an input, as before. The targets script's clock lines:

.. code-block:: text

   PASS clock ss_100C_1v60 top registers: 1609 on clk, mean arrival 4.633 ns, spread 0.710 ns
   PASS clock ss_100C_1v60 u_sram/u_sram1/clk0: arrival 4.746 ns, +0.113 ns from the top's mean, limit 0.500
   PASS clock ss_100C_1v60 u_band0: clk pin 2.116 ns + insertion 2.556 ns = port register mean 4.672 ns, +0.039 ns from the top's mean, limit 0.300 (worst of 827 registers -1.866 ns)
   PASS clock ss_100C_1v60 u_band3: clk pin 2.170 ns + insertion 2.557 ns = port register mean 4.727 ns, +0.093 ns from the top's mean, limit 0.300 (worst of 827 registers -1.812 ns)
   PASS latency figure: 18 cycles, limit 20 (build/signoff/evb_top/bench/run.test=latency.log)

The east SRAMs' clock pins came back from +0.348 to +0.113 ns after the top's mean. The
new layout changed the feed, and we did not trace which part of it grew in release 1.2.

Tests of the repair
-------------------

Each test failed on the RTL of aec0537 and passed on the repaired RTL:

.. code-block:: text

   aec0537  fail run/test=core_reset,seed=5: BENCH FAIL stopped after 30 errors
            ERROR cycle 110 (1368.8 ns): event port moved between clk edges: valid 0 first 0 data 00000400
   aec0537  copy race, config_copy D 1, u_copy_gate enable 0: band 0 new, band 1 new, band 2 new, band 3 new, top globals old: SPLIT
   aec0537  copy race, config_copy D 0, u_copy_gate enable 1: band 0 old, band 1 old, band 2 old, band 3 old, top globals new: SPLIT
   aec0537  status race, acknowledge enable 1, u_snapshot_gate enable 0: ... earlier answer 00000000000000402: SPLIT
            RACE TESTS FAIL (present samplers), 7 passed, 3 failed
   repaired PASS bench 16 of 16 items passed; RACE TESTS PASS (mended samplers), 6 passed, 0 failed
   stale feed table   FAIL supply feeds: tests/cases/own_checks/stale_feeds.toml differs from the strap ends

The race testbench lists the registers that sample each flag by hand, so a register
that a later change adds to a decision is not found by it. The ring-reset form of the
status race was not simulated, because a capture pending at a ring reset is cancelled
and never completes.

After the run
-------------

.. code-block:: text

   handoff: PASS                    44 files in build/handoff/manifest.csv, commit 762f1aa (tree dirty: 1 paths changed or untracked), top from the ECO'd database
   PASS sdc evb_top func against sign-off: every one of 13405 checks at each corner as signed off (ss setup 0.282 hold 0.267, tt setup 3.231 hold 0.144, ff setup 4.444 hold 0.065 ns)
   FAIL ss_100C_1v60 ring inputs: setup view 18.554 flat 18.511 (+0.043, on band views +0.037), hold view 2.287 flat 2.293 (-0.006, on band views +0.001) ns
   PASS tt_025C_1v80 ring inputs: setup view 23.745 flat 23.734 (+0.011, on band views +0.008), hold view 1.510 flat 1.514 (-0.004, on band views +0.000) ns
   PASS ff_n40C_1v95 ring inputs: setup view 25.991 flat 25.997 (-0.006, on band views -0.007), hold view 1.146 flat 1.148 (-0.002, on band views -0.001) ns
   check_top_views: FAIL (tolerance 0.020 ns)
   PASS three-corners: FAIL ff_n40C_1v95 event outputs: ...
   PASS sourced-sdc: FAIL sdc evb_top_func.sdc line 7: source reads another file
   bus_plan: PASS

The dirty path of the manifest is runs/signoff.csv, which ``--record`` had rewritten in
the clone. ``make handoff-check`` missed on one group. At ss the top view gives the ring
inputs 43 ps more setup slack than flat timing, and 37 ps of that comes from the band
views. Every other group agrees within 11 ps at ss, tt and ff. The worst flat path runs
from ``ring_capture`` to a ring shift register of band 0. The band views' setup values
are scalar at the largest pin slews of the release 1.2 top, and ``make band-pin-slews``
on this top reads larger ones at the ring pins:

.. code-block:: text

   pin at ss        views (release 1.2 top)   release 1.2.1 top, largest
   ring_clk         0.329 / 0.270             0.383 / 0.320
   ring_capture     0.612                     0.861
   ring_shift       0.791                     0.872
   ring_update      0.653                     0.829
   core_reset       0.743                     0.874

We did not trace why these slews grew. Views written with these slews would remove the miss, but they feed the top's flow, so the
top must be built again with them. That did not fit this release, and the miss stands in
signoff/pending with this figure. The ring inputs hold 18.5 ns of setup slack at ss.

``signoff run --release`` on the three configurations, with the band and the top side
by side and the ECO'd top after them:

.. code-block:: text

   SIGNOFF PASS evb_band: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS evb_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS evb_top_eco1: 31 passed; not applicable: lock, rebuilt, faults

With the recorded figures in the clone, the record check passed on every configuration.
The hand-off check is the project's own, so its miss does not enter these verdicts.

``make own-checks-test`` passed on all eight bad inputs, the new table of supply feeds
from before the widening among them. ``make top-clock-report`` read the SRAM ``addr0``
and ``wmask0`` slews at 0.035 to 0.038 ns at ss, 0.023 to 0.025 ns at tt and 0.018 to
0.019 ns at ff. The pictures in runs are from this run's band and ECO'd top, and the bus
plan record from its base top and band.
