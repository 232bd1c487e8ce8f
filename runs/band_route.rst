Band routing, CANDIDATES = 3
============================


make band-grt runs global routing from 4_cts.odb, make band-route the detailed router
from 5_1_grt.odb. Layers met1 to met4, clocks on met3 and met4.

Global routing

The first run set 0.6, 0.45, 0.2 and 0.15 on met1 to met4 in PRE_GLOBAL_ROUTE_TCL.
It did not converge:

::

  met1  Horizontal  135513  47437  64.99%
  met2  Vertical    139800  74730  46.55%
  [INFO GRT-0102] Start extra iteration 24/30
  congestion-10.rpt: 2,118 tiles over capacity (2,049 vertical), 2,691 tracks over

The overflow was vertical, in two bands across the whole width (y 100 to 200 um and
400 to 500 um), so met2 was short. We stopped the run and routed the tree database
alone in three sessions, without repair:

::

  met1  met2  met3  met4   met2 resource   extra iterations   overflow   wire um
  0.2   0.2   0.2   0.2    107,424         9                  0          1,889,378
  0.6   0.3   0.2   0.1     91,785         22                 0          1,959,551
  0.5   0.2   0.2   0.1    107,424         7                  0          1,862,565

The flow uses the third row. In the flow, with repair and antennas:

::

  met1   65506  42667  65.13%   0 / 0 / 0
  met2  107424  81469  75.84%   0 / 0 / 0
  met3   78736  37865  48.09%   0 / 0 / 0
  met4   58504  36917  63.10%   0 / 0 / 0
  [INFO GRT-0111] Final number of vias: 228105
  [INFO GRT-0018] Total wirelength: 1866636 um

Repair at global route resized 10 cells, added 1 buffer and 16 hold buffers, and ended
at a worst setup slack of +0.16 ns (flow SDC, ss). The stock antenna pass inserted 623
diodes and the pass with a ratio margin of 30 another 1,320, leaving no violation:

::

  [INFO GRT-0015] Inserted 825 diodes.
  ...
  [INFO ANT-0002] Found 0 net violations.

Detailed routing of that database (first RTL) took 1,754 s to zero violations in 9
iterations (19,838 after the first, 740 after the fifth), and then two antenna rounds
of 44 and 3 diodes with a new detailed route each, 2,403 s in all:

::

  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 1426595 um.
  Total number of vias = 234241.
  [INFO ANT-0002] Found 0 net violations.

After global routing: 39,633 instances (6,697 taps, 1,943 diodes, 682 clock buffers,
2,482 buffers), 274,020 um2, 55% of the core. The stage takes 416 s, 210 of them in
pin access.

Current RTL

The RTL changed under the run (clock gates open in reset), so the band was built again.
With the same settings the new placement did not route globally:

::

  met2  107424  90509  84.25%   2 / 12 / 1398
  Total 310077 215436  69.48%  20 / 23 / 3674
  [ERROR GRT-0116]

The overflow sat in the north-east corner (x 350 to 550 um, y 800 to 990 um), on the nets
of u_input and the ring trims (pixel_trim). The placer had seen it too (GPL-0042,
11 to 16% of its tiles over). Three sets of layer adjustments on that tree database
(0.2 flat, 0.4/0.15/0.15/0.1, 0.3/0.1/0.1/0.05) were still over after 20 to 28
iterations, so we lowered PLACE_DENSITY from 0.60 to 0.52 instead. Placed slack went up
from +1.06 to +1.40 ns, and global routing converged:

::

  met1   65465  42005  64.16%  0 / 0 / 0
  met2  107424  82566  76.86%  0 / 0 / 0
  met3   78736  37903  48.14%  0 / 0 / 0
  met4   58504  35257  60.26%  0 / 0 / 0

The post-route hook then failed twice. With an electrical repair (repair_design with 20%
margins and an incremental route) after the 30% antenna pass, and again with it ahead of
that pass but after the stage's own diodes, the incremental route stopped:

::

  [INFO GRT-0015] Inserted 1151 diodes.
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The margins now go to the stage's own repair instead (SLEW_MARGIN and CAP_MARGIN set in
PRE_GLOBAL_ROUTE_TCL), which runs before any diode:

::

  repair_design -verbose -cap_margin 20 -slew_margin 20
  [INFO RSZ-0034] Found 37 slew violations.
  [INFO RSZ-0039] Resized 36 instances.
  [INFO RSZ-0038] Inserted 12 buffers in 13 nets.

The post-route hook then kept only the antenna pass, and that failed the same way:

::

  [INFO GRT-0012] Found 303 antenna violations.
  [INFO GRT-0015] Inserted 1102 diodes.
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stage's own antenna pass (no margin) had already inserted 939 diodes and left no
violation, so the hook's pass now keeps a 10% margin instead of 30%. With that, global
routing of the current RTL completed in 312 s:

::

  met1   65465  42005  64.16%  0 / 0 / 0
  met2  107424  82566  76.86%  0 / 0 / 0
  met3   78736  37903  48.14%  0 / 0 / 0
  met4   58504  35257  60.26%  0 / 0 / 0
  repair_design -verbose -cap_margin 20 -slew_margin 20: 36 resized, 12 buffers
  repair_timing: final +0.324 ns at u_slots/g_slot[0].u_gate.u_gate/GATE, 1 hold buffer
  diodes 939 (stage) + 260 (10% margin), [INFO ANT-0002] Found 0 net violations.
  worst slack max 0.27 (flow SDC, ss, global route parasitics)

Detailed routing of this database was cut off once with the machine's session and
started again from the saved global route. It converged in 71 minutes on 6 threads,
with three antenna rounds behind it:

::

  [INFO DRT-0199]   Number of violations = 20520.     (first pass)
  [INFO DRT-0199]   Number of violations = 0.         (after the stubborn tiles)
  [INFO GRT-0012] Found 32 antenna violations.
  [INFO GRT-0012] Found 4 antenna violations.
  [INFO GRT-0012] Found 1 antenna violations.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  Total wire length = 1421520 um.  Total number of vias = 232161.

The finished band holds 271,320 um2 of cells, 54% of the core, and the flow reads
+0.31 ns of setup slack (flow SDC, ss, extracted). Sign-off of this database is in the
band sign-off record.

Electrical repair on the routed database

Sign-off found 11 pins over the slew limit and 3 over capacitance, all in the crowded
corner under the east hit pins, where the router had made long detours (238 fF on
u_input/hit_register_energy[136]). We tried a repair on the routed database: extracted
loads, repair_design with 20% margins (56 cells resized, 5 buffers), legalization of
the changed cells alone and a new detailed route. The detailed router then refused the
database in its first iteration:

::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(16.79, 338.47)
                   end=(27.37, 339.49), layer met2 on net net2943
  ... 20 such errors, on nets that repair had not touched as well

No cell other than the 61 changed ones had moved. The router also laid tracks for every
net again (249,498 guides), so a repair this way costs a full detailed route of about
70 minutes plus a new top. We dropped the stage for this pass, and the misses stand in
the pending list with their figures.

Band route run 4: the cause of the detours
------------------------------------------

The three nets behind the 14 electrical misses of band sign-off run 2 all start in the
north-east corner and were led far around it. The worst, u_input/hit_register_energy[136],
runs from its register under the north pins (y 982 um) to trimmed_energy[136] (y 734 um),
295 um of half-perimeter:

::

  net                                   HPWL     global route guides    routed
  u_input/hit_register_energy[136]      295 um   1,283 um               1,159 um (263 um on met1)
  u_input/_0135_ (xor2_1)               106 um                            281 um
  u_input/_2478_ (xor2_1)                78 um                            190 um

The global router already laid the detour (down to y 586 um and west to x 200 um and
back), so detailed routing only followed its guides. Six nets of that global route ran
more than twice their half-perimeter plus 100 um, 4,007 um in excess.

The routing congestion map of the global route and the cell area by region gave the
cause:

::

  region (x, y in um)             area      cell area   routing use (mean)
  north-east  300-522, 640-990     77,700    55,357      88 to 97%
  north-west    0-300, 640-990    105,000    69,078      81 to 96%
  middle        0-522, 330-640    162,000    53,720      83 to 95%
  south         0-522,   0-330    172,000    69,384      66 to 91%

The north third held 66 to 71% cells while the middle held 33%, against a target density
of 0.52. The placer log shows why. In its routability mode it inflated cells in the
crowded bins and raised the target density to make room for them, up to 0.84, so the
cells it did not inflate were packed tighter:

::

  [INFO GPL-0079] New target density: 0.96851265
  [INFO GPL-0057] Target density at minimum routing congestion: 0.8441

We judged three placements at global route, each from the same floorplan:

::

  placement                          GR wire    met2 use   detoured nets   WNS (GR)   NE cells
  run 2 (routability, no cap)        1,866 mm   76.9%      6 (4,007 um)    +0.274     71%
  routability, max density 0.60      1,782 mm   74.1%      1 (333 um)      +0.306     58%
  no routability mode                1,740 mm   71.8%      3 (1,389 um)    +0.085     -

The flow now caps the placer's target density at 0.60 (GLOBAL_PLACEMENT_ARGS =
-routability_max_density 0.60). It gives the least detour and the best slack, and the
north evens out to 58 to 59% while the middle rises to 43%. The run with eight threads
reproduced the four-thread trial exactly.

Band route run 4: detailed routing and the repair after it
----------------------------------------------------------

With the capped placement the detailed router converged in 24.5 minutes on eight
threads, against 71 minutes on six for run 2:

::

  [INFO DRT-0199]   Number of violations = 0.
  Elapsed time: 24:31.42

The repair after routing is now a stage of its own (flow/evb_band/eco.tcl, make target
5_route.odb). The earlier attempt had extracted the routed band with OpenRCX and repaired
it in one session, and the detailed router then refused the database (DRT-1010,
non-orthogonal wires on 20 nets, most of them untouched by the repair). OpenRCX reorders
the wires of every net it extracts and joins their ends to the pin shapes with short
diagonal jogs such as (491.46, 904.215) to (491.51, 904.23), which is what the router
read back. The stage therefore extracts in one session and writes a SPEF, and repairs
in a second session that reads it. The repair session also brackets its edits with
global_route -start_incremental and -end_incremental, so that the changed nets get new
guides, keeps every unchanged cell locked during legalization and destroys the wires of
each net whose pins changed or moved. On the database of run 2 that version routed
clean (0 violations after 21 iterations, two antenna rounds, 35 minutes on four threads).
