# ANTENNAS
# The SRAM and band LEFs carry gate areas on their inputs (run-time copies), so the
# repair sees nets into the macros too. The ratio margin leaves room for the small
# changes of detailed routing.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file [file join $::env(REPORTS_DIR) 5_1_grt_antennas.rpt]

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
set report [file join $::env(REPORTS_DIR) 5_1_grt_timing.rpt]
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $report
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3 >> $report
source /opt/signoff/sdc.tcl
source $::env(EVB_TOP_FLOW)/clock_measure.tcl
report_clock_arrivals [file join $::env(REPORTS_DIR) 5_1_clock_arrivals.rpt] global_routing
