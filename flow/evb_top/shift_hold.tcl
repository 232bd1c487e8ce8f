source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1

proc report_mode_slack {mode} {
  puts "shift_hold: worst slack in $mode"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

if {$::env(EVB_HOLD_STEP) eq "shift"} {
  # HOLD IN SHIFT
  # In the functional SDC the ring registers run on ring_clk, and their paths into the
  # core's synchronizers are crossings without a hold check. In shift they run on clk
  # through their clock muxes, so those paths get hold repair here, with the shift SDC.
  # The margin covers the change from placement to routed parasitics, which no later
  # stage repairs in this mode.
  file copy -force $::env(EVB_SHIFT_SDC) $::env(RESULTS_DIR)/4_2_shift.sdc
  load_design 4_1_cts.odb 4_2_shift.sdc
  estimate_parasitics -placement
  report_mode_slack shift
  repair_timing -hold -hold_margin $::env(EVB_SHIFT_HOLD_MARGIN) -verbose
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_mode_slack shift
  report_checks -path_delay min -group_path_count 5 -format end -digits 3
  write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
} else {
  # SETUP IN THE FUNCTIONAL MODE
  # The hold buffers of the shift pass sit on functional paths too, so setup is repaired
  # again with the functional SDC before global routing.
  load_design 4_2_shift_hold.odb 4_cts.sdc
  estimate_parasitics -placement
  report_mode_slack func
  repair_timing -setup -verbose
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_mode_slack func
  write_db $::env(RESULTS_DIR)/4_cts.odb
}
