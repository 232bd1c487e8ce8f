Release 1.2.2
=============

Release 1.2.2 writes the band views' setup and hold values as tables over the slews at
the data pin and the clock pin, and builds the top again on them with ECO 1 on it. The
RTL of both levels is that of release 1.2.1, and the band came out with the netlist and
figures of release 1.2.

Release 1.2.1 had one miss: ``make handoff-check`` found the top view 43 ps optimistic on
the setup of the ring inputs at ss, 37 ps of it from the band views, whose setup values
were scalars at the release 1.2 top's pin slews. The change and its trial on the release
1.2.1 layouts are in the band views record (setup and hold over both pin slews).

The run
-------

The clone of release 1.2.1 (commit 762f1aa, with its build folder) was pulled forward to
commit b927740, and ``make signoff SIGNOFF_FLAGS=--record`` ran in it from 19:33 to 21:40
(2 h 7 min). The stamps of every stage hold the content of its inputs, so a stage ran
again only when they changed:

- the band's flow stages did not run, since none of their inputs changed, and its
  sign-off ran as ``make signoff`` always runs it;
- the band views ran again, since their scripts changed (34 minutes, the three corners
  side by side);
- the top ran again from its floorplan, the first stage that reads the band views, and
  its synthesis was kept (8,629 cells, as in release 1.2.1). The repair stage on the
  routed database met DRT-1231 on ``u_ring_top/held[8]$_DFF_PP0_/RESET_B`` in its first
  attempt and routed that net again in its second, as the stage is written to do;
- ECO 1 ran on the new base, its sign-off and the own checks on both tops ran.

Every stage's inputs are those of b927740. The later commits add the flag sampler check,
which reads the RTL only, and documents; none of them feeds the build.

``--record`` wrote the figures of the three sign-off runs into runs/signoff.csv, which
this release commits. The band rows did not change.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS evb_band: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS evb_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS evb_top_eco1: 31 passed; not applicable: rebuilt, faults, record
   own checks, base top:   flat_timing: PASS  scan_shift: PASS  four_state: PASS  targets: PASS  supply feeds: PASS
   own checks, ECO'd top:  flat_timing: PASS  scan_shift: PASS  four_state: PASS  targets: PASS

The clone lay beside a link to the locked limits this time, so the lock check compared
them and passed on every configuration. The record check is not applicable in a run with
``--record``.

Figures
-------

.. code-block:: text

   evb_band      setup_slack_ns=0.1058 hold_slack_ns=0.0238 synth_cells=27507 placed_cells=31799
                 cell_area_um2=264579 wire_length_um=1.3535e+06 power_mw=23.75 ir 0.010%
   evb_top       setup_slack_ns=0.3332 hold_slack_ns=0.0798 synth_cells=8629 placed_cells=12832
                 cell_area_um2=120308 wire_length_um=758189 power_mw=130.40 ir 0.718%
   evb_top_eco1  setup_slack_ns=0.3332 hold_slack_ns=0.0795 synth_cells=8849 placed_cells=12832
                 cells_added=0 cells_moved=0 cells_resized=0 cells_removed=0 nets_rerouted=19

.. list-table:: Release 1.2.1 and release 1.2.2
   :header-rows: 1

   * - figure
     - 1.2.1
     - 1.2.2
   * - top setup, hold (ns)
     - +0.280, +0.065
     - +0.333, +0.080
   * - ECO'd top setup, hold (ns)
     - +0.282, +0.065
     - +0.333, +0.079
   * - top placed cells, spares among them
     - 12,979, 221
     - 12,832, 221
   * - ECO 1 nets rerouted
     - 21
     - 19
   * - top IR drop
     - 0.718%
     - 0.718%
   * - flat func setup (ss), hold (ss, ff) (ns)
     - +0.230, +0.317, +0.025
     - +0.292, +0.319, +0.025
   * - SRAM ``clk0`` from the top's mean at ss (ns)
     - -0.057 to +0.113
     - -0.073 to +0.147
   * - band port registers from the top's mean at ss (ns)
     - +0.038 to +0.093
     - +0.030 to +0.082
   * - handoff-check, worst group (ns)
     - +0.043 (ring inputs setup, ss), FAIL
     - 0.008 (ring inputs setup and hold, ss), PASS

Placed over the five placements: 4 x 31,799 + 12,832 = 140,028 cells, of which
4 x 416 + 221 = 1,885 are spares, so 138,143 serve the function.

Flat timing on the base top, and the same on the ECO'd top:

.. code-block:: text

   PASS func ss_100C_1v60 overall: WNS 0.292 ns, TNS 0.000 ns, hold 0.319 ns, hold TNS 0.000 ns
   PASS func ff_n40C_1v95 overall: WNS 4.503 ns, TNS 0.000 ns, hold 0.025 ns, hold TNS 0.000 ns
   PASS shift ss_100C_1v60 overall: WNS 19.041 ns, TNS 0.000 ns, hold 0.321 ns, hold TNS 0.000 ns
   PASS shift ff_n40C_1v95 overall: WNS 23.644 ns, TNS 0.000 ns, hold 0.025 ns, hold TNS 0.000 ns

The targets script's clock lines at ss:

.. code-block:: text

   PASS clock ss_100C_1v60 top registers: 1609 on clk, mean arrival 4.643 ns, spread 0.709 ns
   PASS clock ss_100C_1v60 u_sram/u_sram1/clk0: arrival 4.790 ns, +0.147 ns from the top's mean, limit 0.500
   PASS clock ss_100C_1v60 u_band0: clk pin 2.117 ns + insertion 2.556 ns = port register mean 4.673 ns, +0.030 ns from the top's mean, limit 0.300 (worst of 827 registers -1.875 ns)
   PASS clock ss_100C_1v60 u_band3: clk pin 2.169 ns + insertion 2.556 ns = port register mean 4.725 ns, +0.082 ns from the top's mean, limit 0.300 (worst of 827 registers -1.823 ns)
   PASS ir drop: band 0.0103888888888854% + top 0.7177222222222291% = 0.728%, limit 3.0%
   PASS latency figure: 18 cycles, limit 20 (build/signoff/evb_top_eco1/bench/run.test=latency.log)

Mutants: the band's draw caught 26 of 30 and 18 of 20 control mutants, the base top's
28 of 30 (survivors 11 and 14) and 20 of 20, and the ECO draw 28 of 30 (survivors 11 and
16) and 20 of 20, as in release 1.2.1.

Hand-off
--------

.. code-block:: text

   handoff: PASS                    44 files in build/handoff/manifest.csv, commit b927740 (tree dirty: 1 paths changed or untracked)
   PASS sdc evb_top func against sign-off: every one of 13405 checks at each corner as signed off (ss setup 0.333 hold 0.280, tt setup 3.319 hold 0.141, ff setup 4.509 hold 0.079 ns)
   PASS sdc evb_band func against sign-off: every one of 20058 checks at each corner as signed off (ss setup 0.106 hold 0.109, tt setup 2.918 hold 0.097, ff setup 3.678 hold 0.025 ns)
   PASS ss_100C_1v60 ring inputs: setup view 18.982 flat 18.974 (+0.008, on band views +0.001), hold view 2.180 flat 2.188 (-0.008, on band views +0.000) ns
   PASS tt_025C_1v80 ring inputs: setup view 24.047 flat 24.040 (+0.007, on band views +0.003), hold view 1.468 flat 1.471 (-0.003, on band views +0.000) ns
   PASS ff_n40C_1v95 ring inputs: setup view 26.180 flat 26.179 (+0.001, on band views +0.000), hold view 1.119 flat 1.120 (-0.001, on band views +0.000) ns
   check_top_views: PASS (tolerance 0.020 ns)
   PASS three-corners: FAIL ff_n40C_1v95 event outputs: setup view 1.371 flat 5.763 (-4.392, on band views +0.001), hold view 3.634 flat 0.288 (+3.346, on band views +0.001) ns
   PASS sourced-sdc: FAIL sdc evb_top_func.sdc line 7: source reads another file

The dirty path of the manifest is runs/signoff.csv, which ``--record`` had rewritten in
the clone. Every group of handoff-check agrees with flat timing within 8 ps at ss, tt and
ff, and the top netlist timed on the band views within 3 ps. The top's own hand-off views
raised 7,500 constraints a corner to the derated checks, and left one without a check:
the setup of ``ring_rst_n`` against ``clk``, a crossing under set_max_delay, which keeps
the model's value.

After the run
-------------

``signoff run --release`` first ran on the three configurations side by side with
``make handoff`` and ``make own-checks-test``. The machine ran out of memory: the
kernel killed the C++ compiler of the Verilator bench in all three runs and of a gate
simulation in the band's and the top's, and the runs failed on those checks and on the
goals and record checks that read the bench's figures. In the ECO'd top's run the
compiler of the activity simulation was killed too, so power and IR failed there:

.. code-block:: text

   error run: make exited with 2: c++: fatal error: Killed signal terminated program cc1plus
   SIGNOFF FAIL evb_band (not signed off): 25 passed; failed: bench, gatesim, record
   SIGNOFF FAIL evb_top (not signed off): 27 passed; failed: bench, gatesim, goals, record
   SIGNOFF FAIL evb_top_eco1 (not signed off): 27 passed; failed: bench, power, ir, goals, record

Nothing in the design or the configurations changed before the runs were made again,
the band and the top side by side and the ECO'd top after them, as in release 1.2.1:

.. code-block:: text

   SIGNOFF PASS evb_band: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS evb_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS evb_top_eco1: 32 passed; not applicable: rebuilt, faults

With the recorded figures in the clone, the record check passed on every configuration.

``make own-checks-test`` passed on all eight bad inputs. ``make top-clock-report`` read
the SRAM ``addr0`` and ``wmask0`` slews at 0.035 to 0.038 ns at ss, 0.023 to 0.025 ns at
tt and 0.018 to 0.019 ns at ff. ``make band-pin-slews`` reads the new top's band pins at
ss with ``ring_clk`` at 0.357 ns rising and 0.298 ns falling, against the views' 0.383 and
0.320 ns, and ``clk`` at 0.185 and 0.136 ns, as in the views. The checks follow the pin
slews through their tables; the clock-to-output arcs and the port registers' insertion
keep the views' clock slews, and the hand-off check above found every group within 8 ps
with them. The pictures in runs are from this run's band and ECO'd top, and the bus plan
record from its base top and band.
