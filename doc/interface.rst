Whetstone-EVB interface
=======================

This note gives what is seen at the ports and in the ring registers of
``evb_top`` and ``evb_band``. The behaviour behind it is in the Whetstone-EVB
specification. All core ports are sampled or driven at the rising edge of
``clk``, and all ring ports at the rising edge of ``ring_clk``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 12.5 ns (50 ns in scan shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``hit_valid``
     - in
     - 64
     - ``clk``
     - north
     - bit ``p``: pixel ``p`` has a hit in this cycle
   * - ``hit_time``
     - in
     - 1152
     - ``clk``
     - north
     - bits ``18p + 17`` to ``18p``: timestamp of pixel ``p`` (coarse in the upper 10)
   * - ``hit_energy``
     - in
     - 640
     - ``clk``
     - north
     - bits ``10p + 9`` to ``10p``: energy of pixel ``p``
   * - ``evt_data``
     - out
     - 32
     - ``clk``
     - east
     - record word
   * - ``evt_valid``
     - out
     - 1
     - ``clk``
     - east
     - ``evt_data`` holds a word
   * - ``evt_first``
     - out
     - 1
     - ``clk``
     - east
     - the word is word 0 of a record
   * - ``evt_ready``
     - in
     - 1
     - ``clk``
     - east
     - the serializer takes the word
   * - ``ring_clk``
     - in
     - 1
     -
     - east
     - ring clock, 50 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - east
     - ring reset, active low
   * - ``ring_din``
     - in
     - 1
     - ``ring_clk``
     - east
     - serial data into band 0's segment
   * - ``ring_dout``
     - out
     - 1
     - ``ring_clk``
     - east
     - bit 0 of the top segment's shift register
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - east
     - shift the ring by one bit
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - east
     - copy the shift registers into the held registers
   * - ``ring_capture``
     - in
     - 1
     - ``ring_clk``
     - east
     - load the shift registers and request a status snapshot
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - test mode: ring on ``clk``, resets held inactive
   * - ``scan_in``
     - in
     - 12
     - ``clk``
     - south
     - chains 0 to 7 for bands 0 to 3 (two each), 8 to 11 for the top
   * - ``scan_out``
     - out
     - 12
     - ``clk``
     - south
     - chain outputs, zero until scan is inserted

Event port
~~~~~~~~~~

A word is transferred at each rising ``clk`` edge where ``evt_valid`` and
``evt_ready`` are both high. ``evt_data``, ``evt_valid`` and ``evt_first`` come
from registers. While ``evt_valid`` is high and ``evt_ready`` low, all three hold.
``evt_valid`` may rise whatever ``evt_ready`` is. A record is nine words in order,
word 0 with ``evt_first`` high. Records leave in the order of their sequence
numbers. ``evt_valid`` is low from the fourth ``clk`` edge after ``rst_n`` falls
until the first record after the reset, and the three outputs change only at
rising ``clk`` edges, also when ``rst_n`` falls. At power-up they are unknown until
the third rising ``clk`` edge with ``rst_n`` low. The status counters settle within 26 cycles
of the last window's close.

The SRAMs are written with all four byte masks set. ``csb0`` and ``web0`` are high in
reset, and port 1 of every macro is disabled.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - write-to-port delay: from the edge that writes an event's first row to the edge after which ``evt_valid`` is high with its word 0, buffer empty and ``evt_ready`` high
     - 11 cycles
   * - latency: from the window's close, the edge that ends port cycle ``L``, to the edge that writes the first row (the end of ``L + 18``)
     - 18 cycles, limit 20

Event record
~~~~~~~~~~~~

The event buffer stores a record as three 128-bit rows, and the port sends it as
nine words. Word ``w`` on ``evt_data`` is bits ``32(w mod 4) + 31`` to
``32(w mod 4)`` of row ``floor(w / 4)``, and word 0 leaves first. Row 2 gives only
word 8. The row sums cross word boundaries, and a sum split that way has its low
bits in the earlier word.

.. list-table::
   :header-rows: 1

   * - row
     - bits
     - field
   * - 0
     - 9 to 0
     - sequence number
   * - 0
     - 16 to 10
     - hit count (1 to 64)
   * - 0
     - 17
     - drop flag: events were dropped since the previous record
   * - 0
     - 18
     - isolation reject was set for the event's hits
   * - 0
     - 19
     - buffer nearly full
   * - 0
     - 23 to 20
     - zero
   * - 0
     - ``13r + 36`` to ``13r + 24``
     - row sum of tile row ``r`` (0 to 7)
   * - 1
     - ``13c + 12`` to ``13c``
     - column sum of column ``c`` (0 to 7)
   * - 1
     - 119 to 104
     - total energy
   * - 1
     - 127 to 120
     - zero
   * - 2
     - 17 to 0
     - event time
   * - 2
     - 23 to 18
     - first pixel (tile number of the earliest candidate)
   * - 2
     - 26 to 24
     - candidates used
   * - 2
     - 31 to 27
     - zero

Bit 19 is set when the buffer holds 160 events or more in the event's head
stage, port cycle ``L + 17``, at whose end row 0 is formatted. The count is the
occupancy that status bits 34 to 27 report, compared over all 8 bits. It does not
yet include the event itself, because it rises at the edge that ends the head
stage. A flagged record therefore takes one of the last 10 of the 170 places.

We can follow the occupancy from the ports alone, cycle by cycle:

* It rises at the end of the head stage of every written event and falls at the
  end of the cycle in which the event's last row is read.
* Port 0 is taken by an event's rows in its head stage and 1 and 8 cycles after it,
  and the SRAMs store each row at the end of the next cycle.
* A row is read in the first cycle in which port 0 has no write, the last row of
  its event has been written, and fewer than 3 rows are committed to the readout.
  The row's first word can stand on ``evt_data`` 4 cycles after its read.
* A row is committed from its read until its last word (word 3, 7 or 8) is loaded
  into the output register, one cycle before that word stands on ``evt_data``.

Band ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - edge
     - meaning
   * - ``hit_valid``, ``hit_time``, ``hit_energy``
     - in
     - 16, 288, 160
     - north
     - the band's 16 pixels, local pixel ``i`` at the same offsets as the top's
   * - ``result_in``
     - in
     - ``RESULT_BITS``
     - west
     - west neighbour's chain station (zero at band 0)
   * - ``result_out``
     - out
     - ``RESULT_BITS``
     - east
     - this band's chain station
   * - ``presence_west_in``, ``presence_east_in``
     - in
     - 33
     - west, east
     - neighbours' presence slots (zero at the row's ends)
   * - ``presence_west_out``, ``presence_east_out``
     - out
     - 33
     - west, east
     - presence slots; slot ``j`` is bits ``11j + 10`` to ``11j``
   * - ``adjacent_west_in``, ``adjacent_east_in``
     - in
     - 8
     - west, east
     - west band's local row 1 flags, east band's local row 0 flags
   * - ``adjacent_west_out``, ``adjacent_east_out``
     - out
     - 8
     - west, east
     - local row 0 flags, local row 1 flags, registered
   * - ``clk``
     - in
     - 1
     - south
     - core clock
   * - ``core_reset``
     - in
     - 1
     - south
     - registered core reset, active high
   * - ``config_window_length``
     - in
     - 3
     - south
     - window length code
   * - ``config_window_ticks``
     - in
     - 12
     - south
     - window half-width in fine ticks
   * - ``config_isolation_reject``
     - in
     - 1
     - south
     - isolation reject
   * - ``config_copy``
     - in
     - 1
     - south
     - one-cycle strobe: copy the held trims and enables into the core
   * - ``ring_clk``
     - in
     - 1
     - south
     - ring clock
   * - ``ring_reset``
     - in
     - 1
     - south
     - ring clear, active high, on ``ring_clk``
   * - ``ring_shift``, ``ring_update``, ``ring_capture``
     - in
     - 1 each
     - south
     - ring controls, already blocked by the top during a ring reset
   * - ``ring_si``
     - in
     - 1
     - south
     - serial data from the west neighbour (``ring_din`` at band 0)
   * - ``ring_so``
     - out
     - 1
     - south
     - bit 0 of this segment's shift register
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - south
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - south
     - the band's two chains

Each band registers every input that comes from another band or from the top
before use, with these exceptions:

* ``result_in``, which the chain station registers;
* the adjacency flags, which are registered at their source;
* presence slot 2 of both inputs, which arrives at age 3 already;
* ``ring_reset`` and the ring controls, so that every segment acts on the same
  ``ring_clk`` edge.

``ring_reset`` clears the band segment asynchronously to the defaults below. A
``config_copy`` that stands at the band port in cycle ``c`` changes the trims and
enables at the edge that ends cycle ``c + 1``. A band's chain station moves on its
load and the four cycles after it and then holds zeros.

Ring registers
--------------

Shifting moves each shift register toward bit 0: ``ring_si`` enters the top bit
and bit 0 leaves on ``ring_so``. The ring is 659 bits long. The first bit that the
host shifts in ends in bit 0 of the top segment, and the last in bit 143 of band
0's segment. Bits read out of ``ring_dout`` leave in the reverse order: top bit 0
first.

Band segment (144 bits)
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - default
   * - ``8i + 7`` to ``8i`` (``i`` 0 to 15)
     - trim of local pixel ``i``, signed
     - 0
   * - ``128 + i``
     - enable of local pixel ``i``
     - 1

Top segment (83 bits)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - access
     - default
   * - 2 to 0
     - window length code
     - read, write
     - 3
   * - 14 to 3
     - window ticks
     - read, write
     - 1024
   * - 15
     - isolation reject
     - read, write
     - 0
   * - 16
     - status valid: set when a snapshot is loaded, cleared by a capture
     - read
     - 0
   * - 26 to 17
     - next sequence number
     - read
     - 0
   * - 34 to 27
     - buffer occupancy in events
     - read
     - 0
   * - 50 to 35
     - dropped events, saturating
     - read
     - 0
   * - 66 to 51
     - rejected events (hit count zero), saturating
     - read
     - 0
   * - 82 to 67
     - discarded hits, saturating
     - read
     - 0

An update copies the read-write fields into the held registers and ignores the
read-only fields. A capture loads the read-write fields from the held registers
and clears status valid. The status fields are loaded when the capture completes,
at most 8 ``ring_clk`` cycles after ``ring_capture``, so the host waits 8 cycles
before it shifts. The status counters are cleared by a core reset only.

Ring timing
~~~~~~~~~~~

Writing the configuration: shift 659 bits with ``ring_shift`` high, then one cycle
of ``ring_update``. The core applies the new values within 6 ``clk`` cycles of the
update edge. Reading back: one cycle of ``ring_capture``, 8 idle cycles, then 659
shifts, observing ``ring_dout`` before each shift edge.

``ring_clk`` may stop between operations, also right after an update or capture
edge. The core still applies the update, and a capture completes within 8
``ring_clk`` cycles once the clock runs again.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``ring_update``, ``ring_capture`` and ``ring_shift`` in one ring cycle
     - update acts; capture acts only without update; shift only without either
   * - update while a window is open
     - the trims and enables change in one cycle in all bands; hits of that window can see either value. A new ``W`` applies from the next opening
   * - capture completing during a shift
     - the completion loads the status fields (bits 82 to 16) in that cycle while bits 15 to 0 shift; the host's 8-cycle wait avoids it
   * - capture in the ring cycle of a completion
     - the new capture wins and the completion waits for its answer
   * - completion while the ring is blocked or clearing
     - held off until the ring works again
   * - SRAM read against write on port 0
     - the write goes ahead; the read waits for the next cycle without a write
   * - head stage with 159 events held
     - the record is written with bit 19 clear
   * - head stage with 160 events held
     - the record is written with bit 19 set
   * - head stage with 170 events held (full buffer)
     - the whole event is dropped and no record is written. The sequence number still rises, the drop counter rises, and the next written record has the drop flag. With the record held in the readout, 171 events wait before the first drop while ``evt_ready`` is low
   * - an event's last row read in the cycle before another event's head stage
     - the occupancy has already fallen, so the event sees one event fewer (160 held before the read gives bit 19 clear)
   * - event with hit count zero
     - no record, no sequence number, the rejected counter rises
   * - core reset during a record transfer
     - the record is abandoned; after reset ``evt_valid`` stays low until a new record's word 0, with ``evt_first``
   * - core reset during a ring update copy
     - the copy is lost, the core keeps its defaults until the next update
   * - core reset with a capture pending
     - a capture still open completes with a snapshot taken after the reset; one answered before it completes with that answer
   * - ring reset just after an update
     - a copy already started uses the updated held data; no copy follows the reset; the core keeps its configuration
   * - ring reset with a capture pending
     - the capture is cancelled; a later acknowledge is ignored
   * - both resets together
     - every register with a reset is in its reset state; the configuration is at its defaults
