Band clock tree, CANDIDATES = 3
===============================


The shared stitcher (flow/common/scan_stitch.tcl) now reads EVB_SCAN_FIRST_CHAIN, the port index of its chain 0 (default 0, which leaves the band unchanged). The top sets it to 8 to stitch its own chains on scan_in[11:8] and scan_out[11:8].
The stitcher change left the placed band as it was: 3_5_place_dp.odb has the same sha1 (a63e86500675...) before and after.

make band-cts builds the tree with the stock builder, and the post-CTS hook then moves
the ring clock mux onto the clock root, splits spread clock nets, moves gated branches
towards the mean, reads the SDC again and repairs setup and hold with both corners
loaded. The stage takes 55 to 90 s on 6 threads.

Stock tree (first RTL)

Measured on 4_cts.odb with placement parasitics, one corner a session, arrivals at the
register clock pins. Port registers are those reached from an input or reaching an
output through logic alone (1,114 of them).

::

  corner   clk mean   spread          worst port register   clock pin slew
  tt       2.143 ns   1.954..2.365    +0.222 ns             192 ps (6 pins over 140)
  ss       3.786 ns   3.458..4.190    +0.404 ns (21 over)   289 ps
  ff       1.459 ns   1.321..1.608    +0.148 ns             150 ps

Two causes. First, the builder left single clkbuf_16 leaves driving sinks that lie far
apart. The worst is a delay buffer of the gate tree (delaynet_21_clk) that feeds five
clock gates from x = 74 um to x = 479 um, and a register leaf (clknet_4_12__leaf_clk_regs)
whose eleven flip-flops cover 126 by 174 um. Second, the gated branches are balanced
coarsely: the slot gates' clock pins arrive between 2.70 and 3.20 ns at ss, so slots 3 to
9 and 12 to 14 clock their registers 0.15 to 0.24 ns early and slots 0 and 15 about
0.4 ns late.

Builder options tried on the same placement (ss, 300 ps bound):

::

  options                                                   port registers over   tt slew max
  stock                                                     21                    192 ps
  diameters 50, -balance_levels                             19                    245 ps
  the same, cluster sizes 16 and 8, buffer distance 100     23                    255 ps

Both made it worse, so the stock tree stays and the hook repairs it.

Sign-off on the first routed band (first RTL) then showed the ring clock mux:

::

  fail port_skew/shift/ss_100C_1v60/clk: 4.6485 ns (at most 1),
       u_ring_segment.ring_shift_register[82]$_DFF_PP0_/CLK at 8.773, mean 4.124
  fail hold/shift/ss_100C_1v60: -3.951 ns (at least 0), ring_capture to
       u_ring_segment.ring_shift_register[5]$_DFF_PP0_/D; 146 of 9253 endpoints miss

The builder hung the mux's clk input at the end of 17 delay buffers (delaybuf_35 to
delaybuf_15, 1.6 ns at ff), so in shift mode the ring registers got the whole clk tree
and then their own. The flow never sees this, because it times the functional mode only.

The hook now runs these steps, each a script in flow/common:

::

  clock_mux_root.tcl  The mux input moves onto the clk port net and the 16 orphaned
                      delay buffers go. Both mux inputs then get a clkbuf_8 beside their
                      pin, which drives the 740 um to the mux, so the port nets stay
                      within the buf_2 load budget (ring_clk had 218 fF for 199).
  clock_split.tcl     A clock net driven by a clkbuf whose register or gate pins see over
                      150 ps at ss gets a twin buffer fed from the same net, and each
                      buffer takes the sinks on its side. Nets behind a clock gate are
                      left alone, because a twin doubles the gate's load (tried once: the
                      chain and ring branches moved 0.4 ns later).
  clock_skew.tcl      A gate whose registers all lie 120 ps or more before the mean gets a
                      clkbuf_2 ahead of its clock pin. A gate with registers over 200 ps
                      after it, on one of the builder's delay buffers, takes its clock one
                      buffer earlier. The parent buffer of register leaves over 200 ps late
                      is split like a spread net.

The current RTL (clock gates open in reset) placed differently: after the first two steps
the hit registers under clkbuf_4_2__f_clk_regs, which drives 16 leaf buffers along the
north edge, were 0.345 ns late at ss (88 port registers over 300 ps). Splitting that
parent brought them to +0.18 ns.

Current tree, 4_cts.odb (30 nets split, 10 gates delayed, 3 parents split):

::

  corner   clk mean   spread          port registers         clock pin slew   ring_clk mean
  tt       2.250 ns   2.065..2.433    -0.185..+0.145 ns      121 ps           1.809 ns
  ss       3.976 ns   3.685..4.332    -0.291..+0.218 ns      181 ps           3.257 ns
  ff       1.528 ns   1.396..1.644    -0.132..+0.105 ns       93 ps           1.221 ns

The earliest port registers are the chain's (u_chain.station_data, -0.291 ns at ss), so
that bound has 9 ps to spare before routing. In shift mode the ring registers now see
clk about 0.7 ns before the core mean at ss, against a bound of 1 ns.

Timing repair after the tree, with SETUP_SLACK_MARGIN 0.3:

::

  [INFO RSZ-0094] Found 31 endpoints with setup violations.
    final | 0 | 8 | 0 | 0 | 0 | +0.0% | 0.181 | -11.9 | 0.0 | 3 | u_slots/g_slot\[14\].u_gate.u_gate/GATE
  [INFO RSZ-0032] Inserted 233 hold buffers.

The slot gate enables (presence slot 2 through the window controller) are the band's
tightest paths. With the current RTL, which adds the reset to every slot enable, placed
slack fell from +1.56 to +1.06 ns.
