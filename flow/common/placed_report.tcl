# PLACED TIMING
estimate_parasitics -placement
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene slow max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd slow max]]
set hold_wns [sta::time_sta_ui [expr {min([sta::worst_slack_scene slow min], [sta::worst_slack_scene fast min])}]]
puts [format "Placed timing: worst setup slack %.3f ns and TNS %.1f ns at slow, worst hold slack %.3f ns" \
  $setup_wns $setup_tns $hold_wns]

set paths $::env(REPORTS_DIR)/3_placed_paths.rpt
report_checks -path_delay max -group_path_count 10 -scenes slow -fields {slew capacitance input_pin fanout} -digits 3 > $paths
report_checks -path_delay max -group_path_count 100 -scenes slow -format end -digits 3 >> $paths

# The same with scan_en held low, as the functional mode of sign-off sees the design.
set_case_analysis 0 [get_ports scan_en]
set function_wns [sta::time_sta_ui [sta::worst_slack_scene slow max]]
set function_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd slow max]]
puts [format "Placed timing with scan_en low: worst setup slack %.3f ns and TNS %.1f ns at slow" \
  $function_wns $function_tns]
set paths $::env(REPORTS_DIR)/3_placed_paths_func.rpt
report_checks -path_delay max -group_path_count 10 -scenes slow -fields {slew capacitance input_pin fanout} -digits 3 > $paths
report_checks -path_delay max -group_path_count 100 -scenes slow -format end -digits 3 >> $paths
unset_case_analysis [get_ports scan_en]

# FLOW CHECKS
# The flow stops here on an endpoint without a constraint, an illegal placement or a
# supply pin without a net, before any later stage is built on it.
set unconstrained $::env(REPORTS_DIR)/3_unconstrained.rpt
check_setup -unconstrained_endpoints -verbose > $unconstrained
set file [open $unconstrained]
set text [read $file]
close $file
if {[string match "*unconstrained endpoints*" $text]} {
  error "placed_report: unconstrained endpoints, see $unconstrained"
}

check_placement -verbose

# Port buffers and repair cells get their supplies here, and a pin that no rule reaches stays open.
global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Supply pin without a net: [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "placed_report: $open_supplies supply pins without a net"
}
