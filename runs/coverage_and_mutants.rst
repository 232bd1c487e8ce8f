Coverage
========


Both levels reach every counted line and branch with the twelve bench runs (evb_top 705 of 705 lines
and 202 of 202 branches, evb_band 338 of 338 lines and 73 of 73 branches). We propose no
[[coverage.exclude]] entry.

Mutants

We propose no [[mutants.keep]] entry. No module of either level is a delay line or other logic
whose function lies in its exact structure.

Survivors answered by a new test:

- evb_top 95, u_ring_top.u_request_sync.sync_stage2 inverted. The capture then completes at the

::

  first ring edge with the snapshot left from the previous capture. The core_reset run now holds a
  core reset over the capture edge and the next two ring edges, and expects a fresh snapshot.

- evb_band 18 and 36, carry terms of the not_below comparison of the window check. The window run

::

  now places every pixel of each band within 40 ticks of either limit, for eight random
  half-widths and trims, with the reference taken from the band to the west.

- evb_top 35, bit 3 of a lookahead term in a band 2 sorter exchange. The bands run now sends 96

::

  events with most pixels of one band within 1 to 1024 ticks, including exact ties. The mutant
  still survives.

Survivors still open:

- evb_top 11, '!test_mode' stuck at 1 in the core reset synchronizer. The core_reset run asserts

::

  both resets while test_mode is high and checks that records, counters, configuration and held
  data are kept, and this passes with the mutant too. The mutant appears to matter only when
  test_mode rises while the synchronizer is still in reset, and the specification gives no timing
  for the core in that case.

- evb_band 0, 27, 31, 33 and 35, time equality, pixel order and lookahead terms of single sorter

::

  exchanges. Dense and tied events in every band do not show them. With K = 3 they may feed only
  places beyond the kept candidates, or compare pixel numbers whose order is fixed by position,
  but this is not proved.

- evb_band 12, bit 177 of the chain station (local pixel bit 2 of candidate 2). Only candidate 0's

::

  pixel reaches the record, and ties between bands are decided by the band, so no top port shows it.

- evb_band 101, the chain station gate held open. At the top every station takes zeros after its

::

  four moves either way, so no top port shows it.

- evb_band 103, u_sums.stage1_event inverted. No port-visible change is known.
