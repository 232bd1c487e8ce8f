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
#
# Each pin also gets the side area of the metal on its net inside the level, one figure a
# layer (ANTENNAPARTIALMETALSIDEAREA): the pin's own shapes and the wires to the port
# buffer, as perimeter times the layer's thickness from the technology LEF, a wire taken
# as a rectangle of its default width that runs half a width past each end and each via
# counted on both its layers, and a patch counted at the largest size that the
# minimum-area rule gives it. This overstates the wires a little and never understates
# them. The router of the level above does not read these figures (check_antennas counts
# only the wires of its own level); the level's repair on the routed database adds them
# (flow/common/pin_antennas.tcl).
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

# Layer thickness in um, from the technology LEF
set layer_thickness [dict create]
set channel [open $tech_lef]
set layer ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^LAYER (\S+)} $line -> layer]} {
    continue
  }
  if {[regexp {^\s+THICKNESS\s+([0-9.]+)} $line -> thickness]} {
    dict set layer_thickness $layer $thickness
  }
}
close $channel

# Side area in um2 of a port's metal inside the level, by layer: the pin's shapes and
# the wires of its net.
proc add_side_area {areas_name layer width_dbu length_dbu} {
  upvar $areas_name areas
  set name [$layer getName]
  if {![dict exists $::layer_thickness $name]} {
    error "lef_antenna: no THICKNESS for layer $name in $::tech_lef"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set perimeter [expr {(2.0 * ($length_dbu + $width_dbu) + 2.0 * $width_dbu) / $dbu}]
  set before [expr {[dict exists $areas $name] ? [dict get $areas $name] : 0.0}]
  dict set areas $name [expr {$before + $perimeter * [dict get $::layer_thickness $name]}]
}

proc port_side_areas {bterm net} {
  set areas [dict create]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] == 0} {
        continue
      }
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set name [$layer getName]
      if {![dict exists $::layer_thickness $name]} {
        error "lef_antenna: no THICKNESS for layer $name in $::tech_lef"
      }
      set perimeter [expr {2.0 * ([$box getDX] + [$box getDY]) / $dbu}]
      set before [expr {[dict exists $areas $name] ? [dict get $areas $name] : 0.0}]
      dict set areas $name [expr {$before + $perimeter * [dict get $::layer_thickness $name]}]
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $areas
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set point {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                       $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set point {}
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set next [lrange [$decoder getPoint] 0 1]
      if {[llength $point] == 2} {
        set length [expr {abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
        add_side_area areas $layer [$layer getWidth] $length
      }
      set point $next
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      # The via's landing on each of its metal layers, as a square of the layer's width
      set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      foreach metal [list [$via getBottomLayer] [$via getTopLayer]] {
        if {[$metal getRoutingLevel] > 0} {
          add_side_area areas $metal [$metal getWidth] 0
        }
      }
      set layer [$decoder getLayer]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      # A patch that the router adds for the minimum-area rule, whose size the decoder
      # does not hand to Tcl: the largest it can be, the layer's minimum area at the
      # layer's width
      set patch_layer [$decoder getLayer]
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      set width [$patch_layer getWidth]
      set length [expr {max(0.0, [$patch_layer getArea] * $dbu * $dbu / $width - $width)}]
      add_side_area areas $patch_layer $width $length
    }
  }
  return $areas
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
set side_worst [dict create]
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
  set side_areas [port_side_areas $bterm $net]
  foreach layer [dict keys $side_areas] {
    set area [dict get $side_areas $layer]
    dict lappend port_areas [$bterm getName] [format "    ANTENNAPARTIALMETALSIDEAREA %.6f LAYER %s ;" $area $layer]
    if {![dict exists $side_worst $layer] || $area > [lindex [dict get $side_worst $layer] 0]} {
      dict set side_worst $layer [list $area [$bterm getName]]
    }
  }
}
foreach layer [lsort [dict keys $side_worst]] {
  lassign [dict get $side_worst $layer] area port
  puts [format "lef_antenna: largest side area inside on %s: %.2f um2 (%s)" $layer $area $port]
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
