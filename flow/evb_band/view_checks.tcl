set corner $::env(EVB_VIEW_CORNER)
set results $::env(EVB_VIEW_RESULTS)

# ONE CORNER
read_liberty $::env(EVB_CELL_LIBS)/sky130_fd_sc_hd__$corner.lib
read_db $results/6_final.odb
read_spef $results/6_final.spef

# CONSTRAINTS
# Clocks, case analysis, derates and exceptions as in the view. Port delays are left out,
# because each input below is timed from an edge at its own pin, and OpenSTA cannot
# replace a delay that was set against a reference pin.
set ::clock_tree_built 1
set ::env(EVB_SCAN_EN_FREE) 1
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command view_$command
  proc $command {args} {}
}
read_sdc $::env(EVB_VIEW_SDC)
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command {}
  rename view_$command $command
}
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

# DERATED CHECKS
# Without them ring_reset, which releases a 1.6 ns reset tree against 3.3 ns of band clock
# path, carried 2.40 ns of hold at ss where the derated removal check needs 2.64 ns.
set view_lib $::env(EVB_VIEW_OUT)/evb_band_$corner.lib
source flow/common/view_checks.tcl
