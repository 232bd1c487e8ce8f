# SPLIT SPREAD CLOCK NETS
# The tree builder can leave one clock buffer driving sinks hundreds of microns apart, such
# as a delay buffer feeding five clock gates across the band. Such a net gets a second
# buffer of the same kind, fed from the same net, and each buffer takes the sinks on its
# own side. The latency stays about the same and the slew at the sinks falls.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slew_limit $::env(EVB_CLOCK_SPLIT_SLEW)

proc sink_centre {sinks} {
  set x 0
  set y 0
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} {
    continue
  }
  if {![string match *__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }

  # A twin buffer would load the net above it twice. Behind a clock gate, whose output is
  # weak, that delays the whole branch, so such nets are left alone.
  set feeder ""
  foreach iterm [[[[$driver getInst] findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set feeder [[[$iterm getInst] getMaster] getName]
    }
  }
  if {![string match *__clkbuf_* $feeder] && $feeder ne ""} {
    continue
  }

  # Only the slew at register and clock gate pins counts.
  set worst 0.0
  foreach iterm $sinks {
    if {[string match *__clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  if {$worst > $slew_limit} {
    lappend split_nets [list $net $driver $sinks $worst]
  }
}

# The sinks are cut in two along the longer side of their spread. A second buffer of the
# driver's kind goes beside the second half, and the driver moves beside the first.
proc split_clock_net {net} {
  set block [ord::get_db_block]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set buffer [$driver getInst]
  set xs {}
  set ys {}
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set order {}
  foreach iterm $sinks x $xs y $ys {
    lappend order [list [expr {$axis == 0 ? $x : $y}] $iterm]
  }
  set order [lsort -integer -index 0 $order]
  set half [expr {[llength $order] / 2}]
  set first {}
  set second {}
  foreach item [lrange $order 0 [expr {$half - 1}]] {
    lappend first [lindex $item 1]
  }
  foreach item [lrange $order $half end] {
    lappend second [lindex $item 1]
  }

  set input_net [[$buffer findITerm A] getNet]
  set name "[$buffer getName]_split"
  set copy 1
  while {[$block findInst $name] ne "NULL"} {
    incr copy
    set name "[$buffer getName]_split$copy"
  }
  set twin [odb::dbInst_create $block [$buffer getMaster] $name]
  [$twin findITerm A] connect $input_net
  set twin_net [odb::dbNet_create $block "${name}_net"]
  $twin_net setSigType CLOCK
  [$twin findITerm X] connect $twin_net
  foreach iterm $second {
    $iterm disconnect
    $iterm connect $twin_net
  }
  lassign [sink_centre $second] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  lassign [sink_centre $first] x y
  $buffer setLocation $x $y
  return $name
}

foreach entry $split_nets {
  lassign $entry net driver sinks worst
  set name [split_clock_net $net]
  puts [format "clock_split: %s had %.0f ps at a sink, half its sinks now on %s" [$net getName] [expr {$worst * 1000}] $name]
}
global_connect
puts "clock_split: [llength $split_nets] clock nets split"
