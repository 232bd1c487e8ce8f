# Clocks, case analysis, derates and exceptions as in the view. Port delays are left out,
# because each input below is timed from an edge at its own pin, and OpenSTA cannot
# replace a delay that was set against a reference pin.
set view_skipped {set_driving_cell set_input_delay set_output_delay}
source flow/evb_band/view_load.tcl
set_clock_uncertainty 0 [all_clocks]

# HOLD AT FAST EDGES
# The data slews of view_load.tcl are the largest that the top gave, which suits setup.
# A top that drives a pin harder delivers its data sooner: on top route run 18 the top
# drove ring_reset at 0.30 ns instead of 0.84, and the removal check into band 2's held
# ring registers came out 0.105 ns short in flat timing while the view passed it. Hold is
# therefore measured with every data input at the slew of a buffer beside the pin.
proc view_hold_slews {} {
  global column
  set data {}
  foreach port [get_ports * -filter "direction == input"] {
    if {[get_name $port] ni {clk ring_clk}} {
      lappend data $port
    }
  }
  set_input_transition [lindex {0.05 0.03 0.02} $column] $data
}

# DERATED CHECKS
# Without them ring_reset, which releases a 1.6 ns reset tree against 3.3 ns of band clock
# path, carried 2.40 ns of hold at ss where the derated removal check needs 2.64 ns.
set view_lib $::env(EVB_VIEW_OUT)/evb_band_$corner.lib
source flow/common/view_checks.tcl
