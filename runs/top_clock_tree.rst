Top clock tree, first runs
==========================


The top's tree is built in three parts (flow/evb_top/cts_prepare.tcl, clock_trunk.tcl):

- Before the tree builder runs, the four band clock pins and the four SRAM clk0 pins are
  taken off clk, so the builder sees only the top's own registers and clock gates.

- After it, a clkbuf_16 at the clk port (x = 2163.6 um, between band 3 and the top region)
  feeds two head buffers: one for the register tree, one for a trunk along the south
  channel. The trunk is a small balanced tree: a buffer midway between bands 1 and 2, one
  between bands 0 and 1 and one between bands 2 and 3, and a tap buffer under each band
  clock pin. Every band sees the same five stages.

- Each SRAM clock pin gets a clkbuf_8 beside it, fed from the net that feeds the nearest
  ungated leaf buffer of the register tree.

- The band pins are aimed at the top registers' mean arrival less the band's insertion
  delay (mean of the clock tree path arcs on clk in the band's Liberty, slow corner).
  Delay stages go ahead of the early side's head buffer, each cell chosen from six kit
  cells by the gap it leaves.

Then the SDC is read again with the tree built and timing is repaired, as the closing
notes ask. Arrivals are in reports/sky130hd/evb_top/base/4_clock_arrivals.rpt.

Run 1 used the placed band abstract. The placed band has no tree, so its clk pin carries
every band register (3.65 pF) and its Liberty gives no insertion delay. The tap buffers
then took 2.9 ns to drive the pins, the first delay stage chosen for the top side was a
clkbuf_1 driving the whole register tree, and hold repair inserted 3,821 buffers:

::

  clock_trunk: band insertion delay 0.000 ns, band pins -2.917 ns early before balancing
  clock_trunk: top stage 0 as sky130_fd_sc_hd__clkbuf_1 leaves 0.868 ns
  [INFO RSZ-0046] Found 1957 endpoints with hold violations.

The run was stopped. The band views now come from the band's database after its tree
(BAND_ABSTRACT_SOURCE defaults to 4_cts where it exists), and both sides get a head
buffer so that a delay stage only ever drives one buffer input.

Run 2 found the SRAM pins hung on leaves behind clock gates (u_readout hold clocks,
u_sram address clock), which would stop the SRAM clock with the gate, and on leaves that
feed clock gates, 1.4 ns early. Only leaves that clock flip-flops with no gate ahead of
them count now. The balancing loop also alternated sides for eight stages, because it
kept a stage that overshot:

::

  clock_trunk: top stage 1 as sky130_fd_sc_hd__clkbuf_16 leaves 0.144 ns
  clock_trunk: band stage 2 as sky130_fd_sc_hd__clkbuf_16 leaves -0.055 ns

A stage that leaves a larger gap than none is now removed and balancing stops. The same
run showed scan_en into the ring registers' SCE at -2.0 ns under the ring_clk bound after
the tree; the flow now sets a setup false path on scan_en, as the band does, because
sign-off holds scan_en constant in both modes.

Run 3, band insertion delay 2.002 ns at ss and 0.75 ns at ff (band 4_cts abstract):

::

  clock_trunk: band insertion delay 2.002 ns, band pins -0.593 ns early before balancing
  clock_trunk: top stage 0 as sky130_fd_sc_hd__clkdlybuf4s25_1 leaves -0.025 ns
  clock_trunk: 1 delay stages, band pins -0.025 ns from their target

  corner  top registers (mean, range)    SRAM clk0        band registers
  slow    4.191 ns, 3.990 to 4.531       4.420 to 4.532   4.213 to 4.218
  fast    1.626 ns, 1.557 to 1.787       1.725 to 1.788   1.640 to 1.642

After the tree, repair left setup at +0.278 ns and added 88 hold buffers (108
endpoints). In run 3 the SRAM pins sat on leaves up to 481 um away, 0.23 to 0.34 ns
after the mean at ss, so they now get a buffer of their own beside the pin.

Weak points: the register tree's insertion delay is large (4.2 ns at ss), mostly long
wires from the port to the east end of the top region and the builder's balancing of the
clock gates' subtrees. The balance rests on the band abstract after the band's tree with
placement parasitics (the closing notes saw 40 ps between such a view and the routed
band), so it must be run again on the routed band views.

Routed top (run 9 of top_route.txt), read with sign-off's extracted parasitics one corner
a session (make top-clock-report), band registers taken as pin arrival plus the band's
insertion delay from its Liberty (2.030 ns ss, 1.128 ns tt, 0.766 ns ff):

::

  corner  top registers (mean, range)    SRAM clk0        band pins        band registers
  ss      4.138 ns, 3.929 to 4.541       4.411 to 4.449   2.015 to 2.030   4.045 to 4.060
  tt      2.302 ns, 2.178 to 2.546       2.457 to 2.484   1.144 to 1.154   2.271 to 2.281
  ff      1.530 ns, 1.455 to 1.702       1.639 to 1.658   0.753 to 0.760   1.519 to 1.525

The band registers sit 0.01 to 0.09 ns before the top's mean and the SRAM pins 0.11 to
0.31 ns after it. Sign-off's own mean for the top registers in the functional mode agrees
(4.144, 2.305 and 1.533 ns on run 8).

Ring clock mux and the routed band views

The first sign-off of the top showed the ring registers 4.8 ns after the top's mean in
shift mode, because the builder had hung the mux's clk input behind 21 delay buffers
(delaybuf_8 to delaybuf_28, 4.5 ns at ss). ring_clock_tap.tcl now feeds that input
through a clkbuf_8 beside the mux from a net of the clk tree, chosen by the arrival it
gives. Two mistakes were made on the way:

- The first version tapped the output of the trunk's delay cell (clkdlybuf4s15_1). The
  long wire to the mux slowed that weak cell and moved every top register 1 ns later. Only
  nets that a clkbuf_4, 8 or 16 drives are tried now, the mean is measured again at each
  try, and the tap is made before the band trunk is balanced.
- The tap was aimed with the ring tree's delay behind the mux as ring_clk sees it
  (2.06 ns). Fed from the local buffer the mux switched much faster, and in sign-off the
  ring registers sat 1.4 ns ahead of the core registers (shift hold -0.429 ns at ss from
  u_ring_top/capture_request to u_request_sync/sync_stage1). The script now holds
  test_mode at 1 for each try and compares the mean clk arrival at the ring registers
  with that at all other registers directly.

With the routed band (insertion 2.365 ns at ss, against 1.768 ns in the abstract after
the tree) the bands were 0.84 ns early, and the balance put a clkdlybuf4s50_1 ahead of
the top's head buffer. After repair, at the end of the tree stage (placement parasitics):

::

  corner  top registers (mean, range)   SRAM clk0        band registers
  slow    4.745 ns, 4.377 to 5.116      4.766 to 5.000   4.687 to 4.688

On the routed top of run 10, the targets script read with extracted parasitics at ss a
top mean of 4.387 ns, SRAM pins -0.067 to +0.159 ns from it and band port registers
+0.192 to +0.197 ns from it (limit 0.3 ns), and at ff 0.000 to +0.084 ns and +0.068 to
+0.070 ns.

Each try of the tap then printed its shift-mode gap on placement and on global routes:

::

  ring_clock_tap: in shift mode 108 ring registers at 8.910 ns, the others at 3.628 ns
  ring_clock_tap: clknet_0_clk gives -0.158 ns on placement, -0.188 ns on global routes
  ring_clock_tap: delaynet_35_clk gives +0.207 ns on placement, +0.170 ns on global routes
  ring_clock_tap: clknet_1_0_0_clk gives +0.461 ns on placement, +0.424 ns on global routes
  ring_clock_tap: delaynet_34_clk gives +0.732 ns on placement, +0.691 ns on global routes

The two estimates agree, so the 1.2 ns by which run 10 missed does not come from the
wire estimate. Run 11 took delaynet_35_clk. In sign-off the ring registers still came
out about 0.4 ns ahead of the core synchronizers, and shift hold improved from -0.429 to
-0.220 ns at ss (-0.240 ns at tt). We have not found what moves the ring path between the
tap and the routed layout; the miss stands in the pending list.

Routed top of run 11, make top-clock-report (sign-off's extracted parasitics, one corner a
session, band registers as pin arrival plus the band view's insertion delay):

::

  corner  top registers (mean, range)   SRAM clk0        band registers   SRAM addr0/wmask0 slew
  ss      4.444 ns, 4.200 to 4.908      4.520 to 4.796   4.344 to 4.347   0.057 to 0.060 ns
  tt      2.516 ns, 2.379 to 2.815      2.575 to 2.740   2.467 to 2.469   0.035 to 0.036 ns
  ff      1.681 ns, 1.580 to 1.883      1.730 to 1.830   1.676 to 1.677   0.026 to 0.027 ns

Where the shift hold miss comes from
------------------------------------

The worst shift-mode endpoint of top sign-off run 4 at ss, with both clock paths read
in full from the report:

::

  common   clk, clock_root, clock_delay_top_1/0, clock_top_head          1.648 early, 1.822 late
  launch   clkbuf_0_clk, delaybuf_35_clk, ring_clock_tap_buffer,
           u_ring_clock_mux, clkbuf_regs_1_clk, two ring tree levels
           u_ring_top/capture_request CLK                               3.581 (early)
  capture  delaybuf_36 to delaybuf_40, clkbuf_regs_0_clk, four register tree levels
           u_ring_top/u_request_sync/sync_stage1 CLK                    4.816 (late)
  clock to Q 0.687, uncertainty 0.050, CRPR -0.174, hold time -0.203    slack -0.220

Without the 5% derates the launch edge is at 3.77 ns, which is where the tap's own
estimate on global routes put the ring registers (3.80 ns). The ring path did not move.
The capture register, however, is 0.96 ns later than the top's mean (3.63 ns), because
the register tree behind the five delay buffers that wait for the band trunk has its
deepest leaves there. The tap aims the ring registers at the mean of all top registers,
not at the synchronizers that their paths end on, and the derates then add 5% of each
path beyond the common part: 0.19 ns early on the launch side and 0.23 ns late on the
capture side. Those 0.42 ns, less the 0.17 ns of common path credit, are the "0.4 ns"
that the run 11 record left unexplained. The tap puts the ring registers where it aims,
so it stays, and the crossing paths get hold repair in the shift mode instead
(shift_hold.tcl, after the tree).

Routed top of run 15, make top-clock-report (sign-off run 6's extraction, one corner a
session, band registers as pin arrival plus the band view's insertion delay):

::

  corner  top registers (mean, range)   SRAM clk0        band registers   SRAM addr0/wmask0 slew
  ss      4.495 ns, 4.281 to 4.765      4.426 to 4.626   4.564 to 4.584   0.035 to 0.038 ns
  tt      2.541 ns, 2.419 to 2.701      2.519 to 2.639   2.609 to 2.623   0.023 to 0.025 ns
  ff      1.691 ns, 1.618 to 1.814      1.691 to 1.769   1.765 to 1.774   0.018 to 0.019 ns

Against the view's insertion the bands sit 0.07 to 0.09 ns after the top's mean at ss.
Their port registers, which the targets script holds to 0.3 ns, sit another 0.32 ns
later inside the band (own checks record), so the trunk should aim at their insertion
rather than the view's.

From route run 16 the trunk aims at the port registers' mean insertion that each band
view states (2.567 ns at ss on band route run 4), and the targets script reads them
+0.052 to +0.095 ns from the top's mean at ss (top route record, runs 16 to 18). The
balance delays the top's own tree for this, so the top's registers sit about 0.44 ns
later than on run 15.
