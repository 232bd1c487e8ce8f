# RING CLOCK MUX TAP
# In shift mode the ring registers take clk through the ring clock mux. The tree builder
# treats the mux input as one more register and hangs it at the end of a chain of delay
# buffers, so the ring registers came 4.8 ns after the top's mean at the slow corner and
# shift hold missed by 4.6 ns. The input is fed instead from the net on its way up to
# the root whose arrival, plus the mux and the ring tree behind it, comes nearest the top
# registers' mean at the slow corner. Buffers that then drive nothing are removed.
set block [ord::get_db_block]
set mux [$block findInst $::env(EVB_RING_CLOCK_MUX)]
if {$mux eq "NULL"} {
  utl::error FLW 951 "no ring clock mux $::env(EVB_RING_CLOCK_MUX)"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc slow_arrival {pin_name clock} {
  sta::worst_slack_cmd max
  set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise 1]
  if {![dict exists $found $clock]} {
    utl::error FLW 952 "$clock does not reach $pin_name"
  }
  set corner [lsearch -inline -glob [dict keys [dict get $found $clock]] *slow*]
  return [sta::time_sta_ui [dict get $found $clock $corner]]
}

proc slow_mean {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set corner [lsearch -inline -glob [dict keys $means] *slow*]
  if {$corner eq ""} {
    utl::error FLW 953 "no slow-corner arrival for $clock"
  }
  return [sta::time_sta_ui [dict get $means $corner]]
}

estimate_parasitics -placement

# Both inputs, each with the chain of clock buffers up to its port
set clk_input ""
set ring_input ""
foreach iterm [$mux getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  set chain [list [$iterm getNet]]
  set net [$iterm getNet]
  while {![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {__(clkbuf_|clkdlybuf|buf_)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend chain $net
  }
  if {![llength [$net getBTerms]]} {
    set driver [net_driver $net]
    puts "ring_clock_tap: [[$iterm getMTerm] getName] traced to [$net getName], driven by [expr {$driver eq {} ? {nothing} : [[[$driver getInst] getMaster] getName]}]"
    continue
  }
  set port [[lindex [$net getBTerms] 0] getName]
  if {$port eq "clk"} {
    set clk_input $iterm
    set clk_chain $chain
  } elseif {$port eq "ring_clk"} {
    set ring_input $iterm
  }
}
if {$clk_input eq "" || $ring_input eq ""} {
  utl::error FLW 954 "the ring clock mux inputs do not trace back to clk and ring_clk through clock buffers"
}

# The ring tree's own delay, from the mux input to the ring registers, as ring_clk sees it
set mux_name [$mux getName]
set ring_pin "$mux_name/[[$ring_input getMTerm] getName]"
set clk_pin "$mux_name/[[$clk_input getMTerm] getName]"
set behind [expr {[slow_mean ring_clk] - [slow_arrival $ring_pin ring_clk]}]
set before [slow_arrival $clk_pin clk]

# TAP BUFFER
# A clock buffer beside the mux drives its clk input, so that a tap high up the tree
# does not hang a long wire on the mux pin. The buffer's input is tried on each net of
# the chain that a strong clock buffer drives, and the net that brings the ring
# registers nearest the mean is kept. The mean is measured again at each try, because
# the long wire slows the net it hangs on: on the output of the trunk's delay cell it
# moved every top register 1 ns later. The port net and the split net, which feed the
# band trunk, are left out, so the bands keep their balance.
set mean [slow_mean clk]
puts [format "ring_clock_tap: ring tree %.3f ns behind the mux, top mean %.3f ns, %s at %.3f ns" \
  $behind $mean $clk_pin $before]
set db [ord::get_db]
set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_8] ring_clock_tap_buffer]
set tap_net [odb::dbNet_create $block ring_clock_tap]
$tap_net setSigType CLOCK
set mux_box [$mux getBBox]
$buffer setLocation [$mux_box xMin] [$mux_box yMin]
$buffer setPlacementStatus PLACED
set old_net [$clk_input getNet]
$clk_input disconnect
$clk_input connect $tap_net
[$buffer findITerm X] connect $tap_net
global_connect

set best ""
foreach net $clk_chain {
  set driver [net_driver $net]
  if {$driver eq "" || [$net getName] eq "clock_split"
      || ![regexp {__clkbuf_(4|8|16)$} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  estimate_parasitics -placement
  set expected [expr {[slow_arrival $clk_pin clk] + $behind}]
  set trial_mean [slow_mean clk]
  if {$best eq "" || abs($expected - $trial_mean) < abs($best_expected - $best_mean)} {
    set best $net
    set best_expected $expected
    set best_mean $trial_mean
  }
}
if {$best eq ""} {
  utl::error FLW 955 "no net of the clk chain is driven by a strong clock buffer"
}
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $best
puts [format "ring_clock_tap: %s fed from %s through ring_clock_tap_buffer, ring registers expected at %.3f ns in shift mode, top mean %.3f ns" \
  $clk_pin [$best getName] $best_expected $best_mean]

# Orphaned delay buffers
set net $old_net
while {$net ne $best} {
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      incr loads
    }
  }
  set driver [net_driver $net]
  if {$loads || $driver eq ""} {
    break
  }
  set upstream [[[$driver getInst] findITerm A] getNet]
  odb::dbInst_destroy [$driver getInst]
  odb::dbNet_destroy $net
  set net $upstream
}
global_connect
estimate_parasitics -placement
