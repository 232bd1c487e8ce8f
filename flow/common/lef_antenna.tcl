# ANTENNA FIGURES
# The abstract carries no antenna figures, so the router of the level above would see no
# gate behind an input pin. Each pin gets the gate and diffusion areas of the cell pins on
# its net inside the level (port buffers, drivers and diodes), taken from the cell LEF.
# A check counts a driver or diode only from the metal that joins it to the net, and the
# level above takes a pin's diffusion as joined on the pin's own layer. So a pin gets its
# diffusion area only where the net's wires inside stay on the pin's layer or below it;
# elsewhere it gets none, and the level above protects the net as if undriven. An input
# with no gate figure (a net that reaches a macro pin directly, whose LEF carries none)
# gets the gate area of a small cell input, 0.06 um2.
set cell_areas [dict create]
set channel [open $cell_lef]
set master ""
set pin ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^MACRO (\S+)} $line -> master]} {
    continue
  }
  if {[regexp {^\s+PIN (\S+)} $line -> pin]} {
    continue
  }
  if {[regexp {^\s+ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line -> kind area]} {
    dict set cell_areas $master/$pin/$kind $area
  }
}
close $channel

# The highest routing level of a net's wires, vias included.
proc wire_top_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getTechVia] getTopLayer]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      set layer [[$decoder getVia] getTopLayer]
    } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                       $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } else {
      continue
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}

proc pin_level {bterm} {
  set level 99
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [expr {min($level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
  return $level
}

set port_areas [dict create]
set diff_dropped {}
set gate_default {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach kind {GATE DIFF} {
    set area 0.0
    foreach iterm [$net getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]/$kind
      if {[dict exists $cell_areas $key]} {
        set area [expr {$area + [dict get $cell_areas $key]}]
      }
    }
    if {$kind eq "DIFF" && $area > 0 && [wire_top_level $net] > [pin_level $bterm]} {
      lappend diff_dropped [$bterm getName]
      continue
    }
    if {$kind eq "GATE" && $area == 0 && [$bterm getIoType] eq "INPUT"} {
      set area 0.06
      lappend gate_default [$bterm getName]
    }
    if {$area > 0} {
      dict lappend port_areas [$bterm getName] [format "    ANTENNA%sAREA %.6f ;" $kind $area]
    }
  }
}
puts "lef_antenna: no diffusion area on [llength $diff_dropped] pins whose nets rise above the pin's layer: [lsort -dictionary $diff_dropped]"
puts "lef_antenna: gate area 0.06 on [llength $gate_default] inputs with no gate figure: [lsort -dictionary $gate_default]"

set channel [open $lef_path]
set lines [split [read $channel] "\n"]
close $channel
set output {}
set port ""
foreach line $lines {
  lappend output $line
  if {[regexp {^\s+PIN (\S+)} $line -> port]} {
    continue
  }
  if {[regexp {^\s+DIRECTION } $line] && [dict exists $port_areas $port]} {
    lappend output {*}[dict get $port_areas $port]
  }
}
set channel [open $lef_path w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts "lef_antenna: antenna figures on [dict size $port_areas] pins of $lef_path"
