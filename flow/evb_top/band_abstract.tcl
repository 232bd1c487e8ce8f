foreach name {EVB_BAND_DB EVB_BAND_SDC EVB_ABSTRACT_CORNER EVB_ABSTRACT_LIBS EVB_ABSTRACT_OUT PLATFORM_DIR} {
  if {![info exists ::env($name)]} {
    error "band_abstract: $name is not set"
  }
}
set corner $::env(EVB_ABSTRACT_CORNER)

# ONE CORNER
# The view of each corner is written in a session with that corner alone, because with
# several corners loaded every view gets the slow clock-to-output.
foreach lib $::env(EVB_ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(EVB_BAND_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
# The view is written without driving cells, because write_timing_model counts the clock
# port's driving cell into every arc. Scan enable stays free, as in the flow, so that the
# scan pins keep their arcs.
set ::env(EVB_SCAN_EN_FREE) 1
rename set_driving_cell band_abstract_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(EVB_BAND_SDC)
rename set_driving_cell {}
rename band_abstract_set_driving_cell set_driving_cell

set stage [string index [file tail $::env(EVB_BAND_DB)] 0]
if {$stage >= 3} {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
file mkdir $::env(EVB_ABSTRACT_OUT)
write_timing_model -library_name evb_band_$corner $::env(EVB_ABSTRACT_OUT)/evb_band_$corner.lib
source $::env(EVB_ROOT)/flow/common/port_registers.tcl
write_port_insertion $::env(EVB_ABSTRACT_OUT)/evb_band_$corner.insertion
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(EVB_ABSTRACT_OUT)/evb_band_abstract.lef
}
puts "band_abstract: $corner view of [file tail $::env(EVB_BAND_DB)] written to $::env(EVB_ABSTRACT_OUT)"
