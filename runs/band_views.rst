Band views for the top
======================


make band-views writes build/evb_band/views/ from 6_final.odb and the flow's OpenRCX
parasitics (6_final.spef), one openroad session a corner, each with that corner's Liberty
alone (flow/evb_band/views.tcl):

::

  evb_band.lef                  abstract, met1 to met4 blocked, supply straps as pins
  evb_band_ss_100C_1v60.lib     timing model, slow
  evb_band_tt_025C_1v80.lib     timing model, typical
  evb_band_ff_n40C_1v95.lib     timing model, fast
  evb_band.gds                  copy of 6_final.gds

The functional SDC is read with clock_tree_built set and the driving cells left out, since
write_timing_model would count the clock port's driver into every arc. scan_en stays free
as in the flow. The LEF gets ANTENNAGATEAREA and ANTENNADIFFAREA on 1,054 of its pins,
summed from the cell LEF over the cells on each port net (port buffers, drivers and
diodes), because the abstract has none and the top's router would otherwise see no gate
behind an input.

The first routed band (previous RTL) gave, for result_out[0] at the smallest load:

::

  corner   clock to output (rise)
  ss       4.253 ns
  tt       2.355 ns
  ff       1.591 ns

These include the band's clock latency, since the model is written with propagated
clocks and no source latency. The views of that band are in
build/evb_band/views_first_rtl/ (same names). They are for a layout older than the RTL.

Weak point: the 12 clock delay buffers that clock_skew.tcl adds through insert_buffer get
nets whose names the SPEF writes with the module path twice, for example
u_slots/u_slots/g_slot\[13\].u_gate.u_gate_clock_delay3177, so read_spef finds 276
references it cannot place (STA-1650) and those nets are timed without wires in the
views. Sign-off extracts its own parasitics, and its parasitics check passed.
