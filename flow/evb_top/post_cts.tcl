source $::env(EVB_TOP_FLOW)/clock_trunk.tcl
source $::env(EVB_COMMON_FLOW)/post_cts.tcl

# ARRIVALS AFTER REPAIR
report_clock_arrivals [file join $::env(REPORTS_DIR) 4_clock_arrivals.rpt]
