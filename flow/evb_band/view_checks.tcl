# Clocks, case analysis, derates and exceptions as in the view. Port delays are left out,
# because each input below is timed from an edge at its own pin, and OpenSTA cannot
# replace a delay that was set against a reference pin.
set view_skipped {set_driving_cell set_input_delay set_output_delay}
source flow/evb_band/view_load.tcl
set_clock_uncertainty 0 [all_clocks]

# CHECKS OVER THE PIN SLEWS
# The top drives each band pin at a slew of its own, which differs from band to band and
# from one top run to the next. A faster edge delivers the data sooner and needs more hold,
# a slower one needs more setup. Setup and hold are therefore measured with every data
# input at each of these slews and with both clock ports at each of the clock slews, and
# each check becomes a table that every band placement reads at its own pin slews. The data
# points span the slews that the top gave in the release 1.2 and 1.2.1 runs (0.008 to
# 1.42 ns at ss), the clock points the clocks' (0.136 to 0.383 ns at ss).
set view_check_points [lindex {
  {0.01 0.05 0.15 0.35 0.7 1.2 1.8}
  {0.01 0.04 0.1 0.22 0.45 0.8 1.2}
  {0.005 0.03 0.07 0.15 0.3 0.55 0.85}
} $column]
set view_clock_points [lindex {
  {0.1 0.3 0.5}
  {0.06 0.2 0.35}
  {0.04 0.14 0.25}
} $column]

proc view_data_slews {slew} {
  set data {}
  foreach port [get_ports * -filter "direction == input"] {
    if {[get_name $port] ni {clk ring_clk}} {
      lappend data $port
    }
  }
  set_input_transition $slew $data
}

proc view_clock_slews {slew} {
  set_input_transition $slew [get_ports {clk ring_clk}]
}

# DERATED CHECKS
# Without them ring_reset, which releases a 1.6 ns reset tree against 3.3 ns of band clock
# path, carried 2.40 ns of hold at ss where the derated removal check needs 2.64 ns.
set view_lib $::env(EVB_VIEW_OUT)/evb_band_$corner.lib
source flow/common/view_checks.tcl
