# SETUP REPAIR AFTER RESIZING
# The stock flow repairs setup only after the clock tree. The merge to event-time path
# leaves placement about 2 ns short at the slow corner, mostly in weak gates on long
# wires, so sizing and buffering start here and the tree starts from a met design.
estimate_parasitics -placement
set report [file join $::env(REPORTS_DIR) 3_resizer_slow.rpt]
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
repair_timing_helper -setup

# SLOW CORNER REPORT
estimate_parasitics -placement
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
