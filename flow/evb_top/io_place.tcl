set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# The placer reports every pin that it moves onto its track, which is every pin here
suppress_message PPL 70

proc bterms_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      dict set found [$bterm getName] $bterm
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc place_port {bterm layer_name x y} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [expr {[$layer getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {[$layer getDirection] eq "VERTICAL"} {
    set size [list $width 1.0]
  } else {
    set size [list 1.0 $width]
  }
  place_pin -pin_name [$bterm getName] -layer $layer_name -location [list $x $y] \
    -pin_size $size -force_to_die_boundary
}

# The band pin that a port drives or is driven by, with no cell between them.
proc band_pin_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "evb_band"} {
      return $iterm
    }
  }
  return ""
}

proc pin_layer_and_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
  return [list [$layer getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc macro_bounds {master_name} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# HIT PORTS
# Every hit port stands on the north edge straight above the band pin that it feeds,
# on that pin's layer.
set hit_ports [concat [bterms_matching hit_valid*] [bterms_matching hit_time*] [bterms_matching hit_energy*]]
foreach bterm $hit_ports {
  set iterm [band_pin_of $bterm]
  if {$iterm eq ""} {
    utl::error FLW 911 "[$bterm getName] reaches no band pin directly"
  }
  lassign [pin_layer_and_centre $iterm] layer x y
  place_port $bterm $layer $x $die_uy
}

# BAND SCAN PORTS
# The band chains' ports sit straight below the band scan pins.
foreach bterm [concat [bterms_matching scan_in*] [bterms_matching scan_out*]] {
  set iterm [band_pin_of $bterm]
  if {$iterm eq ""} {
    continue
  }
  lassign [pin_layer_and_centre $iterm] layer x y
  place_port $bterm $layer $x $die_ly
}

# SOUTH PORTS OF THE TOP
# clk enters between band 3 and the top region. The resets and test controls follow it
# to the east, and the top's own scan ports are spread over the top logic region.
set band_boxes [lsort -integer -index 2 [macro_bounds evb_band]]
set sram_boxes [lsort -integer -index 0 [macro_bounds $::env(EVB_SRAM)]]
set band3_ux [expr {[lindex $band_boxes end 2] / double($dbu)}]
set sram_lx [expr {[lindex $sram_boxes 0 0] / double($dbu)}]
set top_lx [expr {$band3_ux + $::env(EVB_TOP_GAP)}]
set south_layer $::env(EVB_SOUTH_PIN_LAYER)
set south_pitch [expr {[[$tech findLayer $south_layer] getPitchX] / double($dbu)}]

proc on_track {value pitch} {
  return [expr {(floor($value / $pitch) + 0.5) * $pitch}]
}

place_port [lindex [bterms_matching clk] 0] $south_layer [on_track [expr {$band3_ux + $::env(EVB_TOP_GAP) / 2.0}] $south_pitch] $die_ly
set x [expr {$top_lx + 10.0}]
foreach name {rst_n scan_en test_mode} {
  place_port [lindex [bterms_matching $name] 0] $south_layer [on_track $x $south_pitch] $die_ly
  set x [expr {$x + 5.0}]
}

set top_scan {}
foreach bterm [concat [bterms_matching scan_in*] [bterms_matching scan_out*]] {
  if {[band_pin_of $bterm] eq ""} {
    lappend top_scan $bterm
  }
}
set top_scan [lsort -command {apply {{a b} {
  regexp {\[(\d+)\]} [$a getName] -> index_a
  regexp {\[(\d+)\]} [$b getName] -> index_b
  expr {$index_a == $index_b ? [string compare [$a getName] [$b getName]] : $index_a - $index_b}
}}} $top_scan]
set chains [expr {[llength $top_scan] / 2}]
if {$chains != $::env(EVB_TOP_SCAN_CHAINS)} {
  utl::error FLW 912 "found $chains top scan port pairs, expected $::env(EVB_TOP_SCAN_CHAINS)"
}
set scan_lx [expr {$x + 20.0}]
set scan_step [expr {($sram_lx - $scan_lx) / $chains}]
set index 0
foreach bterm $top_scan {
  set chain [expr {$index / 2}]
  set x [expr {$scan_lx + ($chain + 0.5) * $scan_step + ($index % 2) * 5.0}]
  place_port $bterm $south_layer [on_track $x $south_pitch] $die_ly
  incr index
}

# EAST PORTS
# The event and ring ports face the serializer in the mouth of the strip between the
# SRAM rows, where the readout sits.
set upper_ly [expr {1e12}]
set lower_uy 0
foreach box $sram_boxes {
  lassign $box lx ly ux uy
  if {$ly > [$die yMax] / 2} {
    set upper_ly [expr {min($upper_ly, $ly)}]
  } else {
    set lower_uy [expr {max($lower_uy, $uy)}]
  }
}
set east_ports [concat \
  [bterms_matching evt_data*] [bterms_matching evt_valid] [bterms_matching evt_first] [bterms_matching evt_ready] \
  [bterms_matching ring_clk] [bterms_matching ring_rst_n] [bterms_matching ring_din] [bterms_matching ring_dout] \
  [bterms_matching ring_shift] [bterms_matching ring_update] [bterms_matching ring_capture]]
set east_layer $::env(EVB_EAST_PIN_LAYER)
set east_pitch [expr {[[$tech findLayer $east_layer] getPitchY] / double($dbu)}]
set strip_middle [expr {($upper_ly + $lower_uy) / 2.0 / $dbu}]
set strip_room [expr {($upper_ly - $lower_uy) / double($dbu) - 20.0}]
set spacing [expr {max(1, min(4, int($strip_room / ([llength $east_ports] - 1) / $east_pitch))) * $east_pitch}]
set y [expr {$strip_middle - $spacing * ([llength $east_ports] - 1) / 2.0}]
foreach bterm $east_ports {
  place_port $bterm $east_layer $die_ux [on_track $y $east_pitch]
  set y [expr {$y + $spacing}]
}

# COMPLETENESS
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 913 "ports without a place in the pin plan: [lrange $unplaced 0 9]"
}
puts "io_place: [llength [$block getBTerms]] ports placed"
