Top sign-off, first runs
========================


Both runs are 'signoff run signoff/evb_top.toml' on the routed top of top_route.txt, with
the band's abstract after its tree (no band layout) and the SRAMs' typical-only Liberty,
so timing, power and drop are estimates.

Run 1 (route run 8) failed on:

::

  slack       removal/shift  -2.873 ns  ring_rst_n to u_ring_reset_sync/release_stage1/RESET_B
              hold/shift     -4.638 ns  u_ring_top/snapshot[6] to u_ring_top/segment[23]/D, 89 endpoints
  electrical  slew           3.869 ns   u_band0/test_mode, 13 pins of the test_mode net
              slew           1.565 ns   u_band0/presence_west_in[0], 33 pins of the band 0 tie net
              capacitance    32.14 fF   u_sram/u_sram0/dout0[20] (limit 27.56 fF)
  clocks      port_skew/shift 4.769 ns  u_ring_top/segment[14]/CLK at 9.226 ns, mean 4.457 ns
              slew at tt     159 ps     u_ring_top/band_reset_register/CLK, 5 of 1,712 pins
  drc, lvs, power, ir, levels           no band GDS (error run: there is no file .../evb_band.gds)
  record                                runs/signoff.csv has no row for evb_top

Causes and fixes:

- The shift SDC left both resets free, where the plan holds them inactive while a chain
  shifts. Both are now held at 1 by case analysis in the shift mode.

- repair_design skips test_mode, which both modes hold by case analysis, so its buf_2
  port buffer drove four bands and the ring controls. It is now a buf_16.

- One tie cell drove all 238 tied west inputs of band 0. Tie cells now take at most 40.
- Two SRAM outputs went over their limit once the diodes of the last antenna rounds were
  in. repair_design now keeps 20% of the capacitance limit free.

Run 2 (route run 9, the same tree):

::

  check         run 1                       run 2
  slack         6 items, worst -4.638 ns     3 items (hold/shift), worst -4.622 ns
  electrical    12 items, 3.869 ns slew      4 items, 28.03 fF on u_sram/u_sram2/dout0[0]
  clocks        5 items                      5 items (port_skew/shift 4.774 ns, slew 156 ps at tt)
  passed        22 checks                    22 checks

Run 2 slack in ns (setup / hold), 5% derates, extracted parasitics:

::

  mode   ss_100C_1v60      tt_025C_1v80      ff_n40C_1v95
  func   +0.725 / +0.439   +3.400 / +0.186   +4.594 / +0.086
  shift  +19.11 / -4.622   +23.22 / -2.647   +23.50 / -1.831

Other run 2 figures: 13,532 placed cells, 115,222 um2 of cells, utilization 75.3% of
the core with the macros, clock latency 5.65 ns (ring_clk, ss), clk mean arrival 4.138 ns
(ss), 0 router violations, 714,875 um of wire, 87,396 vias. The run took 12 minutes
(mutants 10 of them).

What is left:

- Shift mode clocks the ring registers through u_ring_top/u_ring_clock_mux. The tree
  builder hung the mux's clk input after the whole register tree and built the ring
  tree behind the mux, so in shift mode those registers see clk at 9.2 ns at ss against a
  mean of 4.45 ns. That is both the hold miss from the status snapshot into the ring
  segment and the port skew. The mux input must be fed from the trunk at the arrival that
  puts the ring registers on the mean, as the band pins are.

- u_sram/u_sram2/dout0[0] drives 95 um of wire to the repair buffer wire3704 and a diode,
  0.47 fF over the limit. The buffer has to stand at the pin.

- Leaf clknet_4_0_0_clk_regs spans 250 um from u_ring_top/band_reset_register in the
  south channel to the reset synchronizers, 156 ps at tt on its far pins.

- drc, lvs, power, ir and levels wait for the routed band and its GDS. With the band's
  GDS line taken out of a scratch copy of the configuration, power read 35.07 mW (SRAMs
  and bands 24.95 mW of it) and the static drop 0.161% (2.90 mV) of the top's 1.5%, fed at both ends of the 39 met5 straps
  of each net. Both count the band only by its abstract's Liberty.

The routed top was not run through the project's own checks (flat timing, scan shift)
here.

Sign-off run 3: route run 10, on the routed band

``signoff run signoff/evb_top.toml`` on route run 10 took 18.5 minutes, most of it in
DRC. The rows of the pending list that this run answered were removed.

::

  PASS  lock size design structure equiv crossings placement grid parasitics corners
        macros constrained exceptions sdc routing bench gatesim rtl coverage mutants
        goals; drc (0 violations, with the band GDS), power 35.26 mW, ir 0.180% (3.24 mV)
  FAIL  antenna      u_sram/net3188 on met5 at u_sram/u_sram1/din0[16]
                     (ratio 25299.20, at most 12519.80)
  FAIL  slack        removal/func/ss: -0.010 ns, u_core_reset_sync/release_stage2 to
                     u_ring_top/config_window_ticks[3]/RESET_B
                     hold/shift/ss: -0.429 ns, u_ring_top/capture_request to
                     u_request_sync/sync_stage1 (2 of 6,412; 14 at ff, -0.291 ns)
  OPEN  lvs          inside/evb_band: nothing shows that this macro is clean (the band
                     run is not a pass)
  OPEN  levels       evb_band: no run of its own has judged this GDS (the band's run was
                     being written again at the time)

Before and after:

::

  item                        sign-off run 2       sign-off run 3
  setup, func, ss             +0.725 ns            +0.722 ns
  hold, shift, ss             -4.622 ns            -0.429 ns
  port skew, shift            4.774 ns             within 1.5 ns
  clock slew, tt              156 ps               126 ps
  SRAM dout0 capacitance      28.03 fF             within limits
  DRC                         not run              0
  IR drop                     0.161% (estimate)    0.180%
  die                         3.94:1               4.00:1

The shift hold miss comes from the ring clock tap, which was aimed by an estimate (see the
clock tree record); the removal miss is new and small. The flat timing script also ran
on this run's layout and the band's: every group but three meets, and its misses are
in the pending list.

Sign-off run 4: route run 11

``signoff run signoff/evb_top.toml --record`` on route run 11 wrote the figures in
runs/signoff.csv.

::

  PASS  lock size design structure equiv crossings grid placement parasitics corners
        electrical clocks constrained exceptions macros bench sdc routing gatesim rtl
        coverage mutants power ir drc goals; lvs (the band a black box, passed in its own run)
  FAIL  slack   hold/func/ss: -0.024 ns, u_ring_top/ring_clear_stage2 to u_band3/ring_reset
                (1 endpoint; -0.016 ns at ff)
                hold/shift/tt: -0.240 ns, u_ring_top/capture_request to
                u_request_sync/sync_stage1 (2 endpoints at ss and tt, 45 at ff)
  OPEN  levels  the band's run is not a pass (its electrical row)

  figures: setup_slack_ns=0.537 power_mw=131.04 (each band with the 23.95 mW of its own
           run) ir_drop_pct=0.732 placed_cells=12,493 all_levels_cells=115,226

The antenna violation of run 10 did not come back, and the removal miss of run 10 is
gone. The new hold miss at u_band3/ring_reset is 24 ps against the hold time in the band
view; the flow had it at +0.045 ns on global routes. Both hold misses would need a
repair on the routed top, which this pass did not reach; they stand in the pending list.

Runs 5 and 6 (top route run 15, band sign-off run 7)

Run 5 judged route run 15 after its repair on the routed database. Every check passed
except one slew (``signoff run signoff/evb_top.toml --record``, 9 minutes):

::

  FAIL  electrical   slew/func/ss_100C_1v60: 1 pins over; worst u_band0/test_mode
                     1.545 ns (at most 1.5)
  FAIL  slack, levels  only because their pending rows no longer match a miss

The repair stage now lifts the case analysis on test_mode while it runs (top route
record), and run 6 judged the repaired database:

::

  SIGNOFF PASS evb_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  figures: setup_slack_ns=0.383 (func, ss) hold_slack_ns=0.022 (func and shift, ff)
           power_mw=129.9 (each band with its own run, the SRAMs at 4 mW) ir_drop_pct=0.724
           placed_cells=13,089 cell_area_um2=119,074 die_area_um2=4,571,044
           drc_violations=0, lvs and levels pass, mutants 29 of 30 and 20 of 20

::

  item                         sign-off run 4          sign-off run 6
  setup, func, ss              +0.537 ns               +0.383 ns
  hold, func                   -0.024 ns (ss)          +0.022 ns (ff)
  hold, shift                  -0.240 ns (tt)          +0.022 ns (ff)
  SRAM addr0 and wmask0 slew   0.057 to 0.060 ns,      within the macro's 0.04 ns
                               listed as macro pins    at every corner, no list
  levels                       open (band not passing) pass
  die area goal                (not yet a goal)        4,571,044 um2, pass

Release bars on the same databases

``signoff run signoff/NAME.toml --release`` on both levels, each with an --out folder of
its own, after the recorded runs and on the same databases (not the clean-checkout run
that release 1.0 needs):

::

  SIGNOFF PASS evb_band: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
  SIGNOFF PASS evb_top: 31 passed; not applicable: frozen, rebuilt, faults

Both record checks passed (17 of 17 figures within 2% of runs/signoff.csv).
