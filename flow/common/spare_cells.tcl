# SPARE CELL GROUPS
# One group for each square of EVB_SPARE_PITCH that holds logic registers, placed at the
# registers' centre where the globally placed cells leave the most room, and legalized
# with the design by the detailed placement that follows. A register still farther than
# EVB_SPARE_REACH less 30 um from every group gets a group of its own beside it. A
# metal-only change can only reach what is wired from a spare, so the reach is that of
# the weakest spare output with its wire (specification, floorplan).
set ::spare_block [ord::get_db_block]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]
set ::spare_core [$::spare_block getCoreArea]
set pitch [expr {round($::env(EVB_SPARE_PITCH) * $::spare_dbu)}]
set reach [expr {round(($::env(EVB_SPARE_REACH) - 30) * $::spare_dbu)}]

set ::spare_mix {
  inv1  sky130_fd_sc_hd__inv_1
  inv4  sky130_fd_sc_hd__inv_4
  buf1  sky130_fd_sc_hd__buf_1
  buf4  sky130_fd_sc_hd__buf_4
  nand2 sky130_fd_sc_hd__nand2_1
  nor2  sky130_fd_sc_hd__nor2_2
  and2  sky130_fd_sc_hd__and2_1
  or2   sky130_fd_sc_hd__or2_1
  xor2  sky130_fd_sc_hd__xor2_2
  mux2  sky130_fd_sc_hd__mux2_1
  flop  sky130_fd_sc_hd__sdfrtp_1
}

# REGISTERS BY SQUARE
set core $::spare_core
set registers {}
set squares {}
foreach inst [$::spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend registers [list $x $y]
  dict lappend squares [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]] [list $x $y]
}

# FREE ROOM
# Cell area is summed into bins of 8 um. Bins under a macro with its halo or under a
# placement blockage count as full.
set ::spare_bin [expr {8 * $::spare_dbu}]
set ::spare_columns [expr {[$core dx] / $::spare_bin + 1}]
set ::spare_rows [expr {[$core dy] / $::spare_bin + 1}]
set ::spare_full [expr {$::spare_bin * $::spare_bin * 100}]
set ::spare_used {}

proc spare_bin_add {column row area} {
  if {$column >= 0 && $row >= 0 && $column < $::spare_columns && $row < $::spare_rows} {
    dict incr ::spare_used "$column $row" $area
  }
}

set blocked {}
foreach inst [$::spare_block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    continue
  }
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $::spare_bin}]
  set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $::spare_bin}]
  spare_bin_add $column $row [expr {[$box getDX] * [$box getDY]}]
}
foreach blockage [$::spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach box $blocked {
  lassign $box x1 y1 x2 y2
  for {set column [expr {max(0, ($x1 - [$core xMin]) / $::spare_bin)}]} {$column <= ($x2 - [$core xMin]) / $::spare_bin} {incr column} {
    for {set row [expr {max(0, ($y1 - [$core yMin]) / $::spare_bin)}]} {$row <= ($y2 - [$core yMin]) / $::spare_bin} {incr row} {
      spare_bin_add $column $row $::spare_full
    }
  }
}

# The least used window of 3 by 3 bins within 40 um of a point, inside the core and, where
# a square is given, inside that square
proc spare_free_spot {x y square pitch} {
  set core $::spare_core
  set bin $::spare_bin
  set centre_column [expr {($x - [$core xMin]) / $bin}]
  set centre_row [expr {($y - [$core yMin]) / $bin}]
  set search [expr {40 * $::spare_dbu / $bin}]
  set best ""
  for {set column [expr {$centre_column - $search}]} {$column <= $centre_column + $search} {incr column} {
    for {set row [expr {$centre_row - $search}]} {$row <= $centre_row + $search} {incr row} {
      if {$column < 1 || $row < 1 || $column > $::spare_columns - 3 || $row > $::spare_rows - 3} {
        continue
      }
      if {$square ne "" && [list [expr {$column * $bin / $pitch}] [expr {$row * $bin / $pitch}]] ne $square} {
        continue
      }
      set use 0
      foreach i {-1 0 1} {
        foreach j {-1 0 1} {
          set key "[expr {$column + $i}] [expr {$row + $j}]"
          if {[dict exists $::spare_used $key]} {
            incr use [dict get $::spare_used $key]
          }
        }
      }
      set score [list $use [expr {abs($column - $centre_column) + abs($row - $centre_row)}]]
      if {$best eq "" || [lindex $score 0] < [lindex $best 0] ||
          ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
        set best [concat $score [expr {[$core xMin] + $column * $bin}] [expr {[$core yMin] + $row * $bin}]]
      }
    }
  }
  if {$best eq "" || [lindex $best 0] >= $::spare_full} {
    return ""
  }
  return $best
}

# Every input is tied low by the group's own tie cells, one for the gates and one for the
# flip-flop, whose reset then holds it cleared. The flip-flop's clock is tied too, so that
# it joins no tree. Each group is placed two rows high from the window's lower left.
proc spare_group {prefix spot} {
  set block $::spare_block
  set db [ord::get_db]
  lassign $spot use distance x y
  set low_gates [odb::dbNet_create $block ${prefix}_low_gates]
  set low_flop [odb::dbNet_create $block ${prefix}_low_flop]
  set cells {}
  foreach {kind net} [list tie_gates $low_gates tie_flop $low_flop] {
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${prefix}_$kind]
    [$tie findITerm LO] connect $net
    lappend cells $tie
  }
  foreach {kind master_name} $::spare_mix {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
    set net [expr {$kind eq "flop" ? $low_flop : $low_gates}]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      }
    }
    lappend cells $inst
  }

  set site [[lindex [$block getRows] 0] getSite]
  set core $::spare_core
  set left [expr {$x - $::spare_bin}]
  set left [expr {$left - ($left - [$core xMin]) % [$site getWidth]}]
  set bottom [expr {$y - $::spare_bin}]
  set bottom [expr {$bottom - ($bottom - [$core yMin]) % [$site getHeight]}]
  set width 0
  foreach cell $cells {
    incr width [[$cell getMaster] getWidth]
  }
  set cursor $left
  set level 0
  foreach cell $cells {
    if {$cursor - $left > $width / 2 && $level == 0} {
      set cursor $left
      set level 1
    }
    $cell setLocation $cursor [expr {$bottom + $level * [$site getHeight]}]
    $cell setPlacementStatus PLACED
    incr cursor [[$cell getMaster] getWidth]
  }
  puts [format "spare_cells: %s at (%.1f, %.1f) um, window %.0f%% used" $prefix \
    [expr {double($left) / $::spare_dbu}] [expr {double($bottom) / $::spare_dbu}] \
    [expr {100.0 * $use / (9 * $::spare_bin * $::spare_bin)}]]
  return [list $x $y]
}

# GROUPS BY SQUARE
set group 0
set placed {}
foreach key [lsort -dictionary [dict keys $squares]] {
  set points [dict get $squares $key]
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set spot [spare_free_spot [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}] $key $pitch]
  if {$spot eq ""} {
    utl::warn FLW 951 "spare_cells: no free room for the registers of square $key"
    continue
  }
  lappend placed [spare_group [format "spare_%02d" $group] $spot]
  incr group
}

# GROUPS FOR FAR REGISTERS
while {1} {
  set farthest -1
  foreach register $registers {
    lassign $register x y
    set nearest ""
    foreach centre $placed {
      set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set far $register
    }
  }
  if {$farthest <= $reach} {
    break
  }
  set spot [spare_free_spot {*}$far "" $pitch]
  if {$spot eq ""} {
    utl::error FLW 952 "spare_cells: no free room beside the register at $far"
  }
  lappend placed [spare_group [format "spare_%02d" $group] $spot]
  incr group
}
# Supplies first, because global_connect skips cells that are kept out of repair. The
# flip-flops stay free, because a kept flip-flop stops the tree builder.
global_connect
foreach inst [$::spare_block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_flop [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts [format "spare_cells: %d groups of %d cells, farthest register %.0f um from a group" $group \
  [expr {[llength $::spare_mix] / 2 + 2}] [expr {double($farthest) / $::spare_dbu}]]

source $::env(EVB_COMMON_FLOW)/tie_padding.tcl
