foreach name {EVB_CORNER EVB_SPEF EVB_DB EVB_REPORT EVB_CELL_LIBS EVB_SRAM_LIB EVB_BAND_SLOW_LIB EVB_BAND_TYPICAL_LIB EVB_BAND_FAST_LIB} {
  if {![info exists ::env($name)]} {
    error "final_clocks: $name is not set"
  }
}
source $::env(EVB_TOP_FLOW)/clock_measure.tcl

# ONE CORNER
set corner $::env(EVB_CORNER)
define_corners $corner
read_liberty $::env(EVB_CELL_LIBS)/sky130_fd_sc_hd__$corner.lib
read_liberty [band_lib_of $corner]
read_liberty $::env(EVB_SRAM_LIB)
read_db $::env(EVB_DB)
read_spef $::env(EVB_SPEF)

# ARRIVALS ON THE EXTRACTED LAYOUT
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(EVB_ROOT)/constraints/evb_top_func.sdc
report_clock_arrivals $::env(EVB_REPORT) extracted
