Whetstone-EVB specification
===========================

Whetstone-EVB is the event builder of a 64-channel SiPM PET readout chip. It
takes one registered hit per pixel per core cycle from the 8x8 tile's front ends,
groups hits that fall in one coincidence window into an event, keeps the
earliest first-photon timestamps, sums the energies by row and column, and
writes a 288-bit record into an event buffer of four SRAMs. Records leave for the
serializer as nine 32-bit words on a valid/ready port. The block runs at 80 MHz
(12.5 ns) in sky130hd and sustains one event every 10 cycles while every pixel
hits every cycle.

The design has two levels. The band partition ``evb_band`` serves two pixel rows
(16 pixels) and is placed four times as ``u_band0`` to ``u_band3`` from west to
east. The top ``evb_top`` merges the bands' results, formats and buffers the
records and holds the top segment of the configuration ring. Ports and ring
registers are listed in the interface description (Whetstone-EVB interface).

Pixels and time
---------------

Pixel ``p`` is ``8 * row + column``. Band ``k`` holds tile rows ``2k`` and
``2k + 1``, so its local pixel ``i`` (0 to 15) is tile pixel ``16k + i``. Local
row 0 of band ``k`` is tile row ``2k``.

A timestamp has 18 bits: a 10-bit coarse count in bits 17 to 8 and an 8-bit fine
count in bits 7 to 0. One fine tick is 1/256 of a coarse tick. Timestamps wrap
every 2^18 fine ticks. Every comparison in the design is a modular difference
``d = (a - b) mod 2^18`` read as an 18-bit two's-complement number, which is
correct while the two times are less than 2^17 ticks apart.

* ``a`` is earlier than ``b`` when ``d`` is negative (bit 17 set).
* Between equal times, the lower pixel number is earlier.
* A valid candidate is always earlier than an invalid one.

Configuration
-------------

The core uses five configuration items. Each has a default that a core reset
restores.

.. list-table::
   :header-rows: 1

   * - item
     - bits
     - default
     - meaning
   * - window length code
     - 3
     - 3
     - window length ``W`` is the code plus 1 (1 to 8 cycles)
   * - window ticks
     - 12
     - 1024
     - half-width ``N`` of the coincidence-window check, in fine ticks
   * - isolation reject
     - 1
     - 0
     - a hit counts only if one of its eight neighbours also passed the check
   * - trim (per pixel)
     - 8, signed
     - 0
     - offset added to the pixel's timestamp, in fine ticks
   * - enable (per pixel)
     - 1
     - 1
     - a disabled pixel's hits are ignored everywhere

Band pipeline
-------------

We count core cycles at the band ports. A hit that stands on the ports in cycle
``p`` is captured by the input register at the edge that ends cycle ``p``. Its
age is 0 in cycle ``p + 1`` and rises by one each cycle.

Input and presence
~~~~~~~~~~~~~~~~~~

The input register captures ``hit_valid``, ``hit_time`` and ``hit_energy`` of all
16 pixels. A hit counts only when its pixel is enabled. The trimmed time is
``(hit_time + trim) mod 2^18`` with the trim sign-extended. Hits are then delayed
to an age of exactly 3.

From the input register the band forms its presence word of 11 bits: bit 0 is
set when any enabled pixel hit, and bits 10 to 1 hold the untrimmed coarse count
of the lowest-numbered enabled pixel that hit (zero when none hit).

The presence buses carry three slots of 11 bits in each direction. Slot ``j`` of
``presence_east_out`` holds the word of the band ``j`` places to the west,
including this band as ``j = 0``, at an age of ``j + 1``. In band ``k``:

* ``presence_east_out`` slot 0 is the band's own word, registered (age 1);
* slot 1 is the registered ``presence_west_in`` slot 0 (age 2);
* slot 2 is the registered ``presence_west_in`` slot 1 (age 3).

``presence_west_out`` mirrors this with ``presence_east_in``. Inputs at the ends
of the row are tied to zero at the top. Each band then delays every word to age 3:
its own word by 3 registers, west and east slot 0 by 2, slot 1 by 1 and slot 2
not at all. All four bands therefore see the same seven words for the same
cycle of hits, in the order west slot 2, west slot 1, west slot 0, own, east
slot 0, east slot 1, east slot 2, which is the order of band numbers. No band
needs to know its own index.

Window controller
~~~~~~~~~~~~~~~~~

The window controller ``evb_window`` is identical in every band and sees the
same inputs, so all four make the same decisions in the same cycle. It works in
controller cycles: cycle ``t`` is the cycle in which hits of age 3 stand at the
slots, so port cycle ``p`` is controller cycle ``p + 4``.

* The tile is hit in cycle ``t`` when any of the seven aligned presence words has
  bit 0 set.
* A window opens in cycle ``t`` when the tile is hit, no window is open, ``t`` is at
  least 10 cycles after the previous opening, and the close that this window
  would have, ``t + W - 1``, is at least 10 cycles after the previous close. ``W``
  is read from the configuration in the opening cycle and held for the window.
* The window holds cycles ``t`` to ``t + W - 1``. The last of them is the close
  cycle. With ``W = 1`` the opening cycle is also the close cycle.
* The window reference is the coarse count of the first aligned word with bit 0
  set, in band order, in the opening cycle.
* After a core reset the first hit of the tile opens a window.

Openings and closes are therefore at least 10 cycles apart for every sequence of
``W`` values, and a new ``W`` takes effect at the next opening. A hit that stands
at the slots in a cycle outside every window is discarded and counted. The
count taken into a result covers the cycles after the previous close up to and
including this window's close, and hits discarded after the last close reach the
status only with the next event. A disabled pixel opens no window, sets no
reference and is not counted. A hit that fails the check, and a repeated hit of
one pixel in a window, are not counted either.

Slots and snapshot
~~~~~~~~~~~~~~~~~~

``evb_slots`` keeps the first hit of each pixel in the window (valid, trimmed
time, energy). Later hits of the same pixel in the same window are dropped
without a count. At the edge that ends the close cycle, the snapshot register
takes the slots merged with the hits of the close cycle, and the slots are
cleared. The window reference goes with the snapshot.

Check and adjacency
~~~~~~~~~~~~~~~~~~~

``evb_window_check`` passes a snapshot hit when the modular difference between
its trimmed time and ``reference * 256`` lies from ``-N`` to ``+N`` inclusive. The
check flags are registered, and the band sends its local row 0 flags on
``adjacent_west_out`` and its local row 1 flags on ``adjacent_east_out`` from the
same registers. Bit ``c`` of each bus is column ``c``.

``evb_adjacency`` forms the qualified hits in the next cycle. A pixel qualifies
when it passed the check and, if isolation reject is set, at least one of its
eight neighbours in the tile passed too. Neighbours in the adjacent bands come
from ``adjacent_west_in`` (the west band's local row 1) and ``adjacent_east_in``
(the east band's local row 0). Outside the tile there are no neighbours.

Sums and sorter
~~~~~~~~~~~~~~~

From the qualified hits, ``evb_band_sums`` forms two row sums (13 bits each),
eight partial column sums (11 bits, local rows 0 and 1 of one column) and the hit
count (5 bits, 0 to 16). The sorter ``evb_sorter`` keeps the ``K`` earliest
qualified hits (``K = CANDIDATES``, 3 to 6) in ascending order, each as valid,
local pixel number and trimmed time. Trial synthesis set ``K = 3``, the value whose
band comes nearest the planned cell count. Unused places have valid 0 and zero time and
pixel.

The window ticks are read in the check cycle and isolation reject in the
qualifying cycle. The enable acts at the input register, on the presence word and
the hit alike.

The sorter is a compare-exchange network at two compare levels per cycle and
takes 5 cycles for every ``K`` from 3 to 6. For ``K`` up to 4 it sorts four groups
of four and merges twice, keeping ``K`` (9 levels). For ``K`` of 5 or 6 it sorts two
groups of eight and merges once (10 levels). Comparators are carry-lookahead.

Result and chain
~~~~~~~~~~~~~~~~

The band result has ``RESULT_BITS = 128 + 23K`` bits (197 for ``K = 3``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - start
   * - 8 to 1
     - discarded hits since the previous result, saturating at 255
   * - 13 to 9
     - hit count
   * - 26 to 14, 39 to 27
     - row sums of local rows 0 and 1
   * - ``40 + 11c`` upwards, 11 bits
     - partial column sum of column ``c``
   * - ``128 + 23j`` upwards, 23 bits
     - candidate ``j``: valid (bit 0), local pixel (bits 4 to 1), time (bits 22 to 5)

All bands load their results into their chain stations in the same cycle with
the start bit set. In every other cycle a station takes ``result_in``, which is
the west neighbour's ``result_out``. Band 0's ``result_in`` is tied to zero, so
the top receives band 3, 2, 1 and 0 on four consecutive cycles, the first with
start set, followed by zeros.

Pipeline timing
~~~~~~~~~~~~~~~

Let ``L`` be the last port cycle of a window. The edges that end these cycles
carry the event:

.. list-table::
   :header-rows: 1

   * - edge at the end of port cycle
     - register
   * - ``L``
     - input register (age 0)
   * - ``L + 1`` to ``L + 3``
     - trim register and alignment (ages 1 to 3)
   * - ``L + 4``
     - snapshot
   * - ``L + 5``
     - check flags
   * - ``L + 6``
     - qualified hits
   * - ``L + 7`` to ``L + 11``
     - sorter stages, sums in parallel
   * - ``L + 12``
     - chain stations load
   * - ``L + 13`` to ``L + 15``
     - band 0's result in the stations of bands 1, 2 and 3
   * - ``L + 16``
     - band 0's result in the top's chain register
   * - ``L + 17``
     - first record row formatted
   * - ``L + 18``
     - first record row written into the SRAMs

Top
---

Framing and sums
~~~~~~~~~~~~~~~~

The top registers ``result_out`` of band 3 every cycle. A beat with start set
begins an event, and the next three beats are bands 2, 1 and 0. Their start bits,
also set by the load, are ignored. The top adds
the hit counts (7 bits) and the discarded counts, completes the column sums (13
bits), collects the eight row sums and forms the total energy (16 bits) as the
sum of the row sums.

An event whose hit count is zero writes no record, takes no sequence number and
is counted as rejected, and its discarded hits still reach the status counter.
Such events are common with isolation reject set.

Merge and event time
~~~~~~~~~~~~~~~~~~~~

``evb_merge`` adds ``16k`` to the local pixel numbers of band ``k`` and merges the
four sorted lists into the ``K`` earliest by a pipelined tree: bands 3 and 2, then
bands 1 and 0, then the two results. No feedback loop holds more than one
compare level. Ties go to the lower tile pixel number.

``evb_event_time`` averages the ``n`` valid candidates among the ``K`` earliest.
With ``t0`` the earliest and ``S`` the sum of ``(t_i - t0) mod 2^18`` over the
valid candidates, the event time is
``(t0 + floor((S + floor(n / 2)) / n)) mod 2^18``. Halves round up.

Record
~~~~~~

The record has 288 bits in nine words and is stored as three 128-bit rows. Word
``w`` is bits ``32(w mod 4) + 31`` to ``32(w mod 4)`` of row ``floor(w / 4)``.
Word 0 is sent first. Row 2 carries only word 8, and its other bits are zero.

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
     - 23 to 17
     - flags: bit 17 events were dropped since the previous record, bit 18 isolation reject was set, bit 19 buffer nearly full (from ECO 1, zero in the base RTL), bits 23 to 20 zero
   * - 0
     - ``24 + 13r`` upwards, 13 bits
     - row sum of tile row ``r`` (0 to 7)
   * - 1
     - ``13c`` upwards, 13 bits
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
     - candidates used (valid candidates among the ``K`` earliest)
   * - 2
     - 127 to 27
     - zero

Row 0 needs no merge, so it is written as soon as band 0's result has arrived.
Rows 1 and 2 follow at fixed delays.

The sequence number starts at 0 after a core reset and rises by one for every
event with a non-zero hit count, written or dropped, so the receiver sees a gap
where events were dropped. It wraps from 1023 to 0. The isolation reject flag is
the value that qualified the event's hits. The nearly full flag is 1 when the
occupancy, which does not yet count the record's own event, is 160 or more in the
cycle in which row 0 is formatted, so the record takes one of the buffer's last 10
places. The compare covers the whole 8-bit count.

Event buffer
~~~~~~~~~~~~

``evb_sram`` joins four ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros as one
store of 512 rows of 128 bits. Macro ``m`` holds bits ``32m + 31`` to ``32m``.
Only port 0 is used. Event ``e`` (0 to 169) occupies rows ``3e``, ``3e + 1`` and
``3e + 2``, so the buffer holds 170 events.

* The occupancy counts each event from the end of its head stage to the end of the
  cycle in which its last row is read.
* When an event's first row is due and the occupancy is 170, the whole event is
  dropped, the drop counter rises and the next written record carries the drop
  flag.
* An event is read only after its last row is written. Records are read in order.
* Writes take port 0 in their cycle. A read waits for a cycle without a write, so
  a read and a write never meet on the port.

Readout
~~~~~~~

The SRAMs give read data after the falling edge, so ``dout0`` is captured at the
next rising edge by registers placed at the pins. The readout has two rows of
holding registers behind the capture register, so a read can use any free port
cycle ahead of the word select. The output register drives ``evt_data``,
``evt_valid`` and ``evt_first``. A word is transferred at a rising edge where
``evt_valid`` and ``evt_ready`` are both high. While ``evt_valid`` is high and
``evt_ready`` low, all three outputs hold. ``evt_first`` is high with word 0 of
every record.

With an empty buffer and ``evt_ready`` high, word 0 of a record is on
``evt_data`` with ``evt_valid`` high a fixed time after its first row is written.
This write-to-port delay is stated in the interface description, and the latency
measurement subtracts it.

Latency
-------

The latency of an event is counted from the window's close, the edge that ends
port cycle ``L``, to the edge that writes its first row, at the end of ``L + 18``.
By the table above it is 18 cycles for every band, against a bound of 20.

Configuration ring
------------------

The ring runs on ``ring_clk`` (50 ns) from ``ring_din`` through the segments of
bands 0 to 3 and the top segment to ``ring_dout``. Each segment has a shift
register and held registers. On a rising ``ring_clk`` edge, with the ring out of
reset:

* ``ring_update`` copies each segment's shift register into its held registers and
  flips the top's update toggle;
* otherwise ``ring_capture`` loads each shift register from the held registers and
  flips the top's capture request toggle;
* otherwise ``ring_shift`` moves every shift register one bit toward ``ring_dout``.

The layout of each segment is in the interface description.

Crossings into the core
~~~~~~~~~~~~~~~~~~~~~~~

Configuration crosses as held data. The top synchronizes its update toggle once.
Each cycle the core compares the synchronized toggle with the value it saw in
the cycle before and always takes the new value. A difference sets ``config_copy``
for one cycle unless the core or the ring is in reset. The ring-in-reset flag
rises between edges, so ``config_copy`` is the only register that samples it for a
copy, and a copy is made whole or not at all. ``config_copy`` goes to every band,
where it loads the trims and enables at the end of the next cycle. One edge after
it is set, it loads the top's copies of the global items, which travel on the
registered configuration bus and are registered once more in every band. All
bands therefore change their trims, enables and global items at the same edge.

Status crosses back as a snapshot. A capture flips the request toggle. When the
synchronized request differs from the core's acknowledge toggle, the core loads
the status snapshot and sets the acknowledge to the synchronized request in the
same cycle. The ring side completes a capture when its synchronized acknowledge
equals its request while the capture is pending: it loads the snapshot into the
status fields of the top's shift register and sets the status valid bit. An
acknowledge that matches with no capture pending is ignored.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring. Both are active low and
asynchronous at the pins.

Core reset
~~~~~~~~~~

``rst_n`` is synchronized once at the top. The synchronizer asserts at once, and
one register takes its output at the next ``clk`` edge and drives ``core_reset`` to
every band, which registers it again before use; the top delays its own copy by
the same register. Because ``rst_n`` falls between edges, no other register
samples it, so the four bands and the top enter reset in the same cycle. The
event port registers clear synchronously, so ``evt_valid``, ``evt_first`` and
``evt_data`` change only at rising ``clk`` edges, also when ``rst_n`` falls. A
core reset clears the window controllers, slots and
pipelines, the chain, the event buffer (records in it are lost), the readout,
the sequence number and the status counters, and returns the core's
configuration copies to their defaults.

* The ring's held data is not touched. The toggle detectors keep following the
  synchronized toggle, so no copy follows the reset; the defaults stay until the
  next ``ring_update``.
* The acknowledge toggle and the snapshot have no reset. A capture still open when
  the core leaves reset shows a synchronized request that differs from the
  acknowledge, so the core answers it with a fresh snapshot, whatever the toggles'
  parity. A capture answered before the reset is not answered again, so the ring
  never samples a snapshot that is being reloaded.
* ``evt_valid`` is low from the edge after the core enters reset until the first
  record after it, and while the core is in reset ``evt_ready`` and the hit
  inputs are ignored. A record partly transferred is abandoned; the next word
  sent is word 0 of a record, with ``evt_first`` high.

The bands and the top enter reset at the second rising ``clk`` edge after ``rst_n``
falls, or the third when the fall comes inside the setup window of the first, and
``evt_valid`` is low from the edge after that. The core leaves reset at the fourth
rising ``clk`` edge after ``rst_n`` rises. The first hit accepted stands on the
ports in the cycle that ends with the fifth edge. ``rst_n`` must stay low for at
least 4 rising ``clk`` edges. At power-up the event port is unknown until the third
rising ``clk`` edge with ``rst_n`` low, so the serializer must not take words before
then.

Ring reset
~~~~~~~~~~

``ring_rst_n`` low sets a ring-in-reset flag in the core at once. In the ring
domain a register takes the block first, so that every segment sees the same
request, and the ring's shift, update and capture are blocked from the second
rising ``ring_clk`` edge after the fall. An update or capture at the first edge
still acts in every segment, but the flag already stops its copy or answer. The shift
registers, held data and toggles are cleared two ``ring_clk`` edges after the
fall, at least 50 ns later. A copy can only be decided at the first ``clk`` edge
after the fall, and the bands read the held data two edges after that, within 25
ns, so a copy that the core has already started reads stable data. While the
flag is set, ``config_copy`` stays low. For the status crossing a register takes
the flag one edge later, and while it is set the core answers no capture and its
acknowledge follows the synchronized request without a snapshot. The flag clears
two ``clk`` edges after ``ring_rst_n`` rises, and the status crossing's copy one
edge later, when the toggles are long stable. The clear that the top sends to the bands on
``ring_reset`` ends two ``ring_clk`` edges after the block, and the ring works again
from the fifth rising ``ring_clk`` edge after ``ring_rst_n`` rises. A ring reset therefore never reaches the core's
configuration, and a capture pending at a ring reset is cancelled.

``ring_rst_n`` must stay low for at least 4 rising ``ring_clk`` edges, with
``ring_clk`` running.

Both resets
~~~~~~~~~~~

At power-up both resets are applied. Applied together at their minimum lengths
they leave every register with a reset in its reset state, and the core with the
default configuration.

Test
----

Every register is on a scan chain: two chains per band and four in the top,
stitched by location. In ``test_mode`` the ring registers are clocked by ``clk``
through ``evb_clock_mux``, and both resets are held inactive. Clock gates
(``evb_clock_gate`` on ``sky130_fd_sc_hd__sdlclkp``) pass the clock while
``scan_en`` is high. The modes are ``func`` (``scan_en`` 0, ``test_mode`` 0) and
``shift`` (``scan_en`` 1, ``test_mode`` 1, ``clk`` at 50 ns).

Size
----

The first estimate gave the band about 17,000 cells (5,000 scan flip-flops and 12,000
other cells) and the top about 15,000. Synthesis at ``K = 3``, the smallest accepted
value, gives the band 27,507 cells and the top about 8,600, and these counts are now
the planned size. The flip-flops came close to the estimate. The logic around them did
not, because every compare in the sorter and the window check is an 18-bit modular
compare with carry lookahead, and every compare-exchange drives 23-bit muxes.

.. list-table:: Band cells after synthesis, ``K = 3``
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - area (um2)
   * - ``evb_sorter``
     - 10,999
     - 725
     - 58,297
   * - ``evb_band_input``
     - 4,837
     - 1,856
     - 53,732
   * - ``evb_window_check``
     - 4,540
     - 17
     - 19,442
   * - ``evb_slots``
     - 2,669
     - 960
     - 26,463
   * - ``evb_band_sums``
     - 2,492
     - 265
     - 16,321
   * - presence, window, adjacency, result chain and ring segment
     - 1,970
     - 788
     - 24,237
   * - band
     - 27,507
     - 4,611
     - 198,492

The sorter and the window check together hold 15,539 cells, of which only 742 are
flip-flops. Trial synthesis at ``K = 4`` gave 29,970 cells, so no accepted value
comes near the first estimate, and the design is neither padded nor cut to meet it.
The top synthesizes to 8,563 cells besides its four bands and four SRAMs.

Floorplan
---------

The band outline is fixed by its cells at 54% utilization of the core after the
clock tree and repair. With ``K = 3`` synthesis gives 198,492 um2 of cells with
4,611 flip-flops. Scan twins, port buffers and taps bring the placed band to
245,470 um2, and the clock tree, timing repair and antenna diodes add about 26,000 um2
more, 7 points of the core. The core is therefore about 271,000 / 0.54, or
502,000 um2. The top's die must be 4:1 with four bands, three channels under 20 um, a
20 um gap to the top region, whose east 1,426 um hold the SRAM array, and about 60 um
of channels north and south of the bands. With a top region of at least 2,030 um this
makes a band's height its width plus 467.5 um. The band die is 522.56 x 990.08 um
(core 513.36 x 979.20 um, 502,681 um2), with its edges on the met4 and row grids.

The top's height follows from the band, the south channel, the north strip and the
row grid at 1,068.96 um. Its width is then set to four times that, 4,276.16 um on the
site grid, and the top region takes what is left east of the bands (2,096.92 um). The
die is 4.571 mm2.

These outlines are frozen with the RTL:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - band placed cell area (scan, port buffers and taps)
     - 245,470 um2
   * - band cell area after tree, repair and routing
     - 271,320 um2, 54.0% of the core
   * - band die and core
     - 522.56 x 990.08 um, core 513.36 x 979.20 um (502,681 um2)
   * - top die
     - 4,276.16 x 1,068.96 um (4.00:1), 4.571 mm2

* The bands sit in a row from the west edge of the die, 19.32 um apart (21 met2
  pitches). Their hit pins face a north strip of 13.6 um that holds the port
  buffers, and their clock, reset, configuration, ring and scan pins face a south
  channel of about 49 um.
* The top region starts 20 um east of band 3. Its merge and record logic sits
  against band 3 at the height of the chain pins.
* The four SRAMs form a 2 x 2 array at the east end, the upper pair in R0 and the
  lower pair in MX, so that the port 0 data, mask and low address pins face a strip
  of 100.96 um between them. A channel of 60.26 um separates the two columns for the
  clock, chip select, write enable and upper address pins on each macro's west edge.
  The top edges of the macros lie 0.72 um above a multiple of 6.9 um, where the router
  reaches their pins.
* Each of the 52 ``addr0`` and ``wmask0`` pins has its own clkinv_16 driver placed
  against it, fed by a second clkinv_16 and a buf_12 beside it. The macro's Liberty
  reads its 0.04 ns limit between 10% and 90% of the swing, the cells read theirs
  between 20% and 80%, so the driver must give 0.030 ns in the cells' terms. It does
  so only with an input slew near 0.06 ns, which the second inverter gives, and the
  buf_12 keeps the slew of the logic in front from reaching it. The two inverters and
  their nets are fixed and kept out of repair. Each of the
  128 ``dout0`` pins drives a buf_4 receiver against it in the same way, so that no
  wire or antenna diode of the read data loads the macro pin.
* Each of the 128 ``din0`` pins is driven by a buf_8 in a row against it, 17 um from
  the pin on average and 33 um at most. The write data wires run up to about 650 um
  along the strip, partly on met5, and they then end at the buffer's input (0.74 um2 of
  gate) instead of the pin, whose gate area is taken as 0.06 um2. No antenna diode can
  make up for that small gate: one such net stayed 7.7% over the met5 side-area limit
  with 110 diodes. The buffer stays free for timing repair, and only its net to the pin
  is kept.
* The event and ring ports sit on the east edge inside the strip, ``clk`` enters on
  the south edge between band 3 and the top, and every hit port stands above its
  band's own hit pin.

Band pins:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - order
   * - north
     - met2
     - 464
     - pixel 0 to 15 from west to east, each pixel's valid, time and energy together
   * - west and east
     - met3
     - 279 each
     - presence, adjacency and result from the north, each east pin at the height of the west pin it faces
   * - south
     - met2, met4
     - 32
     - ring, configuration, reset, clock and scan; ``clk`` and ``ring_clk`` on met4

Bands route on met1 to met4 and carry their supply straps on met4 as pins. The top
routes on met1 to met5, and its met5 grid runs over the whole die with a signal
obstruction over every band.

Every signal pin of the band but the clocks has its port buffer (a buf_2) beside it:
after global placement each one moves to its pin and is legalized there. A net that
crosses the band's edge so has only a few micrometres of metal inside the band, and its
antenna ratio is decided at the level above. The band's LEF gives each input the gate
area of its buffer, and each output the diffusion area of its driver only where the net
inside stays on the pin's layer or below it, since a driver counts only from the metal
that joins it. An input with no gate figure would get 0.06 um2, the gate area that the
SRAM LEF copies give each input pin. The LEF also gives, layer by layer, the side area of
the metal behind each pin (ANTENNAPARTIALMETALSIDEAREA): the pin's shapes and the wire
to its buffer, up to 38.6 um2 on met3. check_antennas does not read that figure, so a top
net that it passes near its limit can still be over it with the band's metal. After the
repair on the routed top, a session of its own adds the metal behind the band pins to
each ratio that check_antennas reports, from the pin's layer up, and gives a gate over
the limit an antenna diode, after which the flow's own antenna repair follows the
rerouted net. The GDS antenna check reads the whole GDS, the metal and gates inside the
bands and SRAMs included, which check_antennas cannot see.

The south channel carries at most 28 nets along its length (at band 1) on met3,
against about 60 usable tracks of the 80 that 54.4 um gives.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells for late changes made in metal only. A group
holds 13 cells, and its inputs are tied low by its own two tie cells:

.. list-table::
   :header-rows: 1

   * - cells
     - use
   * - inv_1, inv_4
     - inversion, a strong inverter for a longer net
   * - buf_1, buf_4
     - the buf_4 drives a net between groups
   * - nand2_1, nor2_2, and2_1, or2_1, xor2_2, mux2_1
     - logic and row selection
   * - sdfrtp_1
     - one scan flip-flop with reset
   * - conb_1 (two)
     - ties, one for the gates and one for the flip-flop

A metal-only change cannot add a buffer, so the spacing is set by how far the weakest
spare output can drive, not by setup at 12.5 ns. The weakest output in the group is the
xor2_2 at 0.0806 pF of maximum capacitance at ss (the buf_1 allows 0.0815 pF). We keep a
fifth of it in hand, as the routed repair does, which leaves 64 fF. The write data bit 19
net of the release 1.1 top carries 83 fF of wire over 438 um between its pins at ss, so
we count 0.2 fF per um of pin-to-pin distance. Less 9 fF for the largest spare input, the
weakest output reaches 277 um, and we set the reach to 250 um. The slew limit of 1.5 ns
binds at the same load, because each capacitance limit in the kit's Liberty lies where
the rising slew reaches about 1.5 ns at ss, so the fifth in hand keeps it near 1.2 ns.
Within this reach the spacing follows from the cell budget of 1 to 2% of each level's
placed cells:

* The band places one group in every 130 um square that holds registers. Its 4,645
  registers fill 32 such squares, so the band gets 32 groups (416 cells, about 1.3% of
  its placed cells), and no register lies more than about 150 um from a group.
* The top's 1,734 registers fill 17 squares of 250 um, so the reach sets the spacing
  there. A register still more than 220 um from every group gets a group of its own,
  which the top needs twice, so it gets 19 groups (247 cells, about 1.9% of its placed
  cells).

The floorplan check holds the spares to 1 to 2.25% of a placed database's cells, because
the tree and repair add about a tenth to the count after placement. On the early band
abstract that CI places the top on, the top gets 17 groups, 1.9% of its placed cells,
and on the final band views 19 groups, 2.1% of the cells placed before the tree.

Each group is placed after global placement at the centre of its square's registers,
in the least used window of 24 um within 40 um of that point, and the detailed
placement that follows legalizes it with the design. The gates and tie cells are kept
out of repair. The flip-flop is not, because a kept flip-flop stops the clock tree
builder. Its clock, data, scan and reset pins are tied low, so that it sits cleared, joins
no tree and enters no scan chain. A change that uses it connects its clock to the
nearest leaf net of the register tree, which moves that leaf's arrival by a few
picoseconds and is timed again at sign-off. Hanging every spare flip-flop on the tree
instead would cost clock power and tree balance in every group for cells that may never
be used. Spares serve changes, not the function, so the cell counts give them apart.
The band's utilization rises by about 0.7 points with them.

Clocking
--------

``clk`` enters on the south edge between band 3 and the top. A trunk runs west along
the south channel to the four band clock pins and east into the top. The top's tree
to each band pin is shortened by the mean insertion delay from that pin to the band's
port registers, which each band view states, so the port registers, the top registers
and the SRAM clock pins share one mean arrival at ss. The SRAM clock pins hang on the
register tree, each behind a clock buffer of its own beside the pin. ``ring_clk``
enters on the east edge and reaches the ring registers of the top and, along the south
channel, of every band, behind each level's ``evb_clock_mux``. The tree builder treats
a mux input as one more register and hangs it at the end of a chain of delay buffers,
which put the ring registers 4 to 5 ns behind the mean arrival in scan shift. In the
band the mux therefore takes ``clk`` from the port, through a clock buffer beside the
pin. In the top, where the trunk delays the mean arrival to meet the bands, the mux
takes ``clk`` through a clock buffer of its own from the net of the tree whose arrival,
plus the mux and the ring tree behind it, comes nearest the mean at the slow corner. In
scan shift ``test_mode`` selects ``clk`` in every ring clock mux, so ``ring_clk``
clocks nothing and the tester may hold it low. Only the timing views need the shift
clock on ``ring_clk``, because the band's view relates its ring registers to that pin.

Insertion delay
~~~~~~~~~~~~~~~

The block's registers see ``clk`` about 4.6 ns after the ``clk`` pin at ss. The chip's
tree must reach the pin that much ahead of the block, and the chip's derate for on-chip
variation applies to the whole length. At 5% each way, as in the block's own
constraints, 4.6 ns costs 0.46 ns between early and late paths.

The band side sets the arrival. It is the top's trunk to the band clock pins plus the
band's own insertion to its port registers. The top's own tree is shorter and is
delayed to meet them. The table gives the parts in ns from the release 1.1 run. Arrivals
at the pins and registers are those of ``make top-clock-report``, the band insertion is
the one its views state, and the stage delays were measured with OpenSTA on the same
databases and sign-off extraction, one corner a session. Every figure is the mean of
the early and late arrival of the rising edge.

.. list-table::
   :header-rows: 1

   * - part
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``clk`` pin to the band clock pins (trunk)
     - 2.059 to 2.096
     - 1.173 to 1.197
     - 0.782 to 0.798
   * - band clock pin to its 843 port registers, mean
     - 2.573
     - 1.438
     - 0.961
   * - band port registers
     - 4.632 to 4.669
     - 2.611 to 2.635
     - 1.743 to 1.758
   * - ``clk`` pin to the head buffer of the top's tree
     - 1.547
     - 0.901
     - 0.608
   * - of which the balance stage
     - 0.850
     - 0.504
     - 0.340
   * - head buffer to the top registers, mean
     - 3.035
     - 1.698
     - 1.119
   * - top registers (1,604), mean and range
     - 4.582, 4.200 to 4.832
     - 2.599, 2.393 to 2.757
     - 1.727, 1.613 to 1.860
   * - SRAM ``clk0`` pins, after the top's mean
     - 0.016 to 0.165
     - 0.019 to 0.102
     - 0.036 to 0.093

What sets each part, at ss:

* The trunk is five clkbuf_16 stages. A buffer at the port feeds a head buffer, which
  drives 1.1 mm of met3 to a buffer between bands 1 and 2. That one feeds a buffer
  between each pair of bands, and each of those a tap under two band pins. Every band
  sees the same stages, so the four pins lie within 0.04 ns. The stages take 0.33 ns
  (with the SDC's buf_2 driver at the port), 0.39, 0.54, 0.42 to 0.44 and 0.38 to 0.39
  ns. A clkbuf_16 that drives one buffer input takes 0.23 ns, so about 1.2 ns is the
  stages themselves. The other 0.8 ns comes from their loads and the slower edges these
  leave, with 0.17 to 0.18 pF of wire on the two long segments and 0.108 pF at each band
  pin. The wire resistance accounts for about 0.04 ns (estimated as half of R times C of
  each segment in the extraction).
* The band's insertion is set by its 30 clock gates. The stock tree builder, with
  clkbuf_16 throughout, clocks the gates at 1.53 ns mean (0.66 to 1.85 ns) through two
  to six levels, and two or three levels behind each gate reach the registers. The
  ungated registers are balanced to those branches by three delay buffers (0.79 ns)
  ahead of a five-level tree of 1.78 ns. Of the 2.573 ns, 1.77 ns are tree levels, 0.68
  ns delay buffers and 0.11 ns clock gates, averaged over all port registers. The steps
  after the tree move branches towards the mean and do not shorten it, and the builder
  options tried on the band made its skew worse (band clock tree record).
* The top's own tree comes from the same builder and has the same shape, 6 to 11 levels
  behind its head buffer. Of its 3.035 ns, 2.36 ns are tree levels, 0.31 ns clock gates
  and 0.37 ns delay buffers, averaged over the registers. Its ungated branch waits for
  the gated ones behind six delay buffers (1.44 ns). When the tree was built, the band
  port registers lay 0.85 ns behind the top registers, so the trunk step put a
  clkdlybuf4s50_1 between the port buffer and the top's head buffer. That stage delays
  every top register and SRAM pin. Without it the top registers would arrive near 3.7 ns
  (2.1 ns at tt and 1.4 ns at ff), an estimate from the table. The balance is aimed at
  ss, and at tt and ff the band port registers land 0.01 to 0.04 ns after the top's
  mean.
* Each SRAM clock pin has a clkbuf_8 beside it, fed from the input net of the nearest
  ungated leaf buffer. ``u_sram0`` and ``u_sram2`` sit 0.02 ns after the top's mean. The leaves
  of ``u_sram1`` and ``u_sram3`` lie 433 um away, and those pins sit 0.165 ns after it.

Nothing in the design has to change for this arrival. To cut it, we would try these in
order:

#. Shorten the band side by up to 0.85 ns at ss. All of that comes off the arrival,
   because the trunk step then picks a shorter balance stage for the top, or none. The
   band's three delay buffers (0.79 ns) only wait for its gated branches, so fewer
   levels ahead of the gates, or flatter trees behind them, would let them go. With the
   gated branches as short as the ungated tree, the insertion would fall towards 1.8 ns
   and the arrival towards the top's own 3.7 ns. Whether the gated branches can be cut
   that far has not been tried.
#. On the trunk, met5 alone would gain little, because the resistance costs about 0.04
   ns. Stronger drivers (two clkbuf_16 in parallel on the long segments) or fewer stages
   would work on the 0.8 ns of load. We have no estimate for them.
#. Below about 3.7 ns the top's tree must shrink too. A shallower tree with stronger
   buffers and fewer levels ahead of the gates, or a mesh or H-tree over the top region
   and the bands, would be tried, with the top then balanced to the shorter band
   insertion by the same trunk step.

Port budgets
------------

The top's budgets are the requirements': hits 5.0 ns, event port 5.6 ns, ring ports
20 ns on ``ring_clk``, every other port 5.0 ns, and 20 ns in scan shift, with a buf_2
driver and 10 fF. The band's budgets follow from them and from the channels. All
count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - band interface
     - input (min, max) ns
     - output (min, max) ns
     - derivation
   * - hits
     - 0.5, 5.5
     -
     - the top's 5.0 ns plus 0.5 ns for the port buffer in the north strip
   * - chain, presence, adjacency
     - 0.25, 6.2
     - -0.25, 6.2
     - of 12.1 ns after uncertainty, 0.3 ns for the 20 um channel and 5.9 ns for each band
   * - configuration, ``core_reset``, scan
     - 0.25, 8.0
     - 0.0, 8.0
     - the top drives them from its registers along up to 1.9 mm of south channel, and the band registers them at its pins
   * - ring
     - 0.25, 25.0
     - -0.25, 25.0
     - the ring ports' 20 ns at the top's east edge plus 5 ns of south channel, on ``ring_clk``
   * - every port in scan shift
     - 0.25, 22.0
     - -0.25, 22.0
     - the top's 20 ns plus the channel

Flat timing of the routed levels (both netlists, each level's extracted parasitics, one
corner a session) shows how the budgets are met at the boundaries. Slack is in ns, setup
at ss and hold at ss and ff in the functional mode, from the flat timing script in the
release 1.1 run.

.. list-table::
   :header-rows: 1

   * - boundary
     - setup, ss
     - hold, ss
     - hold, ff
   * - top inputs (hits, evt_ready, controls)
     - +0.213 (evt_ready)
     - +0.348
     - +0.359
   * - chain, band to band
     - +7.418
     - +1.750
     - +0.493
   * - presence, band to band
     - +4.789
     - +1.082
     - +0.274
   * - adjacency, band to band
     - +7.206
     - +2.106
     - +0.597
   * - bands to top
     - +7.110
     - +0.864
     - +0.191
   * - top to bands
     - +7.211
     - +0.608
     - +0.145
   * - event and scan outputs
     - +4.082
     - +0.776
     - +0.232

Bus plan
--------

.. list-table::
   :header-rows: 1

   * - bus
     - width
     - route
     - layers
     - stations
     - cycles
   * - result chain
     - 197 with the start bit
     - across each band channel, through every band as its station
     - met3 pins, met2 and met3 inside
     - one per band
     - 1 per band, 4 from band 0 to the top
   * - presence
     - 3 slots of 11 bits each way
     - across the channels
     - met3
     - one register per band crossing
     - 1 to 3, aligned to 3 in every band
   * - adjacency
     - 8 each way
     - across the channels
     - met3
     - registered at the source
     - 1
   * - configuration, ``config_copy``, ``core_reset``
     - 18
     - south channel, one bus tapped by each band
     - met3 along, met2 into the pins
     - registered again in each band
     - 1
   * - ring serial, ring controls, ``ring_reset``
     - 5
     - south channel, the serial line band to band
     - met3 along, met2 into the pins
     - none (``ring_clk``)
     - 1
   * - scan
     - 4 per band, ``scan_en``, ``test_mode``
     - south channel, each band's ports below its pins
     - met3 along, met2 into the pins
     - none
     - 
   * - hits
     - 464 per band
     - from the north die edge through the north strip
     - met2
     - a port buffer in the strip
     - registered in the band

The bus plan record in runs gives every hop as routed in the release 1.2.2 run, with its
longest and mean wire and the worst flat slack of its bits. The figures in this
paragraph are from the release 1.1 run. In the release 1.2.2 run the least setup slack is
+4.664 ns at ss on the presence hop from band 2 to band 1, and the least hold slack
+0.158 ns at ff on the configuration hop into band 3.
Two points differ from the plan above. Inside the band the chain and presence feedthroughs also use met1 and met4
(longest 588 um from the input pin to the station). In the south channel the router took
met1 for most of the configuration wire (52 to 81% by hop) instead of met3. The least
setup slack is on the presence hops (+4.789 ns at ss), and the least hold slack on the
configuration hop into band 3 (+0.145 ns at ff).
