set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source /opt/signoff/sdc.tcl
source $::env(EVB_TOP_FLOW)/clock_measure.tcl

proc nearest_row {y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set distance [expr {abs([[$row getBBox] yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

# Detailed placement legalizes the cell later, so a row and a site near the point do.
proc place_cell {master_name name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  set row [nearest_row $y]
  set site [[$row getSite] getWidth]
  set row_lx [[$row getBBox] xMin]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$row_lx + (($x - $row_lx) / $site) * $site}] [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# True when the buffer is fed from clk through buffers alone, with no clock gate between
proc ungated {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    if {![string match *__clkbuf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

# SRAM CLOCK PINS
# Each SRAM clock pin gets a buffer of its own beside it, fed from the net that feeds the
# nearest leaf buffer of the register tree, so that the pin sees about the registers'
# arrival on a short wire. Only leaves that clock flip-flops with no clock gate ahead
# count. A gated leaf would stop the SRAM clock whenever its gate is off, and a leaf that
# feeds clock gates runs a gate delay early.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match *__clkbuf_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match *__*df* [[[$iterm getInst] getMaster] getName]]} {
      if {[ungated $inst]} {
        lappend leaves $inst
      }
      break
    }
  }
}
if {![llength $leaves]} {
  utl::error FLW 943 "the register tree has no ungated leaf buffers"
}
set halo [expr {round($::env(EVB_SRAM_HALO) * $dbu)}]
set index 0
foreach held $::evb_sram_clock_pins {
  lassign $held inst_name pin_name
  set sram [$block findInst $inst_name]
  set iterm [$sram findITerm $pin_name]
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign [centre [$leaf getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  # Just outside the halo, on the pin's side of the macro
  set box [$sram getBBox]
  set x $pin_x
  set y $pin_y
  if {$pin_x <= [$box xMin] + 2 * $dbu} {
    set x [expr {[$box xMin] - $halo - 8 * $dbu}]
  } elseif {$pin_x >= [$box xMax] - 2 * $dbu} {
    set x [expr {[$box xMax] + $halo + 2 * $dbu}]
  } elseif {$pin_y <= [$box yMin] + 2 * $dbu} {
    set y [expr {[$box yMin] - $halo - 3 * $dbu}]
  } else {
    set y [expr {[$box yMax] + $halo}]
  }
  set buffer [place_cell sky130_fd_sc_hd__clkbuf_8 clock_sram_$index $x $y]
  set pin_net [clock_net clock_sram_${index}_out]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm X] connect $pin_net
  $iterm connect $pin_net
  puts [format "clock_trunk: %s/%s on clock_sram_%d_out, fed beside leaf %s %.1f um away" $inst_name $pin_name \
    $index [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}

# ROOT
# clk comes in on a weak port driver, so a buffer stands at the port. Its output, the
# split net, feeds one head buffer for the register tree and one for the band trunk.
set port [$block findBTerm clk]
set port_net [$port getNet]
lassign [centre [[lindex [$port getBPins] 0] getBBox]] port_x port_y
set core [$block getCoreArea]
set band_insts {}
foreach held $::evb_band_clock_pins {
  lappend band_insts [$block findInst [lindex $held 0]]
}
set band_insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $band_insts]
set trunk_y [expr {([$core yMin] + [[[lindex $band_insts 0] getBBox] yMin]) / 2}]
set trunk_master sky130_fd_sc_hd__clkbuf_16

set split_net [clock_net clock_split]
set root [place_cell $trunk_master clock_root $port_x $trunk_y]
set top_head [place_cell $trunk_master clock_top_head $port_x $trunk_y]
set top_net [clock_net clock_top]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $top_net
}
[$root findITerm A] connect $port_net
[$root findITerm X] connect $split_net
[$top_head findITerm A] connect $split_net
[$top_head findITerm X] connect $top_net
set top_entry [$top_head findITerm A]

# BAND TRUNK
# The head buffer drives the trunk west to a buffer midway between bands 1 and 2. That
# one feeds a buffer between bands 0 and 1 and one between bands 2 and 3, and each of
# those a buffer under the clock pins of its two bands, so every band sees the same
# stages and about the same wire.
set band_pins [lmap inst $band_insts {$inst findITerm clk}]
set pin_x [lmap iterm $band_pins {lindex [centre [$iterm getBBox]] 0}]
set middle_x [expr {([lindex $pin_x 1] + [lindex $pin_x 2]) / 2}]
set branch_x [list [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}] [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2}]]

set head [place_cell $trunk_master clock_trunk_head $port_x $trunk_y]
set trunk_net [clock_net clock_trunk]
[$head findITerm A] connect $split_net
[$head findITerm X] connect $trunk_net
set band_entry [$head findITerm A]

set middle [place_cell $trunk_master clock_trunk_middle $middle_x $trunk_y]
set middle_net [clock_net clock_trunk_middle_out]
[$middle findITerm A] connect $trunk_net
[$middle findITerm X] connect $middle_net

foreach x $branch_x side {west east} first {0 2} {
  set branch [place_cell $trunk_master clock_trunk_$side $x $trunk_y]
  set branch_net [clock_net clock_trunk_${side}_out]
  [$branch findITerm A] connect $middle_net
  [$branch findITerm X] connect $branch_net
  foreach band [list $first [expr {$first + 1}]] {
    set tap [place_cell $trunk_master clock_band${band}_tap [lindex $pin_x $band] $trunk_y]
    set tap_net [clock_net clock_band$band]
    [$tap findITerm A] connect $branch_net
    [$tap findITerm X] connect $tap_net
    [lindex $band_pins $band] connect $tap_net
  }
}
global_connect

# BALANCE
# A band's port registers sit their mean insertion delay behind its clock pin, so the pins
# are aimed at the top registers' mean arrival less that delay, at the slow corner. Delay stages go
# ahead of the head buffer of whichever side is early, so each drives one buffer input,
# and each is picked from a few kit cells by the arrival it gives.
proc band_gap {insertion} {
  set arrivals [clock_arrivals]
  set corner [lsearch -inline -glob [dict keys [dict get $arrivals top]] *slow*]
  set top [dict get $arrivals top $corner mean]
  set pins [lmap band [dict get $arrivals bands] {dict get [lindex $band 1] $corner}]
  return [expr {$top - $insertion - [tcl::mathop::+ {*}$pins] / [llength $pins]}]
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# The ring clock mux's tap loads the register tree, so it is made before the balance.
source $::env(EVB_TOP_FLOW)/ring_clock_tap.tcl

set insertion [band_insertion $::env(EVB_BAND_SLOW_LIB)]
set candidates {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
set tolerance 0.03

set gap [band_gap $insertion]
puts [format "clock_trunk: band insertion delay %.3f ns, band pins %.3f ns early before balancing" $insertion $gap]
set stages 0
while {abs($gap) > $tolerance && $stages < 8} {
  set side [expr {$gap > 0 ? "band" : "top"}]
  set delay [place_cell [lindex $candidates 0] clock_delay_${side}_$stages $port_x $trunk_y]
  set delay_net [clock_net clock_delay_${side}_${stages}_out]
  set entry [set ${side}_entry]
  $entry disconnect
  $entry connect $delay_net
  [$delay findITerm A] connect $split_net
  [$delay findITerm X] connect $delay_net
  global_connect

  set best ""
  foreach candidate $candidates {
    $delay swapMaster [$db findMaster $candidate]
    set trial [band_gap $insertion]
    puts [format "clock_trunk: %s stage %d as %s leaves %.3f ns" $side $stages $candidate $trial]
    if {$best eq "" || abs($trial) < abs($best_gap)} {
      set best $candidate
      set best_gap $trial
    }
    if {($gap > 0) != ($trial > 0)} {
      break
    }
  }
  # A stage that leaves a larger gap than none is taken out again, and balancing ends
  if {abs($best_gap) >= abs($gap)} {
    $entry disconnect
    $entry connect $split_net
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delay_net
    break
  }
  $delay swapMaster [$db findMaster $best]
  set ${side}_entry [$delay findITerm A]
  set gap $best_gap
  incr stages
}
set gap [band_gap $insertion]
puts [format "clock_trunk: %d delay stages, band pins %.3f ns from their target" $stages $gap]
