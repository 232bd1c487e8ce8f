Coverage and mutants
====================

Coverage
--------

Both levels reach every counted line and branch with the twelve bench runs (evb_top 705 of
705 lines and 202 of 202 branches, evb_band 338 of 338 lines and 73 of 73 branches). We
propose no [[coverage.exclude]] entry. From this pass on, CI runs the coverage check on
both levels.

Mutants
-------

We propose no [[mutants.keep]] entry. No module of either level is a delay line or other
logic whose function lies in its exact structure.

::

  level     all mutants                  control mutants     run
  evb_band  24 of 30  ->  26 of 30       18 of 20            band sign-off of the rebuilt band
  evb_top   28 of 30  ->  29 of 30       20 of 20            signoff --only lock,design,bench,mutants

Survivors answered by a new test:

- evb_top 95, u_ring_top.u_request_sync.sync_stage2 inverted. The capture then completes at
  the first ring edge with the snapshot left from the previous capture. The core_reset run
  holds a core reset over the capture edge and the next two ring edges, and expects a fresh
  snapshot.
- evb_band 18 and 36, carry terms of the not_below comparison of the window check. The
  window run places every pixel of each band within 40 ticks of either limit, for eight
  random half-widths and trims, with the reference taken from the band to the west.
- evb_band 0, bit 0 lost in the first merge of the sorter. The bands run now sends three hits
  of one group of four pixels one fine tick behind two hits of the next group, in both halves
  of every band. With the mutant a 2j+1 hit replaces a 2j hit among the three earliest, and
  the record's event time comes out one tick late.
- evb_band 33, the carry from time bits 4 and 5 into bits 6 and 7 in the first exchange of a
  pair. The bands run now sends, for every pixel of every band, one hit of a pair a few time
  bits behind its partner (1, 16, 256 and 4 ticks) with the other two pixels of its group
  ahead of both. The mutant keeps the late hit, and the event time moves by 6 ticks.
- evb_top 35, bit 3 of a lookahead term in a band 2 sorter exchange, is caught by the same
  pair events.

Survivors still open, with the reason we found. A side-by-side simulation of the original
and the mutated band netlist, driven with the same tie-heavy random events, was used to
check each of them. It is not part of the bench.

- evb_top 11, '!test_mode' stuck at 1 in the core reset synchronizer. The core_reset run
  asserts both resets while test_mode is high and checks that records, counters,
  configuration and held data are kept, and this passes with the mutant too. The mutant
  appears to matter only when test_mode rises while the synchronizer is still in reset, and
  the specification gives no outcome for the core in that case.
- evb_band 12, bit 177 of the chain station (pixel bit 2 of candidate 2). The top reports
  only the tile's earliest pixel, which the merge settles from the bands' candidate 0. The
  result chain differed in 9,794 cycles and the event port in none.
- evb_band 27, a pixel-order term of a level 4 exchange. It acts only on equal times, where
  one entry is replaced by another of the same time and the band's earliest entry is
  untouched. The chain differed in 41 cycles and the event port in none.
- evb_band 31, an inverted bit in a level 6 exchange. The term is used only when lane 8 has
  taken an entry from pixels 12 to 15, whose pixel bit 2 is 1, so the term is 0 either way.
  The chain never differed in 32,000 events.
- evb_band 35, a time-equality term stuck at 0 in a level 3 exchange. Two entries of the
  same time swap places, and neither is the group's earliest. The chain differed in 188
  cycles and the event port in none.
- evb_band 101, the chain station gate held open. After each load and its four moves every
  station holds zeros in both designs, so the extra clocks copy zeros over zeros. A
  difference exists only before the first core reset, or with test_mode high and scan_en
  low, where the specification defines no outcome.
- evb_band 103, u_sums.stage1_event inverted. Stages 2 and 3 of the sums load one cycle
  late, but they are still ready before the chain loads, and events are at least 10 cycles
  apart. The chain never differed.

The twelve bench runs take about 10 s together, against the 40 s that sign-off allows.

ECO 1
-----

The ECO configuration (``evb_top_eco1``) runs the patched bench on the patched copy of
the RTL. With ``--only lock,design,bench,coverage,mutants``:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     lines 705 of 705, branches 202 of 202
   PASS  mutants      27 of 30 caught (2 others proved equivalent, 2 set aside), control 20 of 20

The backpressure run fills the buffer to 159 events, reads the status there, refills to
170 and drains, and prints the flag at each step:

.. code-block:: text

   nearly full flag 0 on event 274 with 159 events held on the fill
   nearly full flag 1 on event 275 with 160 events held on the fill
   nearly full flag 0 on event 406 with 159 events held on the drain
   nearly full flag on 93 records, 38 events dropped with 170 held

The bench was run by hand on two bad copies of the patched RTL. With the compare
changed to ``> 160`` it fails with ``nearly full flag 0 on event 275 with 160 events
held on the fill``, and with bits 7 and 6 only it stops after 30 errors. A compare on
bits 7 and 5 only passes the bench, because it agrees with ``>= 160`` on every count the
buffer reaches (0 to 170). Only equivalence, which starts from any state, tells it apart
(192 held gives 0 there).

In the first release 1.2 run the ECO configuration caught 28 of 30 of the draw and 20 of
20 control mutants, with survivors 11 and 16 below. The earlier run of the same draw,
made while the bench patch was written, and the runs of commits 63757ec and 30f5ea3
also had 14 surviving, so they caught 27 of 30. In the run of 63757ec the base top's
draw kept 14 as well, where earlier runs had set it aside, and caught 28 of 30 with
survivors 11 and 14. In the release run of 30f5ea3 it set 14 aside again and caught 29
of 30, with survivor 11 alone. Which mutants sign-off sets aside by rule, without proof,
differs between runs of the same draw (7, 14 and 22 on the base top in the first release
1.2 run and in the run of 30f5ea3, 7 and 22 in the run of 63757ec), and we did not find
what decides it. In the release 1.2.1 run the base top's draw set 7 and 22 aside and
caught 28 of 30 with survivors 11 and 14, the ECO draw set 7, 14 and 22 aside and caught
28 of 30 with survivors 11 and 16, and the band's draw caught 26 of 30 with the survivors
below. Every control draw was caught in full except the band's, at 18 of 20. The release
1.2.2 run gave the same counts, survivors and mutants set aside on all three draws.

Survivors of the ECO draw:

- evb_top 11, the same ``!test_mode`` mutant as in the base draw, above.
- evb_top 14, bit 0 of ``count`` inverted in ``trial - int'(count)`` of the event time
  divider. The changed entry is used only with a single candidate and a non-zero
  dividend, and with one candidate the dividend is always 0. The base draw set this
  mutant aside until the final release 1.2 run, in which it survived there too.
- evb_top 16, ``occupancy[3]`` stuck at 0 in ``occupancy >= 160``. Bits 4 to 0 never
  change that compare, which gives the same result for all 256 counts. The prover ran
  out of its time limit instead of proving it, so it is counted as a survivor.
