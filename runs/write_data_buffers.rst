Write data buffers against the SRAM din0 pins
=============================================

The first release 1.2 run (commit 1194080) left the top and the ECO'd top one net short
of sign-off, both on sign-off's antenna check:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: u_sram/net3772 on met5 at u_sram/u_sram1/din0[12] (ratio 24563.20, at most 22796.00)

Cause
-----

The net runs from a buf_12 repair buffer at x 3,146 um along the SRAM strip to the east
upper macro's ``din0[12]``, with 611 um of met5. Its only gate is the macro pin, whose
gate area the run-time LEF gives as 0.06 um2, so the met5 side area alone makes a ratio
of 24,563. The kit's met5 rule allows 2,609 at the smallest diffusion and then rises by
about 400 per um2 of diffusion, so each diode_2 (0.43 um2) buys about 170. The flow's
repair put 110 diodes on the net, in rows beside the pin, and reached 22,796 (the global
router printed ``GRT-0243 Unable to repair antennas on net with diodes``). More rounds
could not close the remaining 7.7% in any sensible number of cells, and two incremental
reroutes of the net below met5 kept its old route.

Every other SRAM input already had a cell against it (the address and mask drivers) or
was a clock. Only the 128 write data pins took the strip's long wires straight into the
macro.

Fix
---

``flow/evb_top/sram_drivers.tcl`` now puts a buf_8 in a row against each ``din0`` pin
(17 um from the pin on average, 33 um at most) and keeps the short net between them.
The long wire then ends at the buffer's input, 0.74 um2 of gate, where the same 611 um
of met5 gives a ratio near 2,000, under the 2,609 of the smallest diffusion. The buffer
itself stays free for timing repair, because a kept load on these nets stops the
placer's repair (RSZ-3006). The write data had 9.6 ns of setup slack at ss, so the
extra stage costs nothing that matters.

Before and after
----------------

The dev top of commit 301fdc7, on the release 1.2 band views, against the first release
1.2 run:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2, first run
     - dev top with write data buffers
   * - antenna diodes inserted at global route
     - 875 in five rounds, GRT-0243 on one net
     - 749 in five rounds
   * - antenna findings after detailed routing, by round
     - 51, 14, 6, 6, 4 (346 diodes)
     - 33, 2, 1, 0 (63 diodes)
   * - detailed routing, wall time
     - 18 min 40 s
     - 12 min 24 s
   * - sign-off antenna check
     - 1 net over (met5, 7.7%)
     - PASS
   * - setup, func, ss
     - +0.536 ns
     - +0.278 ns
   * - hold, worst
     - +0.073 ns
     - +0.088 ns
   * - ``signoff run`` on ``evb_top``
     - SIGNOFF FAIL, antenna
     - SIGNOFF PASS, 31 passed

The worst setup path moved with the placement and keeps 0.278 ns.

ECO 1 on the new base
---------------------

On the new base the nearest free groups were spare_06 for the flag and spare_07 for the
select. The flag net from spare_06's buf4 to spare_07's mux2 then broke the met2
side-area ratio at the mux's 0.126 um2 input (628.5 against 400: the detailed route put
185 um of met2 on the receiving side before the driver joins it), and three rounds of
``repair_antennas -jumper_only`` inserted no jumper:

.. code-block:: text

   eco1: antenna findings on eco1_nearly_full_buffered
   [INFO GRT-0012] Found 1 antenna violations.
   Error: eco.tcl, 228 eco1: antenna findings remain on eco1_nearly_full_buffered

Removing the net's wires ahead of the jumper repair, so that the detailed router would
follow a changed global route, inserted no jumper either. Ending the long net at
spare_07's buf4 (0.25 um2) left it at 539.6. The flag now crosses between the groups
inverted, from spare_06's inv4 to spare_07's inv4, whose input has 0.99 um2 of gate, and
the second inverter feeds the mux over 10 um. The script then routed the change with no
antenna finding on the dev top:

.. code-block:: text

   eco1: net eco1_nearly_full_inverted from spare_06_inv4/Y, 1 loads, 213 um between its cells
   eco1: net eco1_nearly_full_local from spare_07_inv4/Y, 1 loads, 10 um between its cells
