# METAL BEHIND MACRO PINS
# check_antennas counts the wires of this level only. A macro's own metal on a pin's net,
# which its LEF gives as ANTENNAPARTIALMETALSIDEAREA by layer (the band's abstract does,
# flow/common/lef_antenna.tcl), is joined to that net from the layer of the pin up, and a
# check of the whole layout counts it. For a net on such a pin, each side-area ratio that
# check_antennas reports for a gate and a layer is raised here by the side area behind
# the net's macro pins on that layer over the gate's area, and held to the ratio that
# check_antennas requires for that gate and layer. A pin's metal counts on the pin's
# layer and above, where it joins the net, over the gate area of the piece of the net
# that holds the gate: gates whose area and side-area ratios on a layer are the same are
# taken as one piece. A macro pin that is a gate counts in its own piece; any other
# macro pin (a driver) counts in every piece of its net, which may overstate. A layer
# for which check_antennas reports no ratio is held to the smallest that it requires for
# that gate on any layer.
#
# pin_antenna_findings names the nets over the limit. pin_antenna_repair adds an antenna
# diode beside each gate that is over and routes the changed nets again. The router
# lays such a net anew, so the flow's own repair (check_antennas and repair_antennas)
# follows before the nets are checked again, up to three rounds. The caller has removed
# the fillers.

proc pin_antenna_tables {} {
  set ::pin_antenna_gate [dict create]
  set ::pin_antenna_metal [dict create]
  set ::pin_antenna_level [dict create]
  set lefs [concat $::env(SC_LEF) [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {}}]]
  foreach lef $lefs {
    set channel [open $lef]
    set master ""
    set pin ""
    set in_port 0
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^MACRO (\S+)} $line -> master]} {
        continue
      }
      if {[regexp {^\s+PIN (\S+)} $line -> pin]} {
        set in_port 0
        continue
      }
      if {[regexp {^\s+PORT} $line]} {
        set in_port 1
      } elseif {[regexp {^\s*END\M} $line]} {
        set in_port 0
      } elseif {$in_port && [regexp {^\s+LAYER (\S+)} $line -> layer]} {
        set level [[[ord::get_db_tech] findLayer $layer] getRoutingLevel]
        if {$level > 0 && (![dict exists $::pin_antenna_level $master/$pin]
                           || $level < [dict get $::pin_antenna_level $master/$pin])} {
          dict set ::pin_antenna_level $master/$pin $level
        }
      }
      if {[regexp {^\s+ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
        if {![dict exists $::pin_antenna_gate $master/$pin]} {
          dict set ::pin_antenna_gate $master/$pin $area
        }
      } elseif {[regexp {^\s+ANTENNAPARTIALMETALSIDEAREA\s+([0-9.eE+-]+)\s+LAYER\s+(\S+)} $line -> area layer]} {
        dict set ::pin_antenna_metal $master/$pin $layer $area
      }
    }
    close $channel
  }
}

# Side area behind each macro pin of a net, by layer, from the pin's layer up, as a
# dict from the pin's name (instance/pin, without escapes) to a dict by layer
proc pin_antenna_metal_of {net} {
  set metal [dict create]
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $::pin_antenna_metal $key]} {
      continue
    }
    if {![dict exists $::pin_antenna_level $key]} {
      error "pin_antennas: no routing layer for the pin $key in its LEF"
    }
    set name [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    dict for {layer area} [dict get $::pin_antenna_metal $key] {
      if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] >= [dict get $::pin_antenna_level $key]} {
        dict set metal $name $layer $area
      }
    }
  }
  return $metal
}

proc pin_antenna_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [dict size [pin_antenna_metal_of $net]] > 0} {
      lappend nets $net
    }
  }
  return $nets
}

# Each gate of a net over the limit, as {iterm layer ratio required}, and the worst
# ratio over required on the net
proc pin_antenna_check {net} {
  set metal [pin_antenna_metal_of $net]
  utl::teeStringBegin
  check_antennas -net [$net getName] -verbose
  set text [utl::teeStringEnd]
  # side-area ratio and requirement by gate pin and layer
  set ratios [dict create]
  set plain_names [dict create]
  set pin ""
  set layer ""
  set partial ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master]} {
      set split [string last / $pin]
      set mterm [string map {\\ {}} [string range $pin [expr {$split + 1}] end]]
      set key $master/$mterm
      if {![dict exists $::pin_antenna_gate $key]} {
        error "pin_antennas: no gate area for $key, on [$net getName]"
      }
      dict set ratios $pin gate [dict get $::pin_antenna_gate $key]
      dict set ratios $pin layers [dict create]
      dict set plain_names [string map {\\ {}} $pin] $pin
    } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
      set area_ratio ""
    } elseif {[regexp {^\s*Partial area ratio:\s+([0-9.]+)} $line -> partial]} {
    } elseif {[regexp {^\s*Required ratio:\s+([0-9.]+)\s+\(Gate area\)} $line -> required]} {
      set area_ratio $partial
    } elseif {[regexp {^\s*Required ratio:\s+([0-9.]+)\s+\(Side area\)} $line -> required]} {
      if {$pin eq "" || $partial eq "" || $area_ratio eq ""} {
        error "pin_antennas: side-area ratio without a pin or area ratio in the report of [$net getName]"
      }
      dict set ratios $pin layers $layer [list $partial $required $area_ratio]
    }
  }
  # Gate area of each piece of the net on each layer: gates with the same area and
  # side-area ratios on a layer are taken as one piece, whose ratios check_antennas
  # gives over the piece's summed gate area
  set piece_gate [dict create]
  dict for {pin entry} $ratios {
    dict for {layer value} [dict get $entry layers] {
      lassign $value partial required area_ratio
      dict set ratios $pin pieces $layer "$layer/$partial/$area_ratio"
      set key "$layer/$partial/$area_ratio"
      set before [expr {[dict exists $piece_gate $key] ? [dict get $piece_gate $key] : 0.0}]
      dict set piece_gate $key [expr {$before + [dict get $entry gate]}]
    }
  }
  # Metal on each layer behind the macro pins of the gate's piece: a macro pin that is
  # itself a gate counts in its own piece only, any other macro pin (a driver) in every
  # piece on the layer
  set metal_layers [dict create]
  dict for {macro_pin layers} $metal {
    dict for {layer area} $layers {
      dict set metal_layers $layer 1
    }
  }
  set findings {}
  set worst 0.0
  dict for {pin entry} $ratios {
    set gate [dict get $entry gate]
    set layers [dict get $entry layers]
    if {[dict size $layers] == 0} {
      error "pin_antennas: no side-area ratio for $pin in the report of [$net getName]"
    }
    set strictest [tcl::mathfunc::min {*}[lmap value [dict values $layers] {lindex $value 1}]]
    foreach layer [dict keys $metal_layers] {
      if {[dict exists $layers $layer]} {
        lassign [dict get $layers $layer] partial required
        set piece_key [dict get $entry pieces $layer]
        set piece [dict get $piece_gate $piece_key]
      } else {
        set partial 0.0
        set required $strictest
        set piece_key ""
        set piece $gate
      }
      if {$required <= 0} {
        continue
      }
      set area 0.0
      dict for {macro_pin macro_layers} $metal {
        if {![dict exists $macro_layers $layer]} {
          continue
        }
        if {[dict exists $plain_names $macro_pin]} {
          set other [dict get $plain_names $macro_pin]
          if {$other ne $pin && ($piece_key eq "" || ![dict exists $ratios $other pieces $layer]
                                 || [dict get $ratios $other pieces $layer] ne $piece_key)} {
            continue
          }
        }
        set area [expr {$area + [dict get $macro_layers $layer]}]
      }
      set ratio [expr {$partial + $area / $piece}]
      set worst [expr {max($worst, $ratio / $required)}]
      if {$ratio > $required} {
        lappend findings [list $pin $layer $ratio $required]
      }
    }
  }
  return [list $findings $worst]
}

proc pin_antenna_findings {nets} {
  set over {}
  set worst {}
  foreach net $nets {
    lassign [pin_antenna_check $net] findings ratio
    lappend worst [list [$net getName] $ratio]
    if {[llength $findings]} {
      dict set over [$net getName] $findings
    }
  }
  return [list $over [lsort -real -decreasing -index 1 $worst]]
}

proc pin_antenna_diode_master {} {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        return $master
      }
    }
  }
  error "pin_antennas: no antenna cell in the libraries"
}

proc pin_antenna_repair {nets route_command report} {
  set block [ord::get_db_block]
  set diode [pin_antenna_diode_master]
  set diode_pin ""
  foreach mterm [$diode getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set diode_pin [$mterm getName]
    }
  }
  set added 0
  set round 0
  set checked $nets
  while {1} {
    lassign [pin_antenna_findings $checked] over worst
    if {$round == 0} {
      set first_worst $worst
    }
    puts "pin_antennas: round $round, [llength $checked] nets checked, [dict size $over] over the limit"
    dict for {name findings} $over {
      foreach finding $findings {
        lassign $finding pin layer ratio required
        puts [format "pin_antennas:   %s at %s on %s: %.0f against %.0f" $name $pin $layer $ratio $required]
      }
    }
    if {[dict size $over] == 0 || $round == 3} {
      break
    }
    # A diode beside each gate over the limit, legalized with every other cell held
    global_route -start_incremental
    set new {}
    dict for {name findings} $over {
      set net [$block findNet $name]
      foreach pin [lsort -unique [lmap finding $findings {lindex $finding 0}]] {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set iterm [$inst findITerm [string map {\\ {}} [string range $pin [expr {$split + 1}] end]]]
        set box [$iterm getBBox]
        set cell [odb::dbInst_create $block $diode "pin_antenna_diode_$added"]
        incr added
        $cell setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $cell setPlacementStatus PLACED
        [$cell findITerm $diode_pin] connect $net
        lappend new $cell
      }
    }
    foreach inst [$block getInsts] {
      if {$inst ni $new && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
    check_placement -verbose
    global_route -end_incremental
    {*}$route_command
    set repairs 0
    while {[check_antennas] && $repairs < 5} {
      repair_antennas
      {*}$route_command
      incr repairs
    }
    set checked [lmap name [dict keys $over] {$block findNet $name}]
    incr round
  }
  # Report: the nets over the limit at the end, then every checked net's worst ratio
  # over its requirement before the repair
  set file [open $report w]
  puts $file "Metal behind macro pins added to check_antennas's side-area ratios (flow/common/pin_antennas.tcl)"
  puts $file "[llength $nets] nets on pins with such metal, $added diodes added, [dict size $over] nets over the limit after round $round"
  dict for {name findings} $over {
    foreach finding $findings {
      lassign $finding pin layer ratio required
      puts $file [format "OVER %s at %s on %s: %.0f against %.0f" $name $pin $layer $ratio $required]
    }
  }
  puts $file "Worst ratio over requirement before the repair, by net:"
  foreach entry [lrange $first_worst 0 29] {
    puts $file [format "  %-40s %.3f" {*}$entry]
  }
  close $file
  puts "pin_antennas: $added diodes added, [dict size $over] nets over the limit, report in $report"
  return [dict size $over]
}

pin_antenna_tables
