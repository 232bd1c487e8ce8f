ECO 1: buffer-nearly-full flag
==============================

Record flag bit 19 becomes buffer nearly full (specification, record). The base's RTL,
bench, model and scripts stay as they are. ``eco/eco1`` holds the RTL, bench and model
patches, which ``make eco1-sources`` applies to a copy under ``build/eco1/src``, and the
ECO script ``eco/eco1/eco.tcl``, which runs on the base's routed top
(``results/.../base/6_final.odb``) and writes the flow variant ``eco1`` beside it. The
patched copy is synthesized with the top's own settings into the same variant, and that
netlist is the reference of ``signoff/evb_top_eco1.toml``.

The change
----------

The script finds the signals by register name and the spares by query:

- In the group nearest the occupancy register, an or2 takes occupancy bits 6 and 5, an
  and2 takes bit 7 with it, and the group's inv_4 drives the inverted flag towards the
  write data. This is bit 7 and either bit 6 or bit 5, the whole 8-bit compare, as
  equivalence needs.
- In the group nearest the driver of ``write_data[19]``, that group's inv_4 receives the
  flag, a nor2 takes the column and time row stages (``stage_history[4]`` and ``[11]``),
  an and2 takes the header row stage (``stage_history[3]``) with it, and a mux2 selects
  the flag while only the header row is formatted and the old bit 19 otherwise. The long
  net between the groups thus ends at 0.99 um2 of gate. Until the base got its write data
  buffers, the group's buf_4 drove the flag straight to the mux, and on the new base that
  net broke the met2 antenna rule at the mux input (write data buffers record). The mux takes over every load of
  ``write_data[19]``, so the time row keeps priority over the column row over the header
  row, as in the RTL.
- The mux's output net crosses to the SRAM's pin register ``u_sram/pin_data[19]``, whose
  D pin has 0.126 um2 of gate. The unused inv_4 of the group nearest that register joins
  the net as antenna load (0.99 um2 of gate), and its output stays open.
- No cell is added, moved, resized or removed, and the script stops if one is. The
  spares' inputs leave their tie nets, and the used spares leave the set kept out of
  repair. The global router follows the edits from ``global_route -start_incremental``,
  only the nets whose pins changed lose their wires, and the detailed router routes
  them. Antenna findings on those nets would be repaired by layer change only.

Dev build
---------

The script was brought up on a dev top routed on the earlier band views. Three faults
were fixed on the way:

- ``ODB-0370 Attempt to disconnect term A of dont_touch instance spare_06_or2``: a spare
  is released from the kept set before its first pin is rewired.
- The six new nets came out unrouted (``ODB-0232 Net eco1_header_select is not routed``),
  because they were made before ``global_route -start_incremental`` and so got no guides.
  The script now starts the incremental route before its first edit.
- A base antenna finding on a scan net far from the change kept the antenna loop busy
  for three rounds. Only the rerouted nets are held to the antenna rule now. The base's
  own finding is a matter of the base top (runs/spare_cells.rst).

On that build the script chose these spares and routed the change with no violation:

.. code-block:: text

   eco1: spare_06 is 139 um from (2485, 402) um
   eco1: spare_07 is 87 um from (2421, 532) um
   eco1: 15 nets to route again: eco1_header_select eco1_later_rows_idle eco1_nearly_full ...

Its sign-off (``evb_top_eco1``) passed equivalence, frozen (base layers, pins and
outline), gate simulation of the 12 runs, electrical checks, timing and the goals, and
failed only the antenna check on the base's scan net:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        6 of 6 items passed
           note: nets_rerouted = 17, with no bound
   FAIL  antenna      0 of 1 items passed

``make eco1-nets`` reads each net of the change at ss on the sign-off extraction:

.. code-block:: text

   NET eco1_nearly_full_buffered  spare_06_buf4/X   sky130_fd_sc_hd__buf_4   pins 0.0019 pF, wire 0.0384 pF, slew 0.191 ns
   NET eco1_write_data_19         spare_07_mux2/X   sky130_fd_sc_hd__mux2_1  pins 0.0018 pF, wire 0.0170 pF, slew 0.279 ns
   NET occupancy[6]               u_buffer/occupancy[6]$_DFF_PP0_/Q  sky130_fd_sc_hd__sdfrtp_1 pins 0.0143 pF, wire 0.0290 pF, slew 0.571 ns
   NET stage_history[11]          stage_history[11]$_DFF_PP0_/Q      sky130_fd_sc_hd__sdfrtp_4 pins 0.0742 pF, wire 0.0730 pF, slew 0.634 ns

The long net from the flag group carries 40 fF on a buf_4 that may drive 0.353 pF, and
the most loaded register that gained a pin, ``occupancy[6]`` on an sdfrtp_1, carries
43 fF of its 0.115 pF.

Release 1.2
-----------

In the release 1.2 run the base top carried the write data buffers, and the script chose
these groups on it:

.. code-block:: text

   eco1: spare_06 is 114 um from (2459, 419) um
   eco1: spare_07 is 51 um from (2389, 540) um
   eco1: 16 nets to route again: eco1_header_select eco1_later_rows_idle eco1_nearly_full ...
   eco1: net eco1_nearly_full_inverted from spare_06_inv4/Y, 1 loads, 213 um between its cells
   eco1: net eco1_nearly_full_local from spare_07_inv4/Y, 1 loads, 10 um between its cells

The detailed route left no antenna finding on the rerouted nets, so the jumper loop did
not run. Sign-off of ``evb_top_eco1`` passed every check:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        6 of 6 items passed
           note: nets_rerouted = 20, with no bound
   SIGNOFF PASS evb_top_eco1: 31 passed; not applicable: lock, rebuilt, faults

The router rerouted four nets beyond the 16 whose pins changed.

.. list-table:: Base top and ECO'd top, release 1.2 run
   :header-rows: 1

   * - figure
     - base
     - ECO'd
   * - setup slack, worst mode and corner (ns)
     - +0.278
     - +0.278
   * - hold slack, worst mode and corner (ns)
     - +0.088
     - +0.088
   * - cells added, moved, resized, removed
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 20
   * - IR drop
     - 0.727%
     - 0.727%
   * - flat timing, scan shift, four-state, targets
     - PASS
     - PASS

``make eco1-nets`` on both sign-off runs, at ss (pin and wire capacitance, worst slew):

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - base
     - ECO'd
   * - ``eco1_occupancy_upper``
     - spare_06 or2_1
     - 
     - 1.5 + 2.8 fF, 0.111 ns
   * - ``eco1_nearly_full``
     - spare_06 and2_1
     - 
     - 9.3 + 1.1 fF, 0.188 ns
   * - ``eco1_nearly_full_inverted``
     - spare_06 inv_4
     - 
     - 9.3 + 32.4 fF, 0.186 ns
   * - ``eco1_nearly_full_local``
     - spare_07 inv_4
     - 
     - 1.9 + 1.5 fF, 0.039 ns
   * - ``eco1_later_rows_idle``
     - spare_07 nor2_2
     - 
     - 1.5 + 1.3 fF, 0.152 ns
   * - ``eco1_header_select``
     - spare_07 and2_1
     - 
     - 3.4 + 1.9 fF, 0.115 ns
   * - ``eco1_write_data_19``
     - spare_07 mux2_1
     - 
     - 1.8 + 6.4 fF, 0.159 ns
   * - ``occupancy[5]``
     - sdfrtp_1
     - 13.1 + 11.9 fF, 0.343 ns
     - 14.5 + 24.3 fF, 0.516 ns
   * - ``occupancy[6]``
     - sdfrtp_1
     - 12.8 + 13.4 fF, 0.357 ns
     - 14.2 + 28.1 fF, 0.559 ns
   * - ``occupancy[7]``
     - sdfrtp_1
     - 10.4 + 17.2 fF, 0.376 ns
     - 11.9 + 34.9 fF, 0.615 ns
   * - ``stage_history[3]``
     - sdfrtp_1
     - 6.4 + 0.7 fF, 0.125 ns
     - 7.8 + 20.6 fF, 0.385 ns
   * - ``stage_history[4]``
     - sdfrtp_4
     - 29.8 + 76.5 fF, 0.471 ns
     - 34.4 + 97.5 fF, 0.571 ns
   * - ``stage_history[11]``
     - sdfrtp_4
     - 62.6 + 96.2 fF, 0.684 ns
     - 67.3 + 94.3 fF, 0.693 ns
   * - ``write_data[19]``
     - a22o_1
     - 1.8 + 1.4 fF, 0.094 ns
     - 1.5 + 9.6 fF, 0.198 ns

The occupancy registers carry the most added load: ``occupancy[7]`` went from 28 to
47 fF on an sdfrtp_1 that may drive 115 fF, because the flag group stands 114 um from
them. The long net between the groups carries 42 fF on an inv_4, and the receiving inv_4
has a 0.039 ns edge at the mux. No net of the change comes near a limit, and the slack
of the top moved by less than a picosecond.

The first release 1.2 run, on the base without write data buffers, used spare_09 and
spare_07 with the flag net from spare_09's buf_4 straight to the mux (355 um between
the cells, 63 fF), rerouted 17 nets and failed only on the base's antenna net.

Reset repair base
-----------------

On the top built again for the reset repair (release 1.2.1 record), the first ECO run
picked spare_06 for the flag and spare_07, 85 um from the row select, for the mux. The
mux's output then ran 380 um to ``u_sram/pin_data[19]``, and three rounds of jumper-only
repair left the net over the met3 side-area rule:

.. code-block:: text

   Net: eco1_write_data_19
     Pin:   u_sram/pin_data\[19\]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_2)
       Layer: met3
         Partial area ratio: 2862.09
         Required ratio: 2771.60 (Side area) (VIOLATED)
   Error: eco.tcl, 243 eco1: antenna findings remain on eco1_write_data_19

No round inserted a jumper. Commit 762f1aa joins the
input of spare_11's inv_4, 101 um from the register, to the net. The next run routed it
with no antenna finding, and ``evb_top_eco1`` passed every check:

.. code-block:: text

   eco1: spare_11 is 101 um from (2692, 581) um
   eco1: net eco1_write_data_19 from spare_07_mux2/X, 2 loads, 380 um between its cells
   PASS  frozen       3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  goals        6 of 6 items passed
           note: nets_rerouted = 21, with no bound
   SIGNOFF PASS evb_top_eco1: 30 passed; not applicable: lock, rebuilt, faults, record

Band view base
--------------

On the top built again on the band views with check tables (release 1.2.2 record), ECO
1 ran in one pass. It picked spare_06 for the flag, spare_07 for the mux and spare_10's
inv_4 as the write data net's antenna load, and no antenna finding remained:

.. code-block:: text

   eco1: spare_06 is 89 um from (2449, 426) um
   eco1: spare_07 is 65 um from (2386, 529) um
   eco1: spare_10 is 73 um from (2719, 592) um
   eco1: net eco1_nearly_full_inverted from spare_06_inv4/Y, 1 loads, 221 um between its cells
   eco1: net eco1_write_data_19 from spare_07_mux2/X, 2 loads, 331 um between its cells
           note: nets_rerouted = 19, with no bound
   SIGNOFF PASS evb_top_eco1: 31 passed; not applicable: rebuilt, faults, record
