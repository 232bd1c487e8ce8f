# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, such as test_mode, which still
# changes between the modes. Each such input gets a buffer of its own at its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
    continue
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    continue
  }
  if {[llength $loads] == 1 && [string match *__buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [$net getName] -location [list $x $y] \
    -buffer_name "[$bterm getName]_port_buffer"
  puts "Port buffer added on [$bterm getName]"
}
