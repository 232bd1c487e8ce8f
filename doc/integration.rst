Whetstone-EVB integration notes
===============================

These notes are for the chip team that places ``evb_top`` beside the front ends and
the serializer. The block's behaviour is in the Whetstone-EVB specification and its
ports in the Whetstone-EVB interface.

Hand-off views
--------------

``make handoff`` collects the views from the routed databases and sign-off runs that
``make signoff`` leaves, into ``build/handoff/``, which is not committed. The top is the
one after ECO 1 (the flow variant ``eco1``, signed off as ``evb_top_eco1``), whose
netlist carries the nearly full flag. It has the base top's cells in the base top's
places, so its LEF, pins and outline are those of the base. A manifest
there lists every file with its level, corner, mode, commit and the run that made it.

.. list-table::
   :header-rows: 1

   * - view
     - source
   * - top GDS, with the band and SRAM layouts merged
     - the top flow's final stage
   * - top LEF abstract, and Liberty for ss, tt and ff
     - written from the routed top, one corner a session, with derated checks
   * - band abstract (LEF, Liberty per corner, GDS)
     - ``make band-views``
   * - netlists of both levels, synthesized and final
     - the flows
   * - SPEF per corner of both levels
     - the sign-off runs' extraction
   * - SDCs of both levels and modes
     - written by the timer from the sign-off constraints on the routed layouts

Both LEF abstracts carry antenna figures on their signal pins: the gate and diffusion
areas of the cells on each pin's net inside (a diffusion only where the net inside stays
on the pin's layer or below it, since a driver counts only from the metal that joins it),
and, layer by layer, the side area of the metal behind the pin
(ANTENNAPARTIALMETALSIDEAREA). The top's ``scan_out[11]``, for one, has 651 um2 of met1
behind it and no diffusion, since its net inside rises above the pin's layer. OpenROAD's
``check_antennas`` reads the areas but not the side areas; a chip whose antenna check
ignores them should check the merged GDS, as ``make gds-antenna`` does for the top.

Every Liberty view is written in a session of its own with one corner loaded, so the
fast view carries the fast clock-to-output. The model writer leaves out timing derates,
so a second session per corner raises each setup and hold value to the check with the
5% derates. The band's views read its sign-off netlist and extraction. Their setup and
hold values are tables over the slew at the data pin (seven points, 0.01 to 1.8 ns at ss)
and the slew at the clock pin (three points, 0.1 to 0.5 ns at ss), so that each band
placement takes its checks at the slews it is driven with: a chip that drives a pin
harder gets the larger hold value, and one that drives it slower the larger setup value.
Their clock-to-output arcs and the port registers' insertion are scalars, taken at the
largest slews that the release 1.2.1 top gave each band clock pin over the four bands
(0.185 ns at ``clk`` and 0.383 ns at ``ring_clk``, rising, at ss, read by
scripts/band_pin_slews.tcl). ``make handoff-check`` times the top view in a chip-level
session with the port budgets below and compares each port group with flat timing of the
same corner, to 20 ps in both directions. On the current layouts (runs/antennas.rst)
every group agrees within 11 ps at ss, tt and ff, the farthest the ring inputs' setup at
ss, and the band views alone within 6 ps.
The check first reads the four handed-over SDCs with nothing but SDC commands defined.
It fails on a file that sources another file, reads a Tcl or environment variable, calls
any other command, or has an exception or case analysis without a comment right above
it. Its flat session then reads the handed-over functional SDC of the top. Flat timing
chooses its reference register among the band registers too, so that session moves each
slack by the difference of the two registers' arrivals before it compares the paths of
flat timing's reports.
The flat timing reports (``make flat-timing``) give the worst path through every boundary
for each mode and corner. Their summary and an excerpt of the release 1.1 run are in
the release 1.1 record in ``runs/``, and the bus plan record gives each hop's slack.

Constraints
-----------

The flow and sign-off read ``constraints/``, whose files source a Tcl library of the
sign-off tool and ask it for the port delays' clock arrival, and whose functional files leave
``scan_en`` free when the flow sets ``EVB_SCAN_EN_FREE``. Neither works outside this
project, so the hand-off carries SDCs that the timer writes instead. For each level and
mode, one openroad session reads sign-off's copy of the routed database, its extraction
at ss, tt and ff, and the constraints as sign-off reads them, and writes them out with
``write_sdc``. Every value is then a number, every object a port, pin, clock or library
cell, and no file, variable or procedure of the tool is needed.

.. list-table::
   :header-rows: 1

   * - file
     - mode
     - reference registers (release 1.2.2 run)
   * - ``evb_top/evb_top_func.sdc``
     - functional, ``scan_en`` and ``test_mode`` at 0
     - ``u_ring_top/config_window_ticks[1]$_DFF_PP0_`` for ``clk``,
       ``u_ring_top/segment[0]$_DFFE_PP1P_`` for ``ring_clk``
   * - ``evb_top/evb_top_shift.sdc``
     - scan shift, ``scan_en``, ``test_mode`` and both resets at 1
     - ``u_ring_top/config_window_ticks[3]$_DFF_PP0_``
   * - ``evb_band/evb_band_func.sdc``
     - functional, ``scan_en`` and ``test_mode`` at 0
     - ``u_slots/g_slot[0].slot_hit_time[7]$_DFF_P_`` for ``clk``,
       ``u_ring_segment.ring_shift_register[109]$_DFF_PP0_`` for ``ring_clk``
   * - ``evb_band/evb_band_shift.sdc``
     - scan shift, ``scan_en`` and ``test_mode`` at 1
     - ``u_slots/g_slot[0].slot_hit_time[16]$_DFF_P_``

Every port delay counts from the arrival of its clock at the clock pin of one register,
named by ``-reference_pin``. That arrival is the clock port's edge plus the latency of
the routed tree to the pin, the late one for ``-max`` and the early one for ``-min``, so
the clocks must be propagated (the SDCs say so) and the SPEF of the same corner read. The
register is the one nearest the mean arrival over every register that the clock reaches
at that level, at all three corners at once. Clock gates are not counted, and at the top
neither are the bands and SRAMs, which are macros there. Sign-off chooses the register
again for each corner, so its port slacks can differ from the hand-off's by the
difference of the two registers' arrivals. The comment above the port delays in each
file gives the mean and the reference arrival at every corner. In the release 1.2.2
run, for ``clk`` at the top the two lie within 3 ps of each other, and for ``ring_clk``
at the top within 167 ps, since its few registers spread further.

The functional files hold ``scan_en`` at 0 as sign-off does. The flow's own setting,
with ``scan_en`` free and its setup paths false, is for hold repair only. The comments of
``constraints/`` above each exception, case analysis, clock and SRAM derate are written
above the same commands in the handed-over files, since ``write_sdc`` drops them. Two
lines are added that sign-off sets in the tool: the units (ns and pF) and on-chip
variation, which the early and late derates need. Sign-off also times recovery, removal
and clock-gating checks, which OpenSTA leaves out unless they are enabled.

``make handoff`` reads each written SDC back at every corner, in a session like
sign-off's, with the port delays moved to sign-off's own reference register of that
corner. Every setup and hold slack must then equal sign-off's within 0.5 ps. In the
release 1.2.2 run all of them do, for both levels and modes (20,058 checks a corner in
the band's functional mode and 13,405 in the top's).

Placement at the chip level
---------------------------

* The hit ports lie on the north edge, each above its band's own hit pin. The front
  ends should deliver their registered hits from that edge.
* The event and ring ports lie on the east edge, inside the strip between the SRAM
  rows, facing the serializer.
* ``clk`` enters on the south edge at the boundary between band 3 and the top region,
  together with ``rst_n``, ``scan_en`` and ``test_mode``. Each band's scan ports lie
  below that band.
* Met5 carries the block's horizontal core grid over the whole die. The chip's supply
  is expected at both ends of every met5 strap (the west and east die edges), which is
  how the top's IR drop was computed.
* No signal may run on met5 over a band.

Timing at the boundary
----------------------

* The port budgets are the requirements' (hits 5.0 ns, event port 5.6 ns, ring 20 ns
  on ``ring_clk``, every other port 5.0 ns), counted from the arrival of ``clk`` at the
  reference register, which lies at the mean arrival over the top's registers (see
  Constraints). That arrival lies behind the ``clk`` pin by the insertion
  delay below (release 1.1 run, sign-off's extraction, one corner a session; band
  registers are the bands' port registers), so the
  chip's clock tree should reach the ``clk`` pin that much earlier than the front-end
  and serializer registers.

  .. list-table::
     :header-rows: 1

     * - corner
       - top registers, mean
       - top registers, range
       - band registers
       - SRAM ``clk0``
     * - ss_100C_1v60
       - 4.582 ns
       - 4.200 to 4.832 ns
       - 4.632 to 4.669 ns
       - 4.598 to 4.747 ns
     * - tt_025C_1v80
       - 2.599 ns
       - 2.393 to 2.757 ns
       - 2.611 to 2.635 ns
       - 2.618 to 2.701 ns
     * - ff_n40C_1v95
       - 1.727 ns
       - 1.613 to 1.860 ns
       - 1.743 to 1.758 ns
       - 1.763 to 1.820 ns

* ``ring_clk`` is asynchronous to ``clk``. ``rst_n`` and ``ring_rst_n`` are
  asynchronous and synchronized inside.
* In scan shift ``test_mode`` selects ``clk`` in every ring clock mux, so ``ring_clk``
  clocks nothing and the tester may hold it low. The shift SDC still puts the shift
  clock on the ``ring_clk`` port, because the band's timing view relates the band's
  ring registers to its ``ring_clk`` pin and cannot show the mux behind it. Sign-off's
  shift mode at the top therefore times those registers from that pin, and flat timing,
  which reads the band netlists, is the check that times the shift paths as built.
* The SRAMs' ``addr0`` and ``wmask0`` pins have a 0.04 ns slew limit in their Liberty,
  read between 10% and 90% of the swing. Each pin has a clkinv_16 against it, fed by a
  second clkinv_16 and a buf_12, and on the routed top of the release 1.1 run the slews
  are 0.035 to 0.038 ns at ss, 0.023 to 0.025 ns at tt and 0.018 to 0.019 ns at ff (``make
  top-clock-report``).
  Each ``dout0`` pin drives a buf_4 receiver placed against it.
* The SRAMs have only a typical Liberty, which the SDC derates by 10% each way. Every
  figure that involves them (their read and write paths, their clock pins' skew, the
  power of 4 mW each that the requirements assume) is an estimate.

Scan protocol
-------------

The block has twelve chains, each from ``scan_in[n]`` to ``scan_out[n]``, stitched by
location after placement. Each band holds chains ``2k`` and ``2k + 1`` of 2,306 and
2,305 flip-flops, and the top holds chains 8 to 11 of 428, 427, 428 and 427 flip-flops.
A chain that crosses from the ring registers into the core registers has one lockup
latch there.

* Hold ``test_mode`` at 1 for the whole test, so that every ring register runs on
  ``clk`` and both resets are held inactive inside the block. ``rst_n`` and
  ``ring_rst_n`` should also be held inactive at the ports.
* Shift with ``scan_en`` at 1 and ``clk`` at 50 ns. Every clock gate passes ``clk``
  while ``scan_en`` is high.
* Capture with ``scan_en`` at 0 for one ``clk`` edge. ``ring_clk`` is not used.
* Unload takes as many shift cycles as the longest chain, 2,306.

The scan shift simulation (``make scan-shift``) pushes a pattern through each chain of
the final netlists and checks that it returns after exactly the chain's length.

Ring protocol
-------------

The configuration ring is a shift register of every band segment and the top segment,
from ``ring_din`` through band 0 to band 3 and the top to ``ring_dout``, all on
``ring_clk``. The Whetstone-EVB interface gives the segment layout and the outcome of
each operation.

* Shift: ``ring_shift`` high for one ``ring_clk`` edge per bit.
* Update: ``ring_update`` high for one edge copies every shift register into its held
  registers and flips the update toggle. Once the toggle is synchronized, the core
  copies the held configuration, and every band changes in the same core cycle.
* Capture: ``ring_capture`` high for one edge loads the shift registers from the held
  registers and requests a status snapshot. When the core's acknowledge returns, the
  snapshot is loaded into the top segment's status fields with its valid bit, ready to
  be shifted out.
* ``ring_rst_n`` low resets the ring alone. It sets the core's ring-in-reset flag at
  once, so no update or acknowledgement crosses while the ring is in reset.

