# ANTENNA REPAIR
# A margin leaves room for the wires that detailed routing lengthens. The 30% that served
# the first placement inserted 1,102 diodes on the current one, and the incremental route
# behind them overflowed (GRT-0232), so the band keeps 10%.
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
