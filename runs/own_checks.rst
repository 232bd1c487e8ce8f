Own checks on the routed levels
===============================

``make own-checks`` ran on the rebuilt band (band sign-off run 3, SIGNOFF OPEN) and top
route run 11 (top sign-off run 4). Each check also ran on its bad inputs
(``make own-checks-test``).

::

  four_state    PASS  evt_valid, evt_first, ring_dout, scan_out never unknown in 2,000
                      cycles after reset; evt_data never unknown while evt_valid; 45 records
  scan_shift    PASS  12 of 12 chains, 2,370-bit pattern, 4,676 cycles of 50 ns, on the
                      final netlists of both levels
  targets       PASS  45 items: band utilization 53.97%, channels 19.32 um, pin sides,
                      no met5 signal over a band, band port registers +0.12 ns (ss) and
                      +0.04 ns (ff) from the top's mean, SRAM clk0 within +0.35 ns,
                      IR drop 0.014% + 0.732% = 0.746%, latency 17 cycles in every band
  flat_timing   FAIL  see below

Flat timing, both netlists linked, each level's extracted parasitics, one corner a session:

::

  mode   corner          WNS ns    hold ns
  func   ss_100C_1v60    0.409     -0.274
  func   ff_n40C_1v95    4.529     -0.078
  shift  ss_100C_1v60   15.668     -0.220
  shift  ff_n40C_1v95   23.617     -0.213

The functional hold miss lies between the levels, in the "top to bands" group: removal at
the RESET_B pins of band 3's held ring registers, from u_ring_top/ring_clear_stage2. The
band's view times its ring_reset pin against one hold value, and top sign-off reads
-0.024 ns there, while flat timing sees the slow reset tree inside the band (1.35 ns of
slew at the pins) and -0.274 ns. The shift miss is the one top sign-off reports.

The targets script judges each band's mean port register arrival. Single band registers
sit up to 1.70 ns before the top's mean at ss, which the script reports but does not
judge.

Bad inputs (``make own-checks-test``), each seen to fail on its named line:

::

  flat-missing       FAIL inputs: tests/cases/own_checks/no_band/layout/final.v is missing
  flat-unannotated   FAIL func ss_100C_1v60 annotation: 4 loaded nets without parasitics
  flat-negative      FAIL func ss_100C_1v60 overall: WNS -12.191 ns
  scan-stuck         FAIL shift chain 2: 1136 of 2370 bits wrong, first at bit 0
  four-state         FAIL ring_dout: unknown in 264 of 2000 cycles
  latency            FAIL latency band 0: 21 cycles, limit 20
  ir                 FAIL ir drop: band 1.4% + top 1.7% = 3.1%, limit 3.0%

Note that flat timing now fails on the real layouts too, on hold, so the flat-negative
case tells the two apart only by its setup figure (-12.191 ns against +0.409 ns); its
verdict line alone would not.

On the layouts of band route run 4 and top route run 15
-------------------------------------------------------

``make -k own-checks`` after band sign-off run 7 and top sign-off run 6:

::

  flat_timing   PASS  func ss: setup +0.010 ns (evt_ready), hold +0.302 ns; func ff: hold
                      +0.062 ns; shift ss: hold +0.327 ns; shift ff: hold +0.062 ns
  scan_shift    PASS  12 of 12 chains traced and shifted (2,306 and 2,305 flip-flops a band
                      chain, 428 and 427 at the top)
  four_state    PASS  no unknown control output after reset, 45 records out
  targets       FAIL  41 items pass; clock ss u_band0 to u_band3: port register mean
                      +0.405 to +0.426 ns from the top's mean (limit 0.300)

Flat timing now passes at every boundary. The removal miss into band 3's held ring
registers (-0.274 ns in the earlier run) is gone, since the band views carry the derated
checks and the top repaired against them (top to bands: hold +0.403 ns at ss), and the
shift paths into the core synchronizers got their hold buffers in the shift stage.

The targets miss is new. The top's trunk balances each band clock pin to the insertion
delay that the band view gives, and the band's port registers, on which the check sits,
came out 0.32 ns later than that on the band of route run 4 (2.567 ns from the clk pin
against 2.243 ns at ss). At ff the offset is +0.146 to +0.155 ns and passes. Aiming the
trunk at the port registers' insertion needs the top built again from the tree, which
this pass did not reach.

Each own check was run on its bad input again on these layouts (``make -k
own-checks-test``), and each failed on the expected line:

::

  PASS flat-missing: FAIL inputs: tests/cases/own_checks/no_band/layout/final.v is missing
  PASS flat-unannotated: FAIL func ss_100C_1v60 annotation: 4 loaded nets without parasitics
  PASS flat-negative: FAIL func ss_100C_1v60 overall: WNS -12.590 ns
  PASS scan-stuck: FAIL shift chain 2: 2306 flip-flops, 1136 of 2370 bits wrong
  PASS four-state: FAIL ring_dout: unknown in 264 of 2000 cycles
  PASS latency: FAIL latency band 0: 21 cycles, limit 20
  PASS ir: FAIL ir drop: band 1.4% + top 1.7% = 3.1%, limit 3.0%

The top views' check (``make handoff-check``) fails on the good views too, at the hit
and ring inputs (pending list), and ``make handoff-check-test`` shows it failing on a
view written with all three corners loaded:

::

  PASS three-corners: FAIL ff_n40C_1v95 event outputs: setup view 1.600 flat 5.892 (-4.292),
       hold view 3.329 flat 0.140 (+3.189) ns
