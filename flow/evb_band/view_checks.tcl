# Clocks, case analysis, derates and exceptions as in the view. Port delays are left out,
# because each input below is timed from an edge at its own pin, and OpenSTA cannot
# replace a delay that was set against a reference pin.
set view_skipped {set_driving_cell set_input_delay set_output_delay}
source flow/evb_band/view_load.tcl
set_clock_uncertainty 0 [all_clocks]

# DERATED CHECKS
# Without them ring_reset, which releases a 1.6 ns reset tree against 3.3 ns of band clock
# path, carried 2.40 ns of hold at ss where the derated removal check needs 2.64 ns.
set view_lib $::env(EVB_VIEW_OUT)/evb_band_$corner.lib
source flow/common/view_checks.tcl
