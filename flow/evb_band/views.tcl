set corner $::env(EVB_VIEW_CORNER)
set results $::env(EVB_VIEW_RESULTS)

# ONE CORNER
read_liberty $::env(EVB_CELL_LIBS)/sky130_fd_sc_hd__$corner.lib
read_db $results/6_final.odb
read_spef $results/6_final.spef

# CONSTRAINTS
# Driving cells are left out, because write_timing_model would count the clock port's
# driver into every arc. scan_en stays free as in the flow, so the scan pins keep arcs.
set ::clock_tree_built 1
set ::env(EVB_SCAN_EN_FREE) 1
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(EVB_VIEW_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# VIEWS
write_timing_model -library_name evb_band_$corner $::env(EVB_VIEW_OUT)/evb_band_$corner.lib
if {$corner eq "ss_100C_1v60"} {
  set lef_path $::env(EVB_VIEW_OUT)/evb_band.lef
  write_abstract_lef -bloat_occupied_layers $lef_path

  set cell_lef $::env(EVB_CELL_LEF)
  source flow/common/lef_antenna.tcl
}
puts "views: $corner written to $::env(EVB_VIEW_OUT)"
