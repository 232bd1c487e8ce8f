source $::env(EVB_TOP_FLOW)/clock_trunk.tcl
source $::env(EVB_COMMON_FLOW)/post_cts.tcl

# SECOND SPLIT
# The first split cuts a net's sinks at their median, which leaves a far outlier with the
# near half. On top route run 16 the u_sram data clock kept 3 sinks over 575 um this way,
# 181 ps at tt after routing against sign-off's 150. Nets still over the limit are split
# once more, and the new buffers legalized.
source $::env(EVB_COMMON_FLOW)/clock_split.tcl
detailed_placement
estimate_parasitics -placement

# ARRIVALS AFTER REPAIR
report_clock_arrivals [file join $::env(REPORTS_DIR) 4_clock_arrivals.rpt]
