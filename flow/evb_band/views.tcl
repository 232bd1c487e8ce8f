set view_skipped {set_driving_cell}
source flow/evb_band/view_load.tcl

# VIEWS
write_timing_model -library_name evb_band_$corner $::env(EVB_VIEW_OUT)/evb_band_$corner.lib
source flow/common/port_registers.tcl
write_port_insertion $::env(EVB_VIEW_OUT)/evb_band_$corner.insertion
puts "views: $corner written to $::env(EVB_VIEW_OUT)"
