# Clocks, case analysis, derates and exceptions as in the view. Port delays are left out,
# because each input below is timed from an edge at its own pin, and OpenSTA cannot
# replace a delay that was set against a reference pin.
set view_skipped {set_driving_cell set_input_delay set_output_delay}
source flow/evb_band/view_load.tcl
set_clock_uncertainty 0 [all_clocks]

# HOLD OVER THE PIN SLEW
# A top that drives a pin harder delivers its data sooner: on top route run 18 the top
# drove ring_reset at 0.30 ns instead of 0.84, and the removal check into band 2's held
# ring registers came out 0.105 ns short in flat timing while the view passed it. A single
# fast edge at every pin fixed that but cost 0.205 ns at ring_capture in release 1.2,
# because the top drives that pin at 0.34 to 0.61 ns at ss, differently in each band.
# Hold is therefore measured with every data input at each of these slews, and each hold
# constraint becomes a table that every band placement reads at its own slew. The points
# span the slews that the top gave in the release 1.2 run (0.012 to 1.42 ns at ss).
set view_hold_points [lindex {
  {0.01 0.05 0.15 0.35 0.7 1.2 1.8}
  {0.01 0.04 0.1 0.22 0.45 0.8 1.2}
  {0.005 0.03 0.07 0.15 0.3 0.55 0.85}
} $column]

proc view_hold_slews {slew} {
  set data {}
  foreach port [get_ports * -filter "direction == input"] {
    if {[get_name $port] ni {clk ring_clk}} {
      lappend data $port
    }
  }
  set_input_transition $slew $data
}

# DERATED CHECKS
# Without them ring_reset, which releases a 1.6 ns reset tree against 3.3 ns of band clock
# path, carried 2.40 ns of hold at ss where the derated removal check needs 2.64 ns.
set view_lib $::env(EVB_VIEW_OUT)/evb_band_$corner.lib
source flow/common/view_checks.tcl
