# Rising clk arrival at a pin, midway between its early and late paths, in ns
proc clk_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} {
      return ""
    }
    if {![regexp { (\S+) ([v^]) \(clock} [$path tag] -> clock edge] || $clock ne "clk" || $edge ne "^"} {
      return ""
    }
    lappend times [sta::time_sta_ui [$path arrival]]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Clock pins of a band's port registers: the first registers behind its core inputs and
# the last ones ahead of its core outputs. The prefix is empty in the band alone and
# u_bandN/ in the flat design.
proc port_register_clock_pins {prefix} {
  set find [expr {$prefix eq "" ? "get_ports" : "get_pins"}]
  set inputs [$find -quiet [lmap port {hit_* result_in* presence_*_in* adjacent_*_in* config_* core_reset} {
    set port "$prefix$port"
  }]]
  set outputs [$find -quiet [lmap port {result_out* presence_*_out* adjacent_*_out*} {set port "$prefix$port"}]]
  set registers {}
  foreach endpoint [get_fanout -from $inputs -endpoints_only -flat] {
    if {[$endpoint is_top_level_port]} {
      continue
    }
    set cell [$endpoint instance]
    if {[string match "$prefix*" [get_full_name $cell]]} {
      dict set registers [get_full_name $cell] $cell
    }
  }
  foreach startpoint [get_fanin -to $outputs -startpoints_only -flat] {
    if {[$startpoint is_top_level_port]} {
      continue
    }
    set cell [$startpoint instance]
    if {[string match "$prefix*" [get_full_name $cell]]} {
      dict set registers [get_full_name $cell] $cell
    }
  }
  set pins {}
  foreach cell [dict values $registers] {
    set pin [$cell find_pin CLK]
    if {$pin ne "NULL"} {
      lappend pins $pin
    }
  }
  return $pins
}

# Mean clk insertion delay of the band's port registers, for the top's clock trunk. The
# view's own clock tree arcs give the mean of the earliest and latest register, and the
# port registers, at the band's edges, sit later than that.
proc write_port_insertion {path} {
  sta::redirect_string_begin
  report_worst_slack -max
  sta::redirect_string_end
  set times {}
  foreach pin [port_register_clock_pins ""] {
    set time [clk_arrival $pin]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    error "write_port_insertion: no port register has a clk arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  set channel [open $path w]
  puts $channel [format "port_register_insertion %.4f registers %d" $mean [llength $times]]
  close $channel
  puts [format "port register insertion %.3f ns over %d registers" $mean [llength $times]]
}
