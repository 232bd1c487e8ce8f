Top placement
=============

The top's own logic was placed with the four bands and the four SRAMs fixed, both
corners loaded and timing read at the slow corner with estimated parasitics and
ideal clocks. All figures rest on an abstract of the band's placed database and on
the SRAMs' typical-only Liberty, so they are estimates.

Run 1 stopped in global placement when ``insert_buffer`` crashed while naming a port
buffer (signal 11 in ``odb::_dbBlock::makeNewName``). The buffers on ports that reach
only band pins are now made with odb directly.

Run 2 left the path from the merge straight into the event-time offset short, about
50 gates in one cycle::

  u_event_time/offset[1][17]$_SDFF_PN0_/D   11.62   13.72   -2.11 (VIOLATED)

A setup repair after resizing brought run 3 to -0.04 ns, and a restructured merge and
event-time pipeline in the RTL met timing before any repair (run 4).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS after resizing (ns)
     - WNS placed (ns)
     - TNS placed (ns)
   * - 2
     - stock place stage
     - -1.94
     - 
     - -17.1
   * - 3
     - setup repair after resizing
     - -1.80
     - -0.04
     - -0.09
   * - 4
     - merge and event-time RTL pipelined again
     - +1.16
     - +1.21
     - 0
   * - 5
     - newer band abstract
     - +2.23
     - +2.26
     - 0

The worst paths of run 5 are ``evt_ready`` into the readout's hold register
(+2.26 ns) and register to register inside the event-time divider (+3.66 ns). The
SRAM address and mask pins see 0.057 to 0.060 ns of slew at the slow corner on the
buf_12 drivers placed against them, against the 0.04 ns limit that no kit cell
meets there, and 0.02 to 0.03 ns at the fast corner. The top's scan chains were not
yet stitched in these runs.
