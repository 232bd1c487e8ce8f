set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set ::pin_length 1.2

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# A position on the nearest routing track of the layer, across its direction.
proc on_track {layer_name position} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {[$layer getPitch] / double($dbu)}]
  set offset [expr {[$layer getOffset] / double($dbu)}]
  return [expr {$offset + $pitch * round(($position - $offset) / $pitch)}]
}

proc place_port {name layer_name x y} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [expr {[$layer getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {[$layer getDirection] eq "VERTICAL"} {
    set size [list $width $::pin_length]
  } else {
    set size [list $::pin_length $width]
  }
  place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size $size -force_to_die_boundary
  dict set ::placed_ports $name 1
}

set ::placed_ports {}

# NORTH EDGE
# Each pixel's valid, time and energy pins form one group above that pixel's share of
# the band, pixel 0 at the west end, on every second met2 track.
set valid_pins [port_names hit_valid*]
set time_pins [port_names hit_time*]
set energy_pins [port_names hit_energy*]
set pixels [llength $valid_pins]
set time_bits [expr {[llength $time_pins] / $pixels}]
set energy_bits [expr {[llength $energy_pins] / $pixels}]
set pixel_width [expr {$die_width / $pixels}]
set hit_pitch [expr {2 * [[$tech findLayer met2] getPitch] / double($dbu)}]

for {set pixel 0} {$pixel < $pixels} {incr pixel} {
  set group [list hit_valid\[$pixel\]]
  for {set bit 0} {$bit < $time_bits} {incr bit} {
    lappend group hit_time\[[expr {$pixel * $time_bits + $bit}]\]
  }
  for {set bit 0} {$bit < $energy_bits} {incr bit} {
    lappend group hit_energy\[[expr {$pixel * $energy_bits + $bit}]\]
  }
  set centre [expr {($pixel + 0.5) * $pixel_width}]
  set first [on_track met2 [expr {$centre - ([llength $group] - 1) / 2.0 * $hit_pitch}]]
  set index 0
  foreach name $group {
    place_port $name met2 [expr {$first + $index * $hit_pitch}] $die_height
    incr index
  }
}

# WEST AND EAST EDGES
# A west pin and the east pin that faces the same bus in the neighbour share a height,
# so that band k's outputs meet band k + 1's inputs straight across the channel. The
# rows run from the north in the order presence, adjacency, result, one met3 pin every
# fourth track, centred on the band's height.
set facing {}
foreach pair {{presence_west_in presence_east_out} {presence_west_out presence_east_in}
              {adjacent_west_in adjacent_east_out} {adjacent_west_out adjacent_east_in}
              {result_in result_out}} {
  lassign $pair west east
  set west_pins [port_names $west*]
  set east_pins [port_names $east*]
  if {[llength $west_pins] != [llength $east_pins]} {
    error "$west and $east differ in width"
  }
  foreach west_pin $west_pins east_pin $east_pins {
    lappend facing [list $west_pin $east_pin]
  }
}
set row_pitch [expr {4 * [[$tech findLayer met3] getPitch] / double($dbu)}]
set top_row [on_track met3 [expr {$die_height / 2.0 + ([llength $facing] - 1) / 2.0 * $row_pitch}]]
set index 0
foreach pair $facing {
  set y [expr {$top_row - $index * $row_pitch}]
  place_port [lindex $pair 0] met3 0.0 $y
  place_port [lindex $pair 1] met3 $die_width $y
  incr index
}

# SOUTH EDGE
# Clocks sit at the middle of the edge on met4, and the serial ring enters at the west
# end and leaves at the east end toward the next band. The rest are on met2.
set south_pins [concat ring_si ring_reset ring_shift ring_update ring_capture ring_clk \
  config_copy config_isolation_reject [port_names config_window_length*] [port_names config_window_ticks*] \
  core_reset clk scan_en test_mode [port_names scan_in*] [port_names scan_out*] ring_so]
set south_pitch 3.68
set clock_index [lsearch $south_pins clk]
set index 0
foreach name $south_pins {
  set layer [expr {$name in {clk ring_clk} ? "met4" : "met2"}]
  set x [on_track $layer [expr {$die_width / 2.0 + ($index - $clock_index) * $south_pitch}]]
  place_port $name $layer $x 0.0
  incr index
}

# Every port must have a place above, so a port that the RTL adds stops the floorplan.
foreach bterm [$block getBTerms] {
  if {![dict exists $::placed_ports [$bterm getName]]} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}
