Antennas across the level boundaries
====================================

``check_antennas``, and so the antenna check of ``signoff``, reads the database of one
level. Behind a band's or an SRAM's pin it sees only the figures of that macro's LEF,
never the metal and the gates inside, so a net that crosses a macro's edge is judged on
part of its metal. A measurement on the GDS with the metal and gates inside the macros
found 78 nets over the limit on met3 in the ECO'd top of commit 3a53b01, which
``signoff`` had passed. The worst were band-crossing nets such as
``u_band1/presence_west_in[11]`` (3261 against 400) and ``result_chain[974]`` into
``chain_beat[186]`` (2451 against 400).

This record covers the GDS antenna check, the three changes that the misses led to, and
the run that closed them.

The GDS antenna check
---------------------

``scripts/gds_antenna.py`` (``make gds-antenna``, ``make gds-antenna-eco1``) extracts the
whole GDS with KLayout once per metal layer, with the layers made by then joined, so a
driver or diode counts only from the metal that joins it. It holds each gated net's side
area over gate area to the technology LEF's ANTENNADIFFSIDEAREARATIO at the net's
diffusion area, and leaves out nets tied to a well or substrate tap (the supplies; a tie
cell's output reaches its supply through the cell's resistor). On a small routed block of
the flow's own examples its met1 ratio agreed with ``check_antennas`` (98 against 97.67).
It names a miss by the top-level nets that its metal touches, from the routed DEF, and
exits 1 on any miss and 2 when it cannot run. It takes about 23 minutes on a top GDS,
the six layers side by side, and runs in ``make own-checks`` and ``make own-checks-eco1``.

Its bad input (``make gds-antenna-test``, in CI) is a generated macro with three gates
behind met3 wires that continue at the top: net A fails only through the metal inside
the macro, net B because its driver joins through met4 only, and net C passes. The check
fails A and B at 1979 against 400 and passes C.

The changes
-----------

1. Port buffers beside their pins (commit 9d67e4b). The global placer had left band port
   buffers up to hundreds of micrometres inside the band, so the met3 from a pin to its
   buffer was band metal, out of the top's sight. After global placement each of the
   1,052 signal port buffers now moves to its pin and is legalized there (largest move
   23.6 um), and the band's LEF gives an output its driver's diffusion only where the
   net inside stays on the pin's layer or below it.

2. Side areas in the band's LEF (commit 197eb78). The metal that remains behind a pin,
   the pin's shapes and the wire to its buffer, still counts: on the layout of commit
   9d67e4b the GDS check found one net over, ``result_chain[821]`` from band 3's
   ``result_out[33]`` to ``chain_beat[33]$_DFF_P_/D``, 2870 against 2778 on met3, where
   ``check_antennas`` read 2768 (99.6%). Its buffer sits 9.4 um from the pin. The band's
   LEF now gives every pin its side area by layer (ANTENNAPARTIALMETALSIDEAREA), largest
   38.6 um2 on met3 (``presence_east_out[1]``) and 685 um2 on met4 (``clk``).
   ``check_antennas`` ignores that figure on a macro pin; added by hand to the pin on
   the routed top, it left the ratio at 2768.

3. An antenna session with that metal counted (commit 197eb78). After the repair on the
   routed top, ``flow/evb_top/pin_antenna_eco.tcl`` runs ``flow/common/pin_antennas.tcl``:
   for each net on a band pin it adds the side area behind the pins, from each pin's
   layer up, to the ratios that ``check_antennas -verbose`` reports, puts an antenna
   diode beside a gate over the limit, lets the flow's repair follow the rerouted net,
   and checks again. ECO 1 checks its rerouted nets the same way and would stop on a
   finding, since it may add no cell. ``make pin-antennas-test`` (CI) runs it on a copy
   of ``result_chain[821]``: ``check_antennas`` passes it, the session fails it at 2890
   against 2778, and a copy with 500 um2 of met2 below its met3 pin passes.

The run
-------

The working build, not a clean clone, at the flow inputs of commit 197eb78. The band's
flow stages had run on the inputs of commit 9d67e4b, which 197eb78 keeps, and its
sign-off ran again with ``--record`` (SIGNOFF PASS, setup +0.268 ns, hold +0.023 ns).
``make band-views`` wrote the views again with the side areas, and the top ran again from
its floorplan, the first stage that reads them, with ECO 1 on it; both tops' sign-off
ran with ``--record`` and passed (setup +0.488 and +0.489 ns, hold +0.084 and +0.085 ns).
``make handoff`` and its checks ran at commit fa04f84, which changed only the hand-off
scripts. The top's global route came out as before the change, with the same antenna
repair counts round by round, and the new session found on the routed top:

.. code-block:: text

   pin_antennas: round 0, 3086 nets checked, 1 over the limit
   pin_antennas:   result_chain\[821\] at chain_beat\[33\]$_DFF_P_/D on met3: 2890 against 2778
   [INFO GRT-0015] Inserted 5 diodes.
   pin_antennas: round 1, 1 nets checked, 1 over the limit
   pin_antennas:   result_chain\[821\] at chain_beat\[33\]$_DFF_P_/D on met3: 3822 against 3821
   pin_antennas: round 2, 1 nets checked, 0 over the limit
   pin_antennas: 2 diodes added, 0 nets over the limit

The router laid the net anew after the first diode (3822 with the band's metal), the
flow's repair added five diodes, and the second round's diode brought it within the
limit. The next nets stood at 99.3% (``result_chain[812]``) and 99.0% of their limits
before the session. The GDS check on both tops:

.. code-block:: text

   base top
   gds_antenna: li1: 692205 nets with a gate, worst ratio 8 against 75 (11% of its limit), 0 over the limit
   gds_antenna: met1: 326484 nets with a gate, worst ratio 376 against 400 (94% of its limit), 0 over the limit
   gds_antenna: met2: 128782 nets with a gate, worst ratio 391 against 400 (98% of its limit), 0 over the limit
   gds_antenna: met3: 25059 nets with a gate, worst ratio 3775 against 3821 (99% of its limit), 0 over the limit
   gds_antenna: met4: 7662 nets with a gate, worst ratio 2623 against 2778 (94% of its limit), 0 over the limit
   gds_antenna: met5: 82 nets with a gate, worst ratio 8117 against 8173 (99% of its limit), 0 over the limit
   GDS ANTENNA PASS: 0 nets over the limit on build/evb_top/results/sky130hd/evb_top/base/6_final.gds
   ECO'd top
   gds_antenna: li1: 692205 nets with a gate, worst ratio 8 against 75 (11% of its limit), 0 over the limit
   gds_antenna: met1: 326496 nets with a gate, worst ratio 376 against 400 (94% of its limit), 0 over the limit
   gds_antenna: met2: 128787 nets with a gate, worst ratio 391 against 400 (98% of its limit), 0 over the limit
   gds_antenna: met3: 25061 nets with a gate, worst ratio 3775 against 3821 (99% of its limit), 0 over the limit
   gds_antenna: met4: 7662 nets with a gate, worst ratio 2623 against 2778 (94% of its limit), 0 over the limit
   gds_antenna: met5: 81 nets with a gate, worst ratio 8117 against 8173 (99% of its limit), 0 over the limit
   GDS ANTENNA PASS: 0 nets over the limit on build/evb_top/results/sky130hd/evb_top/eco1/6_final.gds

Open
----

- The margins are thin: met3 at 99%, met5 at 99% and met2 at 98% of their limits. The
  session's figures overstate a little (a driver pin's metal counts in every piece of its
  net), and the GDS check is the measure; neither has a margin of its own.
- ``signoff`` passes both tops on ``check_antennas`` alone; the GDS check stands in for
  what it cannot see. A later change to the band's pins or to a crossing net is judged by
  the GDS check only after the top is routed.
- ``signoff run --release`` was not run on this build.
- The band's LEF side areas describe the routed band of this build. The hand-off's top
  LEF carries the same figures for the top's own pins (``scan_out[11]`` has 651 um2 of
  met1 behind it and no diffusion, since its net rises above the pin's layer); a chip
  whose router ignores ANTENNAPARTIALMETALSIDEAREA, as OpenROAD's does, sees none of it.
