Release 1.2
===========

Release 1.2 is one ``make signoff`` of commit 30f5ea3 from a clean clone with an empty
build folder, followed by the hand-off targets, the pictures and ``signoff run
--release`` on the three configurations, all in that clone. It replaces release 1.1
(release 1.1 record). Between them lie the spare cell groups of both levels
(runs/spare_cells.rst), ECO 1 (runs/eco1.rst), the hand-off SDCs that the timer writes,
the write data buffers against the SRAM ``din0`` pins (runs/write_data_buffers.rst) and
the band views' hold tables (band views record). Two earlier runs of release 1.2 are
described at the end: the run of commit 63757ec failed the hand-off check on the band
views' hold, and the run of commit 1194080 failed the top's antenna check on one net.

``make signoff`` took 2 h 25 min of wall time (23:17 to 01:42), on 8 threads for the
band's routing and 4 for the top's. Of the files that feed the build, commit 30f5ea3
changes from 63757ec only the three scripts that write the band views. The band, the top
and the ECO'd top came out with the final netlists of the run of 63757ec, file for file,
and with the same sign-off figures.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS evb_band: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS evb_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS evb_top_eco1: 31 passed; not applicable: lock, rebuilt, faults
   own checks, base top:   flat_timing: PASS  scan_shift: PASS  four_state: PASS  targets: PASS
   own checks, ECO'd top:  flat_timing: PASS  scan_shift: PASS  four_state: PASS  targets: PASS

The lock is not applicable in the clone, which lies outside the working tree that holds
the locked limits. ``signoff lock`` passes in the working checkout.

Figures
-------

.. code-block:: text

   evb_band      setup_slack_ns=0.1058 hold_slack_ns=0.0238 synth_cells=27507 placed_cells=31799
                 cell_area_um2=264579 wire_length_um=1.3535e+06 power_mw=23.75 ir 0.010%
   evb_top       setup_slack_ns=0.2778 hold_slack_ns=0.0881 synth_cells=8563 placed_cells=13039
                 cell_area_um2=121336 wire_length_um=746225 power_mw=130.37 ir 0.727%
   evb_top_eco1  setup_slack_ns=0.2778 hold_slack_ns=0.0881 synth_cells=8783 placed_cells=13039
                 cells_added=0 cells_moved=0 cells_resized=0 cells_removed=0 nets_rerouted=20

Placed over the five placements: 4 x 31,799 + 13,039 = 140,235 cells, of which
4 x 416 + 247 = 1,911 are spares, so 138,324 serve the function. The top has 305 fewer
cells than in the first run although it gained 128 write data buffers, because its
antenna repair needed far fewer diodes.

Flat timing on the base top (the ECO'd top gives the same lines):

.. code-block:: text

   PASS func ss_100C_1v60 overall: WNS 0.267 ns, TNS 0.000 ns, hold 0.321 ns, hold TNS 0.000 ns
   PASS func ff_n40C_1v95 overall: WNS 4.528 ns, TNS 0.000 ns, hold 0.025 ns, hold TNS 0.000 ns
   PASS shift ss_100C_1v60 overall: WNS 19.895 ns, TNS 0.000 ns, hold 0.321 ns, hold TNS 0.000 ns
   PASS shift ff_n40C_1v95 overall: WNS 23.497 ns, TNS 0.000 ns, hold 0.025 ns, hold TNS 0.000 ns

The worst flat setup path is an input (``inputs: setup 0.267 ns``), as in the first run.

Targets script, clock balance and utilization:

.. code-block:: text

   PASS band band utilization: 53.60% of 502682 um2 (cells with taps, spares apart), 54.30% with spares, final database
   PASS clock ss_100C_1v60 top registers: 1608 on clk, mean arrival 4.658 ns, spread 0.685 ns
   PASS clock ss_100C_1v60 u_sram/u_sram1/clk0: arrival 5.006 ns, +0.348 ns from the top's mean, limit 0.500
   PASS clock ss_100C_1v60 u_band0: clk pin 2.097 ns + insertion 2.556 ns = port register mean 4.653 ns, -0.005 ns from the top's mean
   PASS clock ss_100C_1v60 u_band3: clk pin 2.115 ns + insertion 2.556 ns = port register mean 4.672 ns, +0.014 ns from the top's mean
   PASS ir drop: band 0.0103888888888854% + top 0.7272777777777758% = 0.738%, limit 3.0%

The east SRAMs' clock pins now arrive 0.348 ns after the top's mean at ss, against
0.144 ns in the first run. The clock check of the targets script allows 0.5 ns there,
and sign-off's timing, which includes the paths through those pins, passes. We did not
trace which part of the SRAM clock feed grew.

After the run
-------------

.. code-block:: text

   handoff: PASS                    44 files in build/handoff/manifest.csv, commit 30f5ea3, top from the ECO'd database
   PASS ss_100C_1v60 ring inputs: setup view 19.824 flat 19.811 (+0.013, on band views +0.009), hold view 2.511 flat 2.513 (-0.002, on band views +0.000) ns
   PASS ss_100C_1v60 ring_dout: setup view 26.053 flat 26.058 (-0.005, on band views +0.000), hold view 2.904 flat 2.897 (+0.007, on band views +0.000) ns
   check_top_views: PASS (tolerance 0.020 ns)
   PASS three-corners: FAIL ff_n40C_1v95 event outputs: setup view 1.377 flat 5.742 (-4.365, on band views +0.001), hold view 3.266 flat 0.158 (+3.108, on band views +0.000) ns
   PASS sourced-sdc: FAIL sdc evb_top_func.sdc line 7: source reads another file
   bus_plan: PASS

Every port group of the top view agrees with flat timing within 13 ps at ss, tt and ff.
The largest difference is the setup of the ring inputs at ss, where the view is 13 ps
optimistic on a 50 ns clock with 19.8 ns of slack.

``signoff run --release`` ran on the three configurations one at a time, beside the
hand-off targets:

.. code-block:: text

   SIGNOFF PASS evb_band: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS evb_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS evb_top_eco1: 31 passed; not applicable: lock, rebuilt, faults

``make own-checks-test`` passed on all seven bad inputs, and ``make top-clock-report``
read the SRAM ``addr0`` and ``wmask0`` slews at 0.035 to 0.038 ns at ss, 0.023 to
0.025 ns at tt and 0.018 to 0.019 ns at ff. The pictures in runs are from this run's
band and ECO'd top.

Run of commit 63757ec
---------------------

The run of commit 63757ec (2 h 33 min) gave every verdict and figure above, and its
post steps passed except the hand-off check, which failed on the hold of the ring
inputs:

.. code-block:: text

   FAIL ss_100C_1v60 ring inputs: setup view 19.828 flat 19.811 (+0.017, on band views +0.012), hold view 2.308 flat 2.513 (-0.205, on band views -0.203) ns
   FAIL tt_025C_1v80 ring inputs: ... hold view 1.453 flat 1.543 (-0.090, on band views -0.090) ns
   FAIL ff_n40C_1v95 ring inputs: ... hold view 1.116 flat 1.173 (-0.057, on band views -0.057) ns
   check_top_views: FAIL (tolerance 0.020 ns)

The top view's worst hold path of that group ended at ``u_band2/ring_capture``, while
flat timing's ended in the top's own ring segment. The band views then took hold with a
0.05 ns edge at every data pin, and the top drives ``ring_capture`` at 0.34 to 0.61 ns at
ss, differently in each band. The band views record gives the fix, hold tables over the
pin slew, and the check of those views on this run's layouts.

First run (commit 1194080)
--------------------------

The first run of release 1.2 was one ``make signoff`` of commit 1194080 from a clean
clone (2 h 39 min), with the same post steps. The band passed with the figures above.
Both tops failed on one antenna net and on nothing else:

.. code-block:: text

   SIGNOFF FAIL evb_top (not signed off): 29 passed; failed: antenna; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF FAIL evb_top_eco1 (not signed off): 30 passed; failed: antenna; not applicable: lock, rebuilt, faults
   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: u_sram/net3772 on met5 at u_sram/u_sram1/din0[12] (ratio 24563.20, at most 22796.00)

The net ran 611 um on met5 along the SRAM strip into a macro pin of 0.06 um2 of gate,
which 110 diodes could not balance. The write data buffers record gives the cause and
the fix. That run's top had setup +0.536 ns, hold +0.073 ns and 13,344 placed cells (221
spares), and ECO 1 used spare_09 and spare_07 and rerouted 17 nets. Its first
``signoff run --release`` of the three configurations ran side by side with the
hand-off, and the kernel stopped three of their Verilator compiles for want of memory
(``c++: fatal error: Killed signal terminated program cc1plus``), so this run's
``--release`` runs go one at a time.
