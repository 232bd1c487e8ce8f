set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(EVB_SRAM_HALO) * $dbu)}]
set driver_master [$db findMaster $::env(EVB_SRAM_DRIVER)]
set predriver_masters [lmap name $::env(EVB_SRAM_PREDRIVERS) {$db findMaster $name}]

# SRAMS AND THEIR SURROUNDINGS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(EVB_SRAM)} {
    dict set srams [$inst getName] $inst
  }
}
if {[dict size $srams] != 4} {
  utl::error FLW 921 "expected 4 SRAMs, found [dict size $srams]"
}
set array_lx 1e12
foreach inst [dict values $srams] {
  set array_lx [expr {min($array_lx, [[$inst getBBox] xMin])}]
}
set near_lx [expr {$array_lx - round(50 * $dbu)}]

# Row segments and the cells already placed in them, keyed by the row's lower edge.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] < $near_lx} {
    continue
  }
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
}
set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $near_lx} {
    continue
  }
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc is_free {occupied y x1 x2} {
  if {![dict exists $occupied $y]} {
    return 1
  }
  foreach span [dict get $occupied $y] {
    lassign $span a b
    if {$x1 < $b && $a < $x2} {
      return 0
    }
  }
  return 1
}

# The first free spot of the given width in a row, searched from start in steps of one
# site in the given directions, at most limit sites away.
proc find_spot {occupied row start directions width limit} {
  lassign $row lx ly ux uy orient site
  set start [expr {$lx + (($start - $lx) / $site) * $site}]
  for {set step 0} {$step <= $limit} {incr step} {
    foreach direction $directions {
      set x [expr {$start + $direction * $step * $site}]
      if {$x >= $lx && $x + $width <= $ux && [is_free $occupied $ly $x [expr {$x + $width}]]} {
        return $x
      }
    }
  }
  return ""
}

# Rows on the pin's side of the macro, nearest first, each with the x to search from.
# West pins search from the row end westwards, pins below or above the macro from the
# pin outwards.
proc rows_beside {rows box pin_x pin_y halo width} {
  set candidates {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach row $rows {
    lassign $row lx ly ux uy
    if {$pin_x <= [$box xMin] + 2 * $dbu} {
      if {$ux <= [$box xMin] - $halo && $ux > [$box xMin] - $halo - 20 * $dbu} {
        lappend candidates [list [expr {abs(($ly + $uy) / 2 - $pin_y)}] $row [expr {$ux - $width}] {-1}]
      }
    } elseif {$pin_y <= [$box yMin] + 2 * $dbu} {
      if {$uy <= [$box yMin] - $halo && $lx <= $pin_x && $pin_x <= $ux} {
        lappend candidates [list [expr {[$box yMin] - $uy}] $row [expr {$pin_x - $width / 2}] {1 -1}]
      }
    } elseif {$ly >= [$box yMax] + $halo && $lx <= $pin_x && $pin_x <= $ux} {
      lappend candidates [list [expr {$ly - [$box yMax]}] $row [expr {$pin_x - $width / 2}] {1 -1}]
    }
  }
  return [lsort -integer -index 0 $candidates]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 926 "[$inst getName] has no output"
}

# DRIVERS
# Each addr0 and wmask0 pin gets an inverting driver in a row against it, at most a few
# sites off the pin, and a chain of pre-drivers beside it or one row further out, listed
# from the driver outwards. The macro's limit of 0.04 ns is read between 10% and 90%,
# where the cells' slews are read between 20% and 80%, so the driver must give 0.030 ns
# in the cells' terms. That needs its input slew near 0.06 ns, which only another x16
# inverter next to it gives, and that one in turn needs a buffer ahead that does not pass
# on the slew of the logic in front. The driver, the inner stages and their nets are
# kept out of repair, so that nothing is added between them. The outer stage stays free,
# because repair stops at a net whose load is kept.
set driver_width [$driver_master getWidth]
set count 0
set index 0
set kept {}
foreach name [lsort -dictionary [dict keys $srams]] {
  set sram [dict get $srams $name]
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(addr0|wmask0)\[(\d+)\]$} $pin -> bus bit]} {
      continue
    }
    set source [$iterm getNet]
    if {$source eq "NULL"} {
      utl::error FLW 922 "$name/$pin is not connected"
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set candidates [rows_beside $rows $box $pin_x $pin_y $halo $driver_width]

    set driver_place ""
    set rank 0
    foreach candidate [lrange $candidates 0 3] {
      lassign $candidate distance row start directions
      set x [find_spot $occupied $row $start $directions $driver_width 10]
      if {$x ne ""} {
        set driver_place [list $x $row]
        break
      }
      incr rank
    }
    if {$driver_place eq ""} {
      utl::error FLW 923 "no row space against $name/$pin for its driver"
    }
    lassign $driver_place driver_x driver_row
    dict lappend occupied [lindex $driver_row 1] [list $driver_x [expr {$driver_x + $driver_width}]]

    # Pre-drivers, each beside the stage it feeds
    set stages [list [list $driver_master $driver_x $driver_row]]
    set next_x $driver_x
    foreach master $predriver_masters {
      set width [$master getWidth]
      set place ""
      foreach candidate [lrange $candidates $rank end] {
        lassign $candidate distance row start directions
        set x [find_spot $occupied $row [expr {$next_x - $width}] $directions $width 100]
        if {$x ne ""} {
          set place [list $x $row]
          break
        }
      }
      if {$place eq ""} {
        utl::error FLW 924 "no row space near $name/$pin for its pre-driver [$master getName]"
      }
      lassign $place x row
      dict lappend occupied [lindex $row 1] [list $x [expr {$x + $width}]]
      lappend stages [list $master $x $row]
      set next_x $x
    }

    # Instances and nets, from the pin outwards
    set stem sram_driver_${index}_${bus}_${bit}
    set net [odb::dbNet_create $block ${stem}_pin]
    $iterm disconnect
    $iterm connect $net
    lappend kept $net
    set last [expr {[llength $stages] - 1}]
    set stage_index 0
    foreach stage $stages {
      lassign $stage master x row
      set inst [odb::dbInst_create $block $master [expr {$stage_index ? "${stem}_pre$stage_index" : $stem}]]
      [output_iterm $inst] connect $net
      if {$stage_index == $last} {
        [$inst findITerm A] connect $source
      } else {
        set net [odb::dbNet_create $block ${stem}_feed[expr {$stage_index + 1}]]
        [$inst findITerm A] connect $net
        lappend kept $inst $net
      }
      $inst setOrient [lindex $row 4]
      $inst setLocation $x [lindex $row 1]
      $inst setPlacementStatus FIRM
      incr stage_index
    }
    incr count
  }
  incr index
}

# RECEIVERS
# Each dout0 pin gets a buffer in a row against it, and the buffer and the short net
# between them are kept out of repair, which could not resize a fixed cell anyway. Read
# data otherwise ran up to 95 um to the first repair buffer, and the antenna diode added
# after repair took a pin over its 27.56 fF limit. The din0 pins get no such buffer, since
# a kept load on the write data nets stops the placer's timing repair (RSZ-3006).
set receiver_master [$db findMaster $::env(EVB_SRAM_RECEIVER)]
set receiver_width [$receiver_master getWidth]
set receivers 0
foreach name [lsort -dictionary [dict keys $srams]] {
  set sram [dict get $srams $name]
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^dout0\[(\d+)\]$} $pin -> bit] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set load_net [$iterm getNet]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set place ""
    foreach candidate [lrange [rows_beside $rows $box $pin_x $pin_y $halo $receiver_width] 0 3] {
      lassign $candidate distance row start directions
      set x [find_spot $occupied $row $start $directions $receiver_width 20]
      if {$x ne ""} {
        set place [list $x $row]
        break
      }
    }
    if {$place eq ""} {
      utl::error FLW 925 "no row space against $name/$pin for its receiver"
    }
    lassign $place x row
    dict lappend occupied [lindex $row 1] [list $x [expr {$x + $receiver_width}]]

    set stem sram_receiver_[string map {. _ / _} $name]_$bit
    set receiver [odb::dbInst_create $block $receiver_master $stem]
    set pin_net [odb::dbNet_create $block ${stem}_pin]
    $iterm disconnect
    $iterm connect $pin_net
    [$receiver findITerm A] connect $pin_net
    [$receiver findITerm X] connect $load_net
    $receiver setOrient [lindex $row 4]
    $receiver setLocation $x [lindex $row 1]
    $receiver setPlacementStatus FIRM
    lappend kept $receiver $pin_net
    incr receivers
  }
}
puts "sram_drivers: $receivers receivers placed against the SRAM dout0 pins"

# WRITE DATA BUFFERS
# Each din0 pin is driven by a buffer in a row against it, so that the long write data
# wires along the strip end at the buffer's input and not at the macro pin. The pin's
# gate area is only 0.06 um2, and a 611 um met5 run to it broke the side-area ratio even
# with 110 antenna diodes on the net. The buffer itself stays free for repair, since a
# kept load on these nets stops the placer's timing repair (RSZ-3006). Only its short
# net to the pin is kept.
set data_master [$db findMaster $::env(EVB_SRAM_DATA_BUFFER)]
set data_width [$data_master getWidth]
set data_buffers 0
foreach name [lsort -dictionary [dict keys $srams]] {
  set sram [dict get $srams $name]
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^din0\[(\d+)\]$} $pin -> bit]} {
      continue
    }
    set source [$iterm getNet]
    if {$source eq "NULL"} {
      utl::error FLW 927 "$name/$pin is not connected"
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set place ""
    foreach candidate [lrange [rows_beside $rows $box $pin_x $pin_y $halo $data_width] 0 5] {
      lassign $candidate distance row start directions
      set x [find_spot $occupied $row $start $directions $data_width 60]
      if {$x ne ""} {
        set place [list $x $row]
        break
      }
    }
    if {$place eq ""} {
      utl::error FLW 928 "no row space near $name/$pin for its write data buffer"
    }
    lassign $place x row
    dict lappend occupied [lindex $row 1] [list $x [expr {$x + $data_width}]]

    set stem sram_data_buffer_[string map {. _ / _} $name]_$bit
    set buffer [odb::dbInst_create $block $data_master $stem]
    set pin_net [odb::dbNet_create $block ${stem}_pin]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $pin_net
    $buffer setOrient [lindex $row 4]
    $buffer setLocation $x [lindex $row 1]
    $buffer setPlacementStatus FIRM
    lappend kept $pin_net
    incr data_buffers
  }
}
puts "sram_drivers: $data_buffers write data buffers placed against the SRAM din0 pins"

# Supplies first, because global_connect skips cells that are kept out of repair
global_connect
foreach object $kept {
  $object setDoNotTouch 1
}
puts "sram_drivers: $count pin drivers placed against the SRAM address and mask pins"
