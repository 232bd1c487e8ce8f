# ANTENNA REPAIR
# A margin of 30% leaves room for the wires that detailed routing lengthens.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# ELECTRICAL REPAIR
# The diodes come after the stage's own repair, and extracted wires load the nets more
# than the global route estimate does. Slew and capacitance are repaired again with 20%
# to spare, so that the routed block keeps within the limits.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -verbose
detailed_placement
global_route -end_incremental
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
