set corner $::env(HANDOFF_CORNER)

# ONE CORNER
read_liberty $::env(HANDOFF_CELL_LIBS)/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(HANDOFF_BAND_VIEWS)/evb_band_$corner.lib
read_liberty $::env(HANDOFF_SRAM_LIB)
read_db $::env(HANDOFF_TOP_DB)
read_spef $::env(HANDOFF_TOP_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
set ::env(EVB_SCAN_EN_FREE) 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# SLEWS AT THE INPUTS
# The views are written without the constraints' driving cells, so that no driver delay
# enters an arc. Their inputs get the slews that the driving cells give here instead,
# because a port net of 0.1 pF (ring_clk) sees 0.8 ns at ss, and the first stage's delay
# depends on it. Ports with equal slews share one command.
set commands {}
foreach port [all_inputs] {
  set pin [sta::find_pin [get_full_name $port]]
  foreach edge {rise fall} {
    set slew [format %.4f [get_property $pin slew_max_$edge]]
    dict lappend commands [list $edge $slew] [get_full_name $port]
  }
}
set channel [open $::env(HANDOFF_SLEWS) w]
dict for {key ports} $commands {
  lassign $key edge slew
  puts $channel "set_input_transition -$edge $slew \[get_ports {$ports}\]"
}
close $channel
puts "handoff_port_slews: [dict size $commands] slew groups written to $::env(HANDOFF_SLEWS)"
