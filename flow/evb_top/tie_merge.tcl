# MACRO INPUT TIES
# Synthesis gives every tied macro input a tie cell of its own, and the placer scatters
# them. Band 0's tied west inputs face the die edge with no row west of the band, and
# their ties were placed up to 1.6 mm away, so global routing drove about 250 nets across
# the bands. Inputs on one edge of one macro that are tied to one value now share tie
# cells placed near that edge, and route along it. One tie cell takes at most 40 inputs,
# because all 238 of band 0's west inputs on one tie gave a slew of 1.56 ns at ss.
set tie_inputs 40
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]

proc edge_of {inst iterm} {
  set box [$inst getBBox]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $best_distance} {
      set best $side
      set best_distance $distance
    }
  }
  return $best
}

set groups {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getBTerms]]} {
      continue
    }
    set tie ""
    set others 0
    foreach other [$net getITerms] {
      if {$other eq $iterm} {
        continue
      }
      if {[[[$other getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        set tie $other
      } else {
        incr others
      }
    }
    if {$tie eq "" || $others} {
      continue
    }
    set key [list [$inst getName] [edge_of $inst $iterm] [[$tie getMTerm] getName]]
    dict lappend groups $key [list $iterm $net [$tie getInst]]
  }
}

# Each group is cut into runs of pins along its edge
set runs {}
dict for {key members} $groups {
  lassign $key inst_name side value
  set sorted {}
  foreach member $members {
    set pin [[lindex $member 0] getBBox]
    lappend sorted [list [expr {$side in {west east} ? [$pin yMin] : [$pin xMin]}] $member]
  }
  set sorted [lmap entry [lsort -integer -index 0 $sorted] {lindex $entry 1}]
  for {set first 0} {$first < [llength $sorted]} {incr first $tie_inputs} {
    dict set runs [list $inst_name $side $value [expr {$first / $tie_inputs}]] \
      [lrange $sorted $first [expr {$first + $tie_inputs - 1}]]
  }
}

set halo [expr {round($::env(EVB_BAND_HALO) * $dbu)}]
set merged 0
dict for {key members} $runs {
  lassign $key inst_name side value part
  set inst [$block findInst $inst_name]
  set box [$inst getBBox]
  set sum 0
  foreach member $members {
    set pin [[lindex $member 0] getBBox]
    incr sum [expr {$side in {west east} ? ([$pin yMin] + [$pin yMax]) / 2 : ([$pin xMin] + [$pin xMax]) / 2}]
  }
  set middle [expr {$sum / [llength $members]}]

  # Beside the edge, or next to the macro's corner in the nearer channel where the edge
  # faces the die edge
  switch $side {
    west {set x [expr {[$box xMin] - $halo - 4 * $dbu}]; set y $middle}
    east {set x [expr {[$box xMax] + $halo + 2 * $dbu}]; set y $middle}
    south {set x $middle; set y [expr {[$box yMin] - $halo - 4 * $dbu}]}
    north {set x $middle; set y [expr {[$box yMax] + $halo + 2 * $dbu}]}
  }
  if {$x < [$core xMin] || $x > [$core xMax] - 4 * $dbu} {
    set x [expr {$side eq "west" ? [$box xMin] + 4 * $dbu : [$box xMax] - 10 * $dbu}]
    set above [expr {[$box yMax] + $halo + 2 * $dbu}]
    set below [expr {[$box yMin] - $halo - 6 * $dbu}]
    set y [expr {2 * $middle > [$box yMin] + [$box yMax] ? $above : $below}]
    if {$y > [$core yMax] - 3 * $dbu} {
      set y $below
    } elseif {$y < [$core yMin]} {
      set y $above
    }
  } elseif {$y < [$core yMin] || $y > [$core yMax] - 3 * $dbu} {
    set west_x [expr {[$box xMin] - $halo - 6 * $dbu}]
    set east_x [expr {[$box xMax] + $halo + 2 * $dbu}]
    set nearer_east [expr {2 * $middle > [$box xMin] + [$box xMax]}]
    set x [expr {($nearer_east && $east_x < [$core xMax] - 4 * $dbu) || $west_x < [$core xMin] ? $east_x : $west_x}]
    set y [expr {$side eq "north" ? [$box yMax] - 10 * $dbu : [$box yMin] + 6 * $dbu}]
  }

  set name "tie_[string map {/ _} $inst_name]_${side}_[string tolower $value]_$part"
  set tie [odb::dbInst_create $block $tie_master $name]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$tie findITerm $value] connect $net
  foreach member $members {
    lassign $member iterm old_net old_tie
    $iterm disconnect
    $iterm connect $net
    odb::dbNet_destroy $old_net
    set used 0
    foreach output [$old_tie getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $old_tie
    }
  }
  puts "tie_merge: $inst_name $side $value, [llength $members] inputs on ${name}_net"
  incr merged [llength $members]
}
global_connect
detailed_placement
check_placement -verbose
puts "tie_merge: $merged macro inputs on [dict size $runs] tie cells"
