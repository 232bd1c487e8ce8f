set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(EVB_SCAN_CHAINS)
# The top's own chains follow the bands' eight, so its ports start at scan_in[8].
set first_chain [expr {[info exists ::env(EVB_SCAN_FIRST_CHAIN)] ? $::env(EVB_SCAN_FIRST_CHAIN) : 0}]

# ROUGH PLACEMENT
# The floorplan fixes every pin, so the stage before placed no cell. A quick placement
# without timing gives the flip-flops the places that the chains follow, and the next
# stage places the design afresh.
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  global_placement -density $::env(PLACE_DENSITY)
}

# The net's root clock (a port or the cell that makes the clock) and whether the pin
# sees it inverted, traced back through buffers, inverters and clock gates.
proc clock_root {iterm} {
  set inverted [expr {[[$iterm getMTerm] getName] eq "CLK_N"}]
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?buf_|__clkdlybuf|__dlygate} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__(clk)?inv_} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      return [list [$inst getName] $inverted]
    }
  }
  error "scan_stitch: [[$iterm getInst] getName] has no clock"
}

proc first_stage {name} {
  foreach pattern $::env(EVB_SYNC_FIRST_STAGES) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# FLIP-FLOPS BY CLOCK
set flops {}
set domain_size {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
  }
  set domain [clock_root $clock_pin]
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $domain]
  dict incr domain_size $domain
}
if {![llength $flops]} {
  error "scan_stitch: no scan flip-flops"
}

set ::domain_size $domain_size

# Falling-edge flip-flops come first in a chain, then the clocks by size, so that a chain
# changes clock as seldom as it can.
set domain_rank {}
set rank 0
foreach domain [lsort -command {apply {{a b} {
      set order [expr {[lindex $b 1] - [lindex $a 1]}]
      if {$order == 0} {
        set order [expr {[dict get $::domain_size $b] - [dict get $::domain_size $a]}]
      }
      return $order
    }}} [dict keys $domain_size]] {
  dict set domain_rank $domain $rank
  incr rank
}

# ORDER BY LOCATION
# The flip-flops are split by x into two columns for each chain. A chain climbs its west
# column and comes down its east one in stripes of four rows, turning at every stripe,
# so that it starts and ends near the scan pins on the south edge.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set stripe [expr {4 * $row_height}]
set by_x [lsort -integer -index 1 $flops]
set columns [expr {2 * $chains}]
set per_column [expr {double([llength $by_x]) / $columns}]

set chain_members {}
for {set chain 0} {$chain < $chains} {incr chain} {
  dict set chain_members $chain {}
}
set index 0
foreach flop $by_x {
  set column [expr {int($index / $per_column)}]
  set chain [expr {$column / 2}]
  set upward [expr {$column % 2 == 0}]
  lassign $flop inst x y domain
  set stripe_index [expr {$y / $stripe}]
  if {!$upward} {
    set stripe_index [expr {-$stripe_index}]
  }
  set across [expr {($stripe_index % 2 == 0) ? $x : -$x}]
  set key [list [dict get $domain_rank $domain] [expr {$upward ? 0 : 1}] $stripe_index $across]
  dict lappend chain_members $chain [list $key $inst $domain]
  incr index
}

# STITCH
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set lockup_count 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lsort -command {apply {{a b} {
      foreach x [lindex $a 0] y [lindex $b 0] {
        if {$x != $y} {
          return [expr {$x < $y ? -1 : 1}]
        }
      }
      return 0
    }}} [dict get $chain_members $chain]]

  # A synchronizer's first stage must not end a chain or the run of its clock in it,
  # because it would then drive scan_out or a lockup latch as well as the second stage.
  # The run's last other flip-flop moves to the run's end instead.
  set run_end [llength $members]
  while {$run_end > 0} {
    set run_domain [lindex $members $run_end-1 2]
    set run_start $run_end
    while {$run_start > 0 && [lindex $members $run_start-1 2] eq $run_domain} {
      incr run_start -1
    }
    set tail $run_end
    while {$tail > $run_start && [first_stage [[lindex $members $tail-1 1] getName]]} {
      incr tail -1
    }
    if {$tail == $run_start} {
      error "scan_stitch: chain $chain has a clock run of synchronizer first stages only"
    }
    if {$tail < $run_end} {
      set moved [lindex $members $tail-1]
      set members [linsert [lreplace $members $tail-1 $tail-1] $run_end-1 $moved]
    }
    set run_end $run_start
  }

  set port_index [expr {$first_chain + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port_index\]"]
  set scan_out [$block findBTerm "scan_out\[$port_index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: chain $chain has no scan_in\[$port_index\] or scan_out\[$port_index\] port"
  }
  set source_net [$scan_in getNet]
  set source_domain ""
  set source_clock ""
  set lockups 0
  puts $report "chain $chain scan_in\[$port_index\] scan_out\[$port_index\] flops [llength $members]"

  foreach member $members {
    lassign $member key inst domain
    # Lockup latch where the chain changes clock. It opens half a cycle after the launching
    # edge, so skew between the two clocks cannot let the next flip-flop take the bit early.
    if {$source_domain ne "" && $domain ne $source_domain} {
      set latch_master [expr {[lindex $source_domain 1] ? "sky130_fd_sc_hd__dlxtp_1" : "sky130_fd_sc_hd__dlxtn_1"}]
      set latch_gate [expr {[lindex $source_domain 1] ? "GATE" : "GATE_N"}]
      set latch [odb::dbInst_create $block [$db findMaster $latch_master] "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $source_net
      [$latch findITerm $latch_gate] connect $source_clock
      set source_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $source_net
      set box [$inst getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      puts $report "  lockup [$latch getName]"
      incr lockups
    }
    [$inst findITerm SCD] connect $source_net
    puts $report "  [$inst getName]"
    set source_net [output_net $inst]
    set source_domain $domain
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$inst findITerm CLK_N]
    }
    set source_clock [$clock_pin getNet]
  }

  # The RTL ties scan_out low. Move the port onto the last flip-flop's output and remove
  # the tie cell once it drives nothing.
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $source_net
  if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
    set loads 0
    set ties {}
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[string match *__conb_* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    }
    if {!$loads} {
      odb::dbNet_destroy $tied
      foreach tie $ties {
        set used 0
        foreach iterm [$tie getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
    }
  }
  incr lockup_count $lockups
}
close $report
global_connect
puts "Scan chains stitched: $chains, [llength $flops] flip-flops, $lockup_count lockup latches"
