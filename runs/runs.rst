Runs
====

Every run that decided something, newest last. Slack is at ss_100C_1v60 in the
functional mode unless a row says otherwise. Hold is the worst hold slack at
ff_n40C_1v95, overflow the global router's, DRC the detailed router's count.
Records of the runs named in the last column stand beside this table.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - band
     - trial synthesis, ``K = 4``
     - synthesis
     - +2.31 (no wires)
     - 0
     - 
     - 
     - 
     - 210,496
     - band_trial_synthesis
   * - band
     - placement, ``K = 4``
     - detailed placement
     - +0.80
     - 0
     - 
     - 
     - 
     - 
     - band_placement
   * - band
     - placement, ``K = 3``
     - detailed placement
     - +1.56
     - 0
     - -0.03 (ideal clocks)
     - 
     - 
     - 228,165 with scan, 49% of the core
     - band_placement
   * - top
     - place run 2
     - resizing
     - -1.94
     - -17.1
     - 
     - 
     - 
     - 
     - top_placement
   * - top
     - place run 3
     - detailed placement
     - -0.04
     - -0.09
     - 
     - 
     - 
     - 
     - top_placement
   * - top
     - place run 4
     - detailed placement
     - +1.21
     - 0
     - 
     - 
     - 
     - 
     - top_placement
   * - top
     - place run 5
     - detailed placement
     - +2.26
     - 0
     - -0.56 (ideal clocks, before repair)
     - 269 (placer's estimate)
     - 
     - 
     - top_placement
   * - top
     - route runs 1 to 7
     - global route
     - 
     - 
     - 
     - 4,930 down to 43
     - 
     - 
     - top_route
   * - top
     - route run 8
     - detailed route
     - +0.627 (flow, at global route)
     - 0
     - +0.054 (flow)
     - 0
     - 0
     - 
     - top_route
   * - top
     - sign-off run 1 (route run 8)
     - sign-off
     - +0.72
     - 0
     - -4.638 (shift, ss)
     - 0
     - 0
     - 
     - top_signoff
   * - top
     - sign-off run 2 (route run 9)
     - sign-off
     - +0.725
     - 0
     - +0.086 (func, ff); -4.622 (shift, ss)
     - 0
     - 0
     - 115,222, 75.3% of the core with macros
     - top_signoff
   * - band
     - route of the RTL before fb24f35
     - detailed route
     - +0.16 (flow, at global route)
     - 0
     - 
     - 0
     - 0
     - 274,020, 55% of the core
     - band_route
   * - band
     - sign-off run 1 (RTL before fb24f35)
     - sign-off
     - -0.073
     - 
     - +0.033 (func, ff); -3.951 (shift, ss)
     - 0
     - 0
     - 265,759, 54.5%
     - band_signoff
   * - band
     - route of the current RTL
     - detailed route
     - +0.27 (flow, at global route); +0.31 (flow, extracted)
     - 0
     - 
     - 0
     - 0
     - 271,320, 54%
     - band_route
   * - band
     - repair on the routed database
     - stopped in detailed routing (DRT-1010)
     - 
     - 
     - 
     - 
     - 
     - 
     - band_route
   * - band
     - sign-off run 2 (current RTL)
     - sign-off
     - +0.036
     - 0
     - +0.019 (shift, ff); +0.025 (func, ff)
     - 0
     - 0
     - 262,941, 54.0%
     - band_signoff
   * - top
     - route run 10 (routed band views, ring clock tap)
     - detailed route
     - +0.416 (flow, at global route)
     - 0
     - +0.056 (flow)
     - 0
     - 0
     - 
     - top_route
   * - top
     - sign-off run 3 (route run 10)
     - sign-off
     - +0.722
     - 0
     - -0.010 (removal, func, ss); -0.429 (shift, ss)
     - 0
     - 0
     - 113,010, 74.1% of the core with macros
     - top_signoff
   * - top
     - route run 11 (tap judged on shift-mode arrivals)
     - detailed route
     - +0.433 (flow, at global route)
     - 0
     - +0.045 (flow)
     - 0
     - 0
     - 
     - top_route
   * - top
     - sign-off run 4 (route run 11)
     - sign-off
     - +0.537
     - 0
     - -0.024 (func, ss); -0.240 (shift, tt)
     - 0
     - 0
     - 112,996, 74.1% of the core with macros
     - top_signoff
   * - band
     - route run 4, global route (placer density capped at 0.60)
     - global route
     - +0.306 (flow)
     - 0
     - +0.046 (flow)
     - 0
     - 
     - 53.5% of the core
     - band_route
   * - band
     - route run 4, detailed route and repair on the routed database
     - GDS
     - +0.423 (flow, after repair)
     - 0
     - +0.035 (flow)
     - 0
     - 0
     - 
     - band_route
   * - band
     - sign-off runs 4 to 6 (repair stage corrected between them)
     - sign-off
     - -0.582, -0.278, +0.073
     - 
     - +0.010, +0.013, +0.012
     - 0
     - 0
     - 
     - band_signoff
   * - band
     - sign-off run 7 (recorded), SIGNOFF PASS
     - sign-off
     - +0.152
     - 0
     - +0.012 (shift, ff)
     - 0
     - 0
     - 261,228, 53.6%
     - band_signoff
   * - top
     - route runs 12 to 14 (SRAM driver chain, shift hold stage, derated band views)
     - GDS
     - +0.752 (flow, at global route, run 13)
     - 0
     - +0.079 (flow)
     - 0
     - 0
     - 
     - top_route
   * - top
     - route run 15, with the repair on the routed database
     - GDS
     - +0.320 (flow, at global route)
     - 0
     - +0.068 (flow)
     - 0
     - 0
     - 
     - top_route
   * - top
     - sign-off run 5 (route run 15)
     - sign-off
     - +0.386
     - 0
     - +0.023
     - 0
     - 0
     - 119,060
     - top_signoff
   * - top
     - sign-off run 6 (recorded), SIGNOFF PASS
     - sign-off
     - +0.383
     - 0
     - +0.022 (ff, both modes)
     - 0
     - 0
     - 119,074, 74.2% of the core with macros
     - top_signoff
   * - top
     - route run 16, trunk aimed at the band's port registers
     - GDS
     - +0.300 (flow, repair stage)
     - 0
     - +0.035 (flow)
     - 0
     - 0
     - 
     - top_route
   * - top
     - sign-off run 7 (route run 16), FAIL clocks: slew 181 ps at tt
     - sign-off
     - +0.320
     - 0
     - +0.020
     - 0
     - 0
     - 117,310
     - top_route
   * - top
     - route run 17, second clock net split
     - GDS
     - +0.385 (flow, repair stage)
     - 0
     - +0.084 (flow)
     - 0
     - 0
     - 
     - top_route
   * - top
     - sign-off run 8 (route run 17), FAIL electrical: ring clock trunk 1.535 ns at ss
     - sign-off
     - +0.351
     - 0
     - +0.083
     - 0
     - 0
     - 118,060
     - top_route
   * - top
     - route run 18, second split without the band nets
     - GDS
     - +0.309 (flow, repair stage)
     - 0
     - +0.044 (flow)
     - 0
     - 0
     - 
     - top_route
   * - band
     - release 1.0: built again from a clean checkout, sign-off run 8, SIGNOFF PASS
     - sign-off
     - +0.152
     - 0
     - +0.012 (shift, ff)
     - 0
     - 0
     - 261,230
     - release_1_0
   * - top
     - release 1.0: route run 18 built again from a clean checkout, sign-off run 9, SIGNOFF PASS
     - sign-off
     - +0.228
     - 0
     - +0.026
     - 0
     - 0
     - 117,770
     - release_1_0
   * - top
     - route run 19, band views with hold at fast edges
     - GDS
     - +0.307 (flow, repair stage)
     - 0
     - +0.097 (flow)
     - 0
     - 0
     - 
     - band_views
   * - top
     - sign-off run 10 (route run 19), SIGNOFF PASS; flat timing PASS (hold +0.348 ss, +0.062 ff)
     - sign-off
     - +0.249
     - 0
     - +0.082
     - 0
     - 0
     - 117,760
     - band_views
   * - top
     - route run 20, band views at the pin slews of run 19
     - GDS
     - +0.307 (flow, repair stage)
     - 0
     - +0.097 (flow)
     - 0
     - 0
     - 
     - band_views
   * - top
     - sign-off run 11 (route run 20), SIGNOFF PASS; flat timing PASS; handoff-check PASS (within 8 ps)
     - sign-off
     - +0.249
     - 0
     - +0.082
     - 0
     - 0
     - 117,760
     - band_views
   * - band
     - release 1.1: built again from a clean checkout, SIGNOFF PASS
     - sign-off
     - +0.152
     - 0
     - +0.012 (shift, ff)
     - 0
     - 0
     - 261,230
     - release_1_1
   * - top
     - release 1.1: route run 20 built again from a clean checkout, SIGNOFF PASS; flat timing, scan shift, four-state, targets and handoff-check PASS
     - sign-off
     - +0.249
     - 0
     - +0.082
     - 0
     - 0
     - 117,760
     - release_1_1
   * - band
     - spare cells, first build: reroute after hold repair over capacity (GRT-0116)
     - global route
     - 
     - 
     - 
     - 1 to 2 tracks
     - 
     - 
     - spare_cells
   * - band
     - met2 0.15, met4 0.08: repair after routing stopped on a pin without access (DRT-1231)
     - repair after routing
     - 
     - 
     - 
     - 0
     - 
     - 
     - spare_cells
   * - band
     - access retry in the same session: most of the band rerouted, 364 violations left, stopped
     - repair after routing
     - 
     - 
     - 
     - 0
     - 364
     - 
     - spare_cells
   * - band
     - repair reruns with the pin's net routed again: sign-off setup miss on slot gate 0's enable
     - sign-off
     - -0.102
     - 
     - 
     - 0
     - 0
     - 
     - spare_cells
   * - band
     - repair setup margin 0.45: SIGNOFF PASS
     - sign-off
     - +0.106
     - 0
     - +0.024
     - 0
     - 0
     - 264,579 (3,523 in spares)
     - spare_cells
   * - top
     - spare cells on the earlier band views: SIGNOFF FAIL on one antenna finding (chain_beat[85])
     - sign-off
     - +0.289
     - 0
     - +0.040
     - 0
     - 0
     - 119,339
     - spare_cells
   * - top
     - ECO 1 on that top: equiv, frozen, gatesim, goals PASS, 17 nets rerouted; antenna as the base
     - sign-off
     - +0.289
     - 0
     - +0.039
     - 0
     - 0
     - 119,339
     - eco1
   * - band
     - release 1.2, first run (commit 1194080): built again from a clean checkout with spares, SIGNOFF PASS
     - sign-off
     - +0.106
     - 0
     - +0.024
     - 0
     - 0
     - 264,579 (3,523 in spares)
     - release_1_2
   * - top
     - release 1.2, first run: on the release band views, SIGNOFF FAIL on one antenna net (u_sram/net3772, met5 7.7% over); flat timing, scan shift, four-state, targets PASS
     - sign-off
     - +0.536
     - 0
     - +0.073
     - 0
     - 0
     - 120,454 (1,872 in spares)
     - release_1_2
   * - top
     - release 1.2, first run, ECO 1: equiv, frozen, gatesim, goals PASS, 17 nets rerouted; antenna as the base; own checks PASS
     - sign-off
     - +0.536
     - 0
     - +0.073
     - 0
     - 0
     - 120,454
     - eco1
   * - top
     - dev build with a buf_8 against each SRAM din0 pin, on the release 1.2 band views: SIGNOFF PASS, antenna clean
     - sign-off
     - +0.278
     - 0
     - +0.088
     - 0
     - 0
     - 121,336 (2,092 in spares)
     - write_data_buffers
   * - top
     - ECO 1 on that top, flag net from buf_4 to the mux: stopped on a met2 antenna finding at the mux input (628.5 against 400), no jumper inserted; with a buf_4 receiver 539.6
     - ECO route
     - 
     - 
     - 
     - 
     - 
     - 
     - write_data_buffers
   * - top
     - ECO 1 with the flag net inverted between two inv_4 cells: SIGNOFF PASS, 20 nets rerouted
     - sign-off
     - +0.278
     - 0
     - +0.088
     - 0
     - 0
     - 121,336
     - eco1
   * - band
     - release 1.2, run of commit 63757ec: built from a clean checkout, SIGNOFF PASS
     - sign-off
     - +0.106
     - 0
     - +0.024
     - 0
     - 0
     - 264,579 (3,523 in spares)
     - release_1_2
   * - top
     - release 1.2, run of commit 63757ec: SIGNOFF PASS; flat timing, scan shift, four-state, targets PASS; handoff-check FAIL, ring inputs hold 0.205 ns pessimistic at ss
     - sign-off
     - +0.278
     - 0
     - +0.088
     - 0
     - 0
     - 121,336 (2,092 in spares)
     - release_1_2
   * - top
     - release 1.2, run of commit 63757ec, ECO 1: SIGNOFF PASS, 20 nets rerouted; own checks PASS
     - sign-off
     - +0.278
     - 0
     - +0.088
     - 0
     - 0
     - 121,336
     - eco1
   * - top
     - band views with hold tables over the pin slew, on the layouts of the run of 63757ec: sign-off timing of both tops unchanged, handoff-check PASS (within 13 ps)
     - views
     - +0.278
     - 0
     - +0.088
     - 
     - 
     - 
     - band_views
   * - band
     - release 1.2 (commit 30f5ea3): built from a clean checkout, SIGNOFF PASS, the netlist of the run of 63757ec
     - sign-off
     - +0.106
     - 0
     - +0.024
     - 0
     - 0
     - 264,579 (3,523 in spares)
     - release_1_2
   * - top
     - release 1.2: SIGNOFF PASS; flat timing, scan shift, four-state, targets PASS; the netlist of the run of 63757ec
     - sign-off
     - +0.278
     - 0
     - +0.088
     - 0
     - 0
     - 121,336 (2,092 in spares)
     - release_1_2
   * - top
     - release 1.2, ECO 1: SIGNOFF PASS, 20 nets rerouted; own checks PASS; handoff-check PASS (within 13 ps)
     - sign-off
     - +0.278
     - 0
     - +0.088
     - 0
     - 0
     - 121,336
     - release_1_2
   * - top
     - reset repair, first placement: crossings FAIL, ``u_request_sync.sync_stage1`` chained into a lockup latch; the scan stitch keeps first stages off the end of a clock's run
     - global placement
     - 
     - 
     - 
     - 
     - 
     - 
     - release_1_2_1
   * - band
     - release 1.2.1: placed again for the scan stitch change, SIGNOFF PASS, the netlist of release 1.2
     - sign-off
     - +0.106
     - 0
     - +0.024
     - 0
     - 0
     - 264,579 (3,523 in spares)
     - release_1_2_1
   * - top
     - release 1.2.1 (reset repair): SIGNOFF PASS; flat timing, scan shift, four-state, targets, supply feeds PASS; IR 0.718% with feeds at both strap ends
     - sign-off
     - +0.280
     - 0
     - +0.065
     - 0
     - 0
     - 120,631
     - release_1_2_1
   * - top
     - release 1.2.1, ECO 1, first pass: stopped on the met3 antenna rule of ``eco1_write_data_19`` (2,862 against 2,772), no jumper inserted
     - ECO route
     - 
     - 
     - 
     - 
     - 
     - 
     - eco1
   * - top
     - release 1.2.1, ECO 1 with an inv_4 as antenna load on the write data net: SIGNOFF PASS, 21 nets rerouted
     - sign-off
     - +0.282
     - 0
     - +0.065
     - 0
     - 0
     - 120,631
     - release_1_2_1
   * - band
     - views with setup and hold as tables over the data and clock pin slews, on the release 1.2.1 layouts: the band views' share of handoff-check's ring input setup at ss +0.037 to +0.001 ns
     - views
     - 
     - 
     - 
     - 
     - 
     - 
     - band_views
   * - top
     - release 1.2.2 (top on the band views with check tables): SIGNOFF PASS; flat timing, scan shift, four-state, targets, supply feeds PASS; handoff-check PASS, every group within 8 ps
     - sign-off
     - +0.333
     - 0
     - +0.080
     - 0
     - 0
     - 120,308
     - release_1_2_2
   * - top
     - release 1.2.2, ECO 1: SIGNOFF PASS, 19 nets rerouted
     - sign-off
     - +0.333
     - 0
     - +0.079
     - 0
     - 0
     - 120,308
     - release_1_2_2
   * - band
     - port buffers beside their pins, LEF diffusion only where it joins at the pin's layer (commit 9d67e4b): SIGNOFF PASS
     - sign-off
     - +0.268
     - 0
     - +0.023
     - 0
     - 0
     - 265,675
     - antennas
   * - top
     - on the views of that band (commit 9d67e4b): SIGNOFF PASS; GDS antenna check FAIL on one net, ``result_chain[821]`` at 2,870 against 2,778 on met3, on both tops
     - sign-off
     - +0.489
     - 0
     - +0.084
     - 0
     - 0
     - 121,674
     - antennas
   * - top
     - band LEF with side areas behind its pins and the pin metal session after the repair on the routed top (commit 197eb78): SIGNOFF PASS; GDS antenna check PASS, met3 at 99% of its limit; flat timing, scan shift, four-state, targets, supply feeds PASS
     - sign-off
     - +0.488
     - 0
     - +0.084
     - 0
     - 0
     - 121,692
     - antennas
   * - top
     - that top, ECO 1: SIGNOFF PASS, 18 nets rerouted; GDS antenna check PASS; flat timing, scan shift, four-state, targets PASS
     - sign-off
     - +0.489
     - 0
     - +0.085
     - 0
     - 0
     - 121,692
     - antennas
