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

In the release 1.2 run the script chose other groups than on the dev build, since the
base top was routed on the final band views:

.. code-block:: text

   eco1: spare_09 is 138 um from (2485, 401) um
   eco1: spare_07 is 29 um from (2423, 534) um
   eco1: 15 nets to route again: eco1_header_select eco1_later_rows_idle eco1_nearly_full ...
   eco1: net eco1_nearly_full_buffered from spare_09_buf4/X, 1 loads, 355 um between its cells

Sign-off of ``evb_top_eco1`` passed 30 checks, among them equivalence, frozen, gate
simulation, electrical, slack and the goals, and failed the antenna check on the same
base net as ``evb_top`` (``u_sram/net3772``, met5 ratio 24,563 against 22,796), which the
ECO does not touch:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       3 of 3 items passed
   PASS  goals        6 of 6 items passed
           note: nets_rerouted = 17, with no bound
   FAIL  antenna      0 of 1 items passed
   SIGNOFF FAIL evb_top_eco1 (not signed off): 30 passed; failed: antenna

.. list-table:: Base top and ECO'd top, release 1.2 run
   :header-rows: 1

   * - figure
     - base
     - ECO'd
   * - setup slack, worst mode and corner (ns)
     - +0.536
     - +0.536
   * - hold slack, worst mode and corner (ns)
     - +0.073
     - +0.073
   * - cells added, moved, resized, removed
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 17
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
     - spare_09 or2_1
     - 
     - 1.5 + 1.8 fF, 0.100 ns
   * - ``eco1_nearly_full``
     - spare_09 and2_1
     - 
     - 2.5 + 2.2 fF, 0.110 ns
   * - ``eco1_nearly_full_buffered``
     - spare_09 buf_4
     - 
     - 1.9 + 61.1 fF, 0.285 ns
   * - ``eco1_later_rows_idle``
     - spare_07 nor2_2
     - 
     - 1.5 + 0.8 fF, 0.137 ns
   * - ``eco1_header_select``
     - spare_07 and2_1
     - 
     - 3.4 + 2.1 fF, 0.116 ns
   * - ``eco1_write_data_19``
     - spare_07 mux2_1
     - 
     - 1.8 + 3.0 fF, 0.131 ns
   * - ``occupancy[5]``
     - sdfrtp_1
     - 13.1 + 9.5 fF, 0.312 ns
     - 14.5 + 28.8 fF, 0.571 ns
   * - ``occupancy[6]``
     - sdfrtp_1
     - 12.8 + 9.0 fF, 0.303 ns
     - 14.3 + 32.8 fF, 0.619 ns
   * - ``occupancy[7]``
     - sdfrtp_1
     - 10.4 + 7.2 fF, 0.250 ns
     - 11.8 + 29.8 fF, 0.551 ns
   * - ``stage_history[3]``
     - sdfrtp_1
     - 1.8 + 0.2 fF, 0.067 ns
     - 3.2 + 16.0 fF, 0.270 ns
   * - ``stage_history[4]``
     - sdfrtp_2
     - 26.8 + 5.7 fF, 0.266 ns
     - 31.3 + 35.1 fF, 0.496 ns
   * - ``stage_history[11]``
     - sdfrtp_4
     - 72.3 + 49.3 fF, 0.531 ns
     - 77.0 + 58.9 fF, 0.587 ns
   * - ``write_data[19]``
     - a22o_1
     - 1.8 + 1.6 fF, 0.096 ns
     - 1.5 + 4.3 fF, 0.127 ns

The occupancy registers carry the most added load: ``occupancy[6]`` went from 22 to 47 fF
on an sdfrtp_1 that may drive 115 fF, because the flag group stands 138 um from them.
The long net from the group's buf_4 carries 63 fF of its 353 fF. No net of the change
comes near a limit, and the slack of the top moved by less than a picosecond.
