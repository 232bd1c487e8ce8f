set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

# ALL CORNERS IN ONE SESSION
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(HANDOFF_CELL_LIBS)/sky130_fd_sc_hd__$corner.lib
  read_liberty -corner $corner $::env(HANDOFF_BAND_VIEWS)/evb_band_$corner.lib
  read_liberty -corner $corner $::env(HANDOFF_SRAM_LIB)
}
read_db $::env(HANDOFF_TOP_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_TOP_SPEFS)/$corner.spef
}

# CONSTRAINTS
set ::clock_tree_built 1
set ::env(EVB_SCAN_EN_FREE) 1
rename set_driving_cell case_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename case_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# FAST VIEW
write_timing_model -scene ff_n40C_1v95 -library_name evb_top_ff_n40C_1v95 $::env(HANDOFF_OUT)/evb_top_ff_n40C_1v95.lib
