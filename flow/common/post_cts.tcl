# TIMING REPAIR ON THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which exists only now. The
# SDC is read again from the committed file, because SDC_FILE is unset in this stage.
set ::clock_tree_built 1
read_sdc $::env(EVB_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
