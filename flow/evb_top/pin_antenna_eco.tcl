# ANTENNAS WITH THE METAL BEHIND BAND PINS
# A session of its own on the repaired, routed top (flow/common/eco.tcl writes
# 5_route.odb). The band's abstract gives the side area of its metal behind each pin,
# which check_antennas does not count; flow/common/pin_antennas.tcl adds it and puts an
# antenna diode beside each gate over the limit. The database is written back in place.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
remove_fillers

proc route_pin_antennas {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_pin_antennas_drc.rpt -droute_end_iter 64 -verbose 1
}
source $::env(EVB_COMMON_FLOW)/pin_antennas.tcl
pin_antenna_repair [pin_antenna_nets] route_pin_antennas $::env(REPORTS_DIR)/5_4_eco_pin_antennas.rpt
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_pin_antennas_check.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "pin_antenna_eco: the top has unrouted nets"
}
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
