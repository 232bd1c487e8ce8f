Band sign-off
=============


First routed band (RTL before the clock gates opened in reset)

While the rebuild for the new RTL ran, the first routed database was saved under
build/evb_band/snapshot_oldrtl and judged there (signoff run ... -D results=...).
The run took 9 minutes.

::

  PASS  lock design size structure grid placement antenna equiv parasitics corners
        routing exceptions constrained sdc bench coverage gatesim power ir drc lvs
  FAIL  crossings    qualified/u_ring_segment.ring_held*: scan_out[0] takes
                     u_ring_segment.ring_held with no select, enable or clock gate that
                     follows from a listed synchroniser out of ring_clk ... and 143 more
  FAIL  electrical   slew: 260 pins over; worst u_sorter/_14657_/B 2.039 ns (at most 1.5)
                     capacitance: 22 pins over; worst place2511/X 267.5 fF (at most 198.7)
  FAIL  slack        setup/func/ss: -0.073 ns, presence_east_in[22] to
                     u_slots/g_slot[14].u_gate.u_gate/GATE
                     hold/shift/ss: -3.951 ns, ring_capture to ring_shift_register[5]/D
                     output_hold/shift/ff: -0.073 ns, station_data[131]/Q to result_out[131]
  FAIL  clocks       port_skew/func/ss: 0.315 ns, g_slot[0].slot_hit_valid
                     port_skew/shift/ss: 4.649 ns, ring_shift_register[82] (at most 1)
  FAIL  rtl          857 of 4640 registers differ (the layout is older than the RTL)
  FAIL  mutants      73.3% (at least 85), 22 of 30 caught
  ERROR record       runs/signoff.csv has no row for evb_band

  figures: setup_slack_ns=-0.073 hold_slack_ns=-3.951 power_mw=24.04
           cell_area_um2=265,760 wire_length_um=1,426,600

Causes and fixes for the next run:

- crossings: the copy enable comes in on config_copy, and the synchroniser it follows is
  in the top. The band alone cannot show it, so the entry's scheme is now "other", with
  the reason.

- electrical: the antenna pass with a 30% margin added 1,320 diodes after the stage's own
  repair, and the extracted wires load more than the estimate (place2511 drives
  267 fF). The post-route hook now runs repair_design with 20% slew and capacitance
  margins after the diodes, with an incremental global route.

- hold and port skew in shift: the ring clock mux took clk from the end of the clk tree
  (see the clock tree notes). Fixed by clock_mux_root.tcl. The output hold misses in
  shift come from the same cause, because the late ring registers moved the mean.

- setup at the slot gates: repaired with 0.3 ns of margin after the tree instead of 0.1.
- port skew in func at g_slot[0]: the late gate now takes its clock one delay buffer
  earlier.

Figures of that run (sign-off's own extraction, one corner a session):

::

  mode/corner     setup ns   hold ns
  func ss         -0.073     +0.054
  func tt         +2.883     +0.075
  func ff         +3.435     +0.033
  shift ss       +20.584     -3.951
  shift tt       +23.541     -2.077
  shift ff       +23.946     -1.340

  clk mean arrival (func): 3.817 ns ss, 2.081 ns tt, 1.362 ns ff
  ring_clk mean arrival (func): 4.207 ns ss
  clock slew 110 ps (tt), router violations 0, drc 0, lvs clean, antenna clean
  placed cells 32,983, cell area 265,759 um2, utilization 54.5%
  wire 1,426,595 um, 234,241 vias
  power 24.04 mW (clock 9.00 mW), IR drop 0.0116% (0.21 mV) fed over the 37 met4 strap pins

Rebuilt band (current RTL)

The band of the current RTL (density 0.52, the ring clock mux fed from the port, the
split and skew steps after the tree, 20% repair margins) was judged with
``signoff run signoff/evb_band.toml`` on its final database. The run took 8.5 minutes.

::

  PASS  lock design size structure grid placement antenna parasitics corners equiv
        constrained exceptions sdc routing bench coverage lvs gatesim power ir drc
  OPEN  electrical   slew/func/ss: 11 pins over; worst u_input/trimmed_energy[136]/D
                     3.453 ns (at most 1.5); capacitance/func/ss: 3 pins over; worst
                     u_input/hit_register_energy[136]/Q 238.3 fF (at most 102.5)
  FAIL  mutants, rtl, crossings, slack, clocks: only because their pending rows no
        longer match a miss ("nothing fails under the pending row")
  OPEN  record       runs/signoff.csv has no row for evb_band yet

  figures: setup_slack_ns=0.036 hold_slack_ns=0.019 utilisation_pct=53.97
           cell_area_um2=262,941 placed_cells=31,765 power_mw=23.95 ir_drop_pct=0.0139
           mutants 26 of 30 and 18 of 20, lines and branches 100%

Before and after, at the worst corner of each item:

::

  item                      first routed band       rebuilt band
  setup, func, ss           -0.073 ns               +0.036 ns
  hold, shift, ss           -3.951 ns               +0.066 ns
  hold, func, ff            (not the worst)         +0.025 ns
  port skew, shift          4.649 ns (limit 1)      within limits
  port skew, func           0.315 ns (limit 0.3)    within limits
  clock slew, tt            110 ps                  105 ps
  slew / capacitance        260 / 22 pins           11 / 3 pins
  utilization               54.5%                   54.0%
  crossings                 fail                    pass

The setup margin of 0.3 ns in the repair after the tree paid for the slot clock gates,
and the clock mux at the root ended the shift misses. The pending rows that these
results answer were removed. The electrical misses are described in the band routing
record; their row stays.

Band route run 4 (capped placement density, repair on the routed database)

Four sign-off runs judged the band of route run 4 as its repair stage was corrected.
Each row names what the repair did and what sign-off then found:

::

  run  repair on the routed band                        sign-off
  4    slew and cap with 20% margins                    setup -0.582 ns (clkbuf_1 put on the
                                                        slot gates' enable net); port skew
                                                        0.342 ns (window check flags)
  5    small buffers left out, late gates advanced      setup -0.278 ns (clkbuf_2 on the same
                                                        net); port skew passes
  6    nets near failing setup kept out of the margins  setup +0.073 ns; that net at 91 fF
                                                        (at most 86.07) and 1.534 ns
  7    buffers under x4 left out, setup repaired with   SIGNOFF PASS
       0.3 ns in hand

Run 7 (``signoff run signoff/evb_band.toml --record``, 8 minutes):

::

  SIGNOFF PASS evb_band: 27 passed; not applicable: frozen, macros, rebuilt, levels,
               goals, faults, record
  figures: setup_slack_ns=0.152 (func, ss) hold_slack_ns=0.012 (shift, ff)
           utilisation_pct=53.63 cell_area_um2=261,228 placed_cells=31,436
           wire_length_um=1,354,992 power_mw=23.65 ir_drop_pct=0.010 drc_violations=0
           mutants 26 of 30 and 18 of 20, lines and branches 100%

::

  item                      sign-off run 2      sign-off run 7
  setup, func, ss           +0.036 ns           +0.152 ns
  hold, worst               +0.019 ns           +0.012 ns (shift, ff)
  slew / capacitance        11 / 3 pins over    none
  wire length               1,421,520 um        1,354,992 um
  utilization               53.97%              53.63%

The band's worst setup path is still the presence input into the slot clock gates'
enable, against the neighbour's budget of 6.2 ns outside the band. Flat timing of the
same path reads more than 4 ns of slack, because a neighbouring band launches the word
from a register one channel away. We keep the enable unregistered: registering it
would add a cycle to the window controller, which every band must run in step, and the
report gives no reason for an RTL change. The repair stage in this form is
flow/common/eco.tcl, which the top now runs too.
