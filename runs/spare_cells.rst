Spare cells
===========

Both levels now carry spare groups for metal-only changes (specification, floorplan,
spare cells). ``flow/common/spare_cells.tcl`` runs as the hook ahead of detailed
placement, so the groups are legalized with the design. The first builds with the
groups in found four faults of the flow, each fixed before the release 1.2 run.

Groups placed
-------------

The stage prints each group and the farthest register once all are placed. On the dev
builds, whose placement the release 1.2 run repeats:

.. code-block:: text

   spare_cells: 32 groups of 13 cells, farthest register 148 um from a group     (band)
   spare_cells: 17 groups of 13 cells, farthest register 193 um from a group     (top)

The top's 16 squares of 250 um left one register group (in the ring's acknowledge
synchronizer) 251 um from its square's group when the groups stood at the squares'
register centres, so a 17th group was added for registers still over 220 um away. The
floorplan check reads the same figures from the placed databases:

.. code-block:: text

   PASS spare cells: 32 groups, 416 cells (1.40%, planned 1.0 to 2.0%), 0 in use, pitch 130 um, farthest register 150 um ...
   PASS spare cells: 17 groups, 221 cells (1.89%, planned 1.0 to 2.0%), 0 in use, pitch 250 um, farthest register 195 um ...
   PASS band utilization: 48.77% of 502682 um2 (cells with taps, spares apart), 49.47% with spares, placed database ...

The write data buffers against the SRAM pins (runs/write_data_buffers.rst) moved the
top's placement, and in the final release 1.2 run its registers needed two extra groups
(``spare_cells: 19 groups of 13 cells, farthest register 204 um from a group``), 247
cells or 1.9% of the top's placed cells. The floorplan check read 2.09% of the cells
placed before the tree on a dev build of the same placement, within its bound.

Its bad input is a top setting with a pitch of 300 um, beyond the reach:
``PASS spare_pitch_300.mk: FAIL spare cells: ... pitch 300 um ...``.

Faults found on the way
-----------------------

- The supplies of the groups stayed open (``placed_report: 1408 supply pins without a
  net``), because ``global_connect`` skips cells that are kept out of repair. The stage
  now connects the supplies before it marks the gates.
- The band's tree stage stopped in ``clock_skew.tcl`` (``STA-2200 get_property object is
  null``). The mean arrival was taken over every flip-flop's clock, and a spare flip-flop
  has none. The averages in ``clock_skew.tcl`` and ``eco.tcl`` now skip a register
  without a clock.
- The band's global route overflowed after hold repair (``GRT-0116``, with ``GRT-0704 Try
  reduce the layer adjustment from 10% to 8%``). The first route had none, and the
  congestion lay in a 7 um column at the band's centre (capacity 13, usage 14 to 15,
  vertical) under a met4 strap. The met4 adjustment at 0.08 alone gave the same
  overflow, so met2 went from 0.2 to 0.15 as well. The route then had no overflow at any
  step (5,944 more track units, 59.5% used).
- The band's repair after routing stopped in the detailed router on
  ``u_window_check/check_flags[10]$_DFF_PP0_/RESET_B`` (``DRT-1231``, no access point),
  on a net the repair had not touched. Keeping a site free beside the new cells changed
  nothing. Destroying the nets around the pin and routing again in the same session
  rerouted most of the band and ended with 364 violations, so that run was stopped. The
  repair now writes the pin to a file and stops, and the flow runs it again in a new
  session, where that pin's net is routed with the others.
- The band then failed sign-off setup by 0.102 ns at ss on slot gate 0's enable
  (``presence_east_in[22]`` to ``u_slots/g_slot[0].u_gate.u_gate/GATE``), where the
  repair's own timing had read +0.308 ns. The repair had split the 390 um enable net with
  a wire buffer (``wire3388``, clkbuf_4), and the new net to the gate got a placement
  estimate. The band's repair now keeps 0.45 ns of setup in hand instead of 0.3 ns, and
  the dev band then passed sign-off:

  .. code-block:: text

     SIGNOFF PASS evb_band: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
     setup +0.106 ns, hold +0.024 ns, 31,799 cells placed, utilization 54.30% (53.60% without spares)

- On the top built on the earlier band views, one scan net (``chain_beat[85]``, side-area
  ratio 917 on met1 against 400 at ``chain_beat[61]/SCD``) kept its antenna finding
  through five rounds of one diode each, and sign-off failed on it. Its met1 runs about
  220 um from the register to ``u_energy``, and the ten diodes beside the pin do not join
  that met1 piece. A trial with ``repair_antennas -jumper_only`` in rounds three to five
  inserted no jumper and changed nothing, so it was not kept. The release 1.2 top,
  routed on the final band views, is clean on that net but has one SRAM data net over
  (release 1.2 record).
