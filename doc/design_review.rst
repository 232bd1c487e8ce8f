Whetstone-EVB design review
===========================

The plan was reviewed against the requirements by working concrete cases through
it. Rows R1 to R9 come from the first round on the first plan, and rows S1 to S6
from a second reading of the plan. Rows H1 and H2 come from reading the release 1.1
hand-off, rows E1 to E5 from the review of the plan for spare cells and ECO 1, and rows
A1 to A3 from reading the release 1.2 RTL and sign-off configurations for reset races. Each row gives the failing case, its severity,
the fix that went into the specification and the bench run or flow run that
covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A window controller at the top could not see band 0's presence in time, so an isolated hit in band 0 was never merged and mixed events took the wrong band index.
     - high
     - No controller at the top. Each chain result carries a start bit and the top frames events from the chain.
     - ``latency`` (isolated events in each band), ``bands`` (events starting in different bands one cycle apart)
   * - R2
     - Merging each arriving list into a running K earliest is a one-cycle loop of three compare levels (10.7 ns at ss against 10.3 ns available), and a sorter at three levels per cycle left 0.4 ns for wiring.
     - high
     - Band sorter at two compare levels per cycle with carry-lookahead comparators, top merge as a pipelined tree, first record row without merge.
     - placed timing of both levels at ss with scan, clock gates, OCV and uncertainty; ``latency``
   * - R3
     - The east SRAM column's west-edge pins faced the west column with no gap, and the array had 7 um to spare.
     - medium
     - A 60 um channel between the columns, fed from the strip; die about 3,860 x 965 um.
     - floorplan check (macro spacing, pin access); top global route with no overflow
   * - R4
     - Toggle crossings gave parity-dependent outcomes for a single-domain reset.
     - high
     - Toggle detectors always take the synchronized value, a ring-in-reset flag blocks copies and acknowledges, an unrequested acknowledge is ignored.
     - ``core_reset`` and ``ring`` (each reset after one and after two updates, and during a capture)
   * - R5
     - A local coarse counter cleared by core reset lost the front ends' time base, so every hit failed the check after a core reset.
     - medium
     - The reference is the coarse count of the lowest-numbered hitting pixel in the opening cycle, carried on the presence bus.
     - ``core_reset`` (core reset alone in mid-traffic, then continuing timestamps across the wrap)
   * - R6
     - Spacing counted between openings only, so W from 8 to 1 put two closes 3 cycles apart and the chain overwrote band 0's result.
     - medium
     - Openings and closes each at least 10 cycles apart; a new W applies at the next opening.
     - ``window`` (W from 8 to 1 and back under full traffic)
   * - R7
     - The south channel at band 1 carries about 47 horizontal nets, and 30 um gave about 35 usable met3 tracks.
     - medium
     - A 45 um south channel, track count checked at the first floorplan.
     - floorplan check (south channel tracks); top global route
   * - R8
     - With one capture register, reads locked into the write frame and a backlog never drained.
     - medium
     - Two holding rows at the readout, so a read uses any free port cycle.
     - ``backpressure`` (long pause, drops, drain to zero)
   * - R9
     - The SRAM Liberty limits addr0 and wmask0 to a 0.04 ns slew, which a shared buffer misses by far.
     - medium
     - An inverting clkinv_16 driver against each of the 52 pins, fed by a bufinv_16 pre-driver beside it, the driver and its nets kept out of repair.
     - sign-off's electrical check of the top at every corner, which holds the pins to the macro's own limit
   * - S1
     - A ring reset 15 ns after an update cleared the held data before the core's copy, which then copied cleared data, and a toggle falling on reset could race the flag.
     - high
     - The ring-in-reset flag sets at once in the core, and the held data and toggles are cleared two ring clock edges later.
     - ``ring`` (ring reset in every core cycle of an update copy)
   * - S2
     - A core reset during a capture gave no acknowledge on the first capture and a false one on the second, depending on parity.
     - high
     - Acknowledge and snapshot have no reset. A capture still open after a core reset is answered with a fresh snapshot; one answered before it is not answered again.
     - ``core_reset`` (reset around a capture at both parities)
   * - S3
     - A core reset in mid-record left the receiver four words out of place for every later record.
     - medium
     - A registered ``evt_first`` output with word 0, held under back-pressure; after a core reset the next word is a word 0.
     - ``backpressure`` (core reset in mid-record)
   * - S4
     - Each band synchronized its own update toggle, so an update near the end of a core reset could configure some bands and not others.
     - medium
     - One synchronizer at the top; a single copy strobe on the configuration bus beside ``core_reset``.
     - ``core_reset`` (reset in every cycle of an update copy); the band has no synchronizer
   * - S5
     - The outcome of a window whose hits are all rejected was undefined.
     - medium
     - An event with hit count zero writes no record, takes no sequence number and counts as rejected.
     - ``model`` on the isolation case, ``bands`` (zero-hit events)
   * - S6
     - The check did not say whether hits earlier than the reference pass, so the earliest photons could be lost.
     - medium
     - A two-sided check, from -N to +N ticks around the reference.
     - ``bands`` (a hit 6 ticks before the reference, limits at N and N + 1); the model's directed test of the same case
   * - H1
     - The hand-off SDCs were the flow's own. Each sourced the sign-off tool's Tcl library from its install path and called its mean-arrival procedure, and the functional files branched on a flow environment variable, so a chip team could not read them.
     - high
     - The hand-off carries one SDC per level and mode written by ``write_sdc`` from a session on the routed database and the sign-off SDC, with port delays from a named reference register, plain numbers and every exception's reason. The integration notes say what the port delays count from.
     - ``make handoff`` (standalone check and read-back against sign-off's slack), ``make handoff-check`` on the handed-over SDCs, and ``make handoff-check-test`` with an SDC that sources a file
   * - H2
     - The clock reaches the block's registers 4.58 ns after the ``clk`` pin at ss, which the chip's tree must run ahead of, with its derate on the whole length.
     - low
     - No change in the design. The specification's clocking section breaks the arrival down into the top's trunk and the band's insertion, says what sets each and what a later job would try to cut it.
     - ``make top-clock-report`` on the release run
   * - E1
     - The flag was defined at the cycle that writes the first row (L+18), but occupancy already counts the event at L+17, while gates on the write data sample L+17. With 159 events held, the definition gave 1 and the gates 0.
     - high
     - The flag is taken from the occupancy count without the record's own event, in the cycle in which the first row is formatted. 159 gives 0, 160 gives 1, and at 170 the event is dropped with no record.
     - ``backpressure`` in the patched bench, which fills the buffer across 160 and drains it, checking the flag at 159, 160 and on the drain, on the patched RTL and on the ECO netlist (gate simulation of ``evb_top_eco1``)
   * - E2
     - Equivalence starts from any matching state. A reduced compare on bits 7 and 5 gives 0 at occupancy 192 where ``>= 160`` gives 1, and an OR into bit 19 ignores the row-stage priority.
     - high
     - The RTL patch compares all 8 bits, and the ECO builds bit 7 and either bit 6 or bit 5, selected only while the column and time rows are idle.
     - equivalence of ``evb_top_eco1`` against the synthesized patched copy
   * - E3
     - The record layout was only in the specification, and "the buffer holds" could mean the SRAM occupancy or the 171 events that can wait.
     - medium
     - The interface gives the record layout on ``evt_data``, defines bit 19 on the occupancy of status bits 34 to 27, and lists 159, 160 and 170 events held among the requests that meet.
     - the interface's record section, read against the ``backpressure`` run of E1
   * - E4
     - A bound on rerouted nets taken from the touched nets cannot hold, because the incremental router also moves neighbours and clock trunks.
     - medium
     - ``nets_rerouted`` is recorded without a bound, and the ECO'd top is timed again in full at every corner and mode.
     - ``evb_top_eco1`` sign-off, flat timing on the ECO'd top
   * - E5
     - Spares beside the write-data register lie about 650 um from the occupancy and row-stage registers, over 100 fF per net at ss against the 0.099 to 0.115 pF limits of x1 cells that already drive their fanout.
     - medium
     - The spare spacing comes from the weakest spare output's capacitance and the slew limit. The flag is built in the group nearest the occupancy register, and one net from that group's inv_4 runs to the inv_4 of the group beside the write data bit, which feeds its mux. The receiving inverter's large input keeps the long net within the antenna rule without diodes.
     - electrical checks of ``evb_top_eco1`` at ss, and the ECO run record with each new net's load and slew
   * - A1
     - ``evt_valid`` and ``evt_first`` took the core reset as an asynchronous clear, which was set through the reset synchronizer the moment ``rst_n`` fell. With a word stalled, both outputs fell a few gate delays after ``rst_n``, inside the cycle, against the serializer's setup and hold.
     - high
     - The port registers clear synchronously. One register (``band_reset_register``) samples the synchronizer's output, so the bands, the configuration bus and the top enter reset at a ``clk`` edge, and ``evt_valid`` is low from the fourth edge after the fall.
     - ``core_reset``, whose last rounds drop ``rst_n`` 10 ps after an edge and 0.2 ns before one with word 0 or word 3 stalled and with words flowing, and watch the port between edges (also alone as ``port_reset``)
   * - A2
     - ``ring_rst_n`` sets the ring-in-reset flag between edges, and the flag was sampled by ``config_copy`` and by the copy gate's latch for one copy, and by the acknowledge and the snapshot gate for one answer. A ring reset at the deciding edge could give the bands new trims with old global items, or part of the 16 global bits, and a core reset at the answering edge an acknowledge without its snapshot.
     - high
     - ``config_copy`` alone samples the flag and the global registers load one edge after it. ``ring_reset_seen`` takes the flag for the status crossing, and the core reset reaches the answer only through its register. The ring's block is registered before it gates the segments' requests.
     - ``make race-tests`` (each sampler of a flag forced to either value at the deciding edge; the release 1.2 RTL splits the copy and tears the answer), and ``make flag-samplers`` (every register that samples a flag, found in the elaborated RTL, must stand in the table of samplers with its decision and its test; on the release 1.2 RTL it finds the copy gate, the acknowledge, the snapshot gate and the ring segments sampling the flags)
   * - A3
     - The top's sign-off configurations fed the met5 straps' east ends at x = 4,203.4 um, the core edge before the die was widened, 67 um inside the straps' ends, so the IR drop was computed on a shorter span than the integration notes promise.
     - medium
     - The feeds stand at both ends of every strap, written from the floorplan by ``make supply-feeds``, and ``make supply-feeds-check`` fails when a table no longer matches the straps.
     - ``make supply-feeds-check`` in CI and the own checks, and the top's IR check
