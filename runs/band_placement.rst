Band placement
==============

``make band-place`` runs synthesis, floorplan, scan replacement and stitching, and
timing-driven placement with resizing from committed files in 4 min 43 s on 6
threads. Inputs are those of commit 5a92549 (``CANDIDATES = 3``).

The outline is sized so that cells fill 54% of the core after the clock tree and
repair: 199,254 um2 of synthesized cells and 28,911 um2 of scan twins, divided by
0.54 less 1.6 points of taps and 7 points of repair, gives about 503,000 um2 of
core. The die is 522.56 x 990.08 um.

The worst paths after placement all run from presence slot 2 of a neighbour, which
arrives at age 3 and is used without a register, through the window controller to
the enables of the sixteen slot clock gates::

  Startpoint: presence_west_in[22] (input port clocked by clk)
  Endpoint: u_slots/g_slot[9].u_gate.u_gate (rising clock gating-check end-point clocked by clk)

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at ss (ns)
     - TNS (ns)
     - utilization
   * - after placement, ``K = 4`` outline
     - +0.80
     - 0
     - 49%
   * - after placement, ``K = 3`` outline
     - +1.56
     - 0
     - 49%
   * - trial clock tree, before repair
     - -0.90
     - 
     - 
   * - trial clock tree, after repair
     - +0.088
     - 0
     - about 54%

The trial tree showed the hazard of these paths. A clock gate's clock pin sees the
tree earlier than the registers' mean arrival, so the gating check loses the
insertion delay below the gate. Repair closed it with nine resized cells, and hold
repair added about 355 buffers. The path is the first to watch if the band needs
more margin. The register-to-register paths have at least 3.04 ns left (sorter
stage 1).

Flow checks were each seen to fail once on a bad input: an SDC name that matches
nothing, an unconstrained endpoint, a supply pin without a net, a port missing from
the pin plan, and a scan chain ending on a synchronizer's first stage (on a scratch
netlist).
