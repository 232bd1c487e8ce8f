# PORT BUFFERS AT THEIR PINS
# A net that crosses a partition's edge is checked for antennas at the level above, which
# sees only the partition's abstract: the gate or driver area that the abstract gives a
# pin, but none of the metal inside. So every signal port's buffer stands beside its pin:
# an input reaches one gate through a few micrometres of wire, and an output's driver
# joins its pin through the lowest layers, before the metal of the level above is made.
# The global placer would put each buffer between its pin and its other pins, up to
# hundreds of micrometres inside. Here each one moves to the pin, clamped into the core,
# and detailed placement legalizes it there. Clock ports are left to the tree.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc port_buffer_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
      lappend cells [$iterm getInst]
    } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  if {[llength $cells] != 1} {
    return ""
  }
  set inst [lindex $cells 0]
  if {![string match *__buf_* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

set moved 0
set unbuffered {}
foreach bterm [$block getBTerms] {
  set type [$bterm getIoType]
  if {[$bterm getSigType] ne "SIGNAL" || $type ni {INPUT OUTPUT}
      || [$bterm getName] in $clock_ports} {
    continue
  }
  set inst [port_buffer_of $bterm]
  if {$inst eq ""} {
    lappend unbuffered [$bterm getName]
    continue
  }
  set pin [$bterm getBBox]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - $height / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "port_buffers_at_pins: $moved port buffers moved to their pins"
if {[llength $unbuffered]} {
  puts "port_buffers_at_pins: ports with no single buffer: [join $unbuffered { }]"
}
