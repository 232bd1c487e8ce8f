set corner $::env(HANDOFF_CORNER)
set view_lib $::env(HANDOFF_OUT)/evb_top_$corner.lib

# ONE CORNER
read_liberty $::env(HANDOFF_CELL_LIBS)/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(HANDOFF_BAND_VIEWS)/evb_band_$corner.lib
read_liberty $::env(HANDOFF_SRAM_LIB)
read_db $::env(HANDOFF_TOP_DB)
read_spef $::env(HANDOFF_TOP_SPEF)

# CONSTRAINTS
# Clocks, case analysis, derates and exceptions as in the view. Port delays are left out,
# because each input below is timed from an edge at its own pin, and OpenSTA cannot
# replace a delay that was set against a reference pin.
set ::clock_tree_built 1
set ::env(EVB_SCAN_EN_FREE) 1
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command handoff_$command
  proc $command {args} {}
}
read_sdc $::env(HANDOFF_SDC)
foreach command {set_driving_cell set_input_delay set_output_delay} {
  rename $command {}
  rename handoff_$command $command
}
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]
source $::env(HANDOFF_SLEWS)

source flow/common/view_checks.tcl
