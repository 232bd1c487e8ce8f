# NETS OF THE CHANGE AT THE SLOW CORNER
# Load and slew of each net that ECO 1 added, and of each net that it took a signal from,
# on the sign-off netlist and extraction
set corner ss_100C_1v60
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $::env(ECO_BAND_LIB)
read_verilog $::env(ECO_SIGNOFF)/layout/final.v
link_design evb_top
read_spef $::env(ECO_SIGNOFF)/parasitics/$corner.spef

foreach name {eco1_occupancy_upper eco1_nearly_full eco1_nearly_full_inverted eco1_nearly_full_local eco1_later_rows_idle
    eco1_header_select eco1_write_data_19 occupancy[5] occupancy[6] occupancy[7] stage_history[3]
    stage_history[4] stage_history[11] write_data[19]} {
  set net [get_nets $name]
  if {$net eq ""} {
    puts "FAIL $name: not in the netlist"
    continue
  }
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  sta::with_output_to_variable text "report_net -digits 4 $name"
  if {![regexp {Pin capacitance:\s+(?:[0-9.]+-)?([0-9.]+)} $text -> pin_cap] ||
      ![regexp {Wire capacitance:\s+(?:[0-9.]+-)?([0-9.]+)} $text -> wire_cap]} {
    puts "FAIL $name: report_net not read: [string range $text 0 200]"
    continue
  }
  set slew 0
  foreach pin [get_pins -of_objects $net] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts [format "NET %-26s %-20s %-24s pins %.4f pF, wire %.4f pF, slew %.3f ns" $name \
    [get_full_name $driver] [get_property $cell ref_name] $pin_cap $wire_cap $slew]
}
