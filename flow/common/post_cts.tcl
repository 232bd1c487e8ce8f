# TIMING REPAIR ON THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which exists only now. The
# SDC is read again from the committed file, because SDC_FILE is unset in this stage.
set ::clock_tree_built 1
read_sdc $::env(EVB_FLOW_SDC)
estimate_parasitics -placement

# CLOCK NET REPAIR
# Each level that wants it sets the limits. The SDC is read again afterwards, since the
# mean arrival moves with the tree.
if {[info exists ::env(EVB_CLOCK_MUX_ROOT)]} {
  source $::env(EVB_COMMON_FLOW)/clock_mux_root.tcl
  estimate_parasitics -placement
}
if {[info exists ::env(EVB_CLOCK_SPLIT_SLEW)]} {
  source $::env(EVB_COMMON_FLOW)/clock_split.tcl
  estimate_parasitics -placement
}
if {[info exists ::env(EVB_CLOCK_EARLY_LIMIT)]} {
  source $::env(EVB_COMMON_FLOW)/clock_skew.tcl
  read_sdc $::env(EVB_FLOW_SDC)
  estimate_parasitics -placement
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
