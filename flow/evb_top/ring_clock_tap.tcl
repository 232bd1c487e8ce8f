# RING CLOCK MUX TAP
# In shift mode the ring registers take clk through the ring clock mux. The tree builder
# treats the mux input as one more register and hangs it at the end of a chain of delay
# buffers, so the ring registers came 4.8 ns after the top's mean at the slow corner and
# shift hold missed by 4.6 ns. The input is fed instead from the net on its way up to
# the root that brings the ring registers nearest the other registers in shift mode, at
# the slow corner. Buffers that then drive nothing are removed.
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

# SHIFT-MODE ARRIVALS
# The ring registers are those that ring_clk reaches in the functional mode. With
# test_mode held at 1 the mux passes clk, and the mean arrival of clk at those registers
# and at all others is read directly. An estimate from the ring tree's delay behind the
# mux missed by 1 ns, because the mux switched faster from the local tap buffer than
# from the long ring_clk wire.
lassign [::clock_arrival::measure ring_clk] name ring_latencies ring_means
set ring_names [lmap pin [dict keys $ring_latencies] {sta::get_full_name $pin}]
if {![llength $ring_names]} {
  utl::error FLW 956 "ring_clk reaches no register"
}
set test_mode [get_ports test_mode]

proc shift_means {ring_names test_mode} {
  set_case_analysis 1 $test_mode
  lassign [::clock_arrival::measure clk] name latencies means
  set ring {}
  set core {}
  dict for {pin corners} $latencies {
    set corner [lsearch -inline -glob [dict keys $corners] *slow*]
    set time [sta::time_sta_ui [dict get $corners $corner]]
    if {[sta::get_full_name $pin] in $ring_names} {
      lappend ring $time
    } else {
      lappend core $time
    }
  }
  set_case_analysis 0 $test_mode
  if {![llength $ring] || ![llength $core]} {
    utl::error FLW 957 "clk reaches [llength $ring] ring and [llength $core] core registers in shift mode"
  }
  return [list [expr {[tcl::mathop::+ {*}$ring] / [llength $ring]}] [expr {[tcl::mathop::+ {*}$core] / [llength $core]}]]
}

set clk_pin "[$mux getName]/[[$clk_input getMTerm] getName]"

# Each try is judged on global routes. With placement parasitics the long wire from a
# tap near the root to the mux read about 1.2 ns slower than it routed, and the ring
# registers came out that much early after routing (shift hold -0.43 ns at ss).
set_routing_layers -signal $::env(EVB_TAP_SIGNAL_LAYERS) -clock $::env(EVB_TAP_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(EVB_TAP_SIGNAL_LAYERS) 0.2
proc trial_parasitics {} {
  if {[catch {global_route -allow_congestion} message]} {
    utl::warn FLW 958 "global route for a tap trial failed ($message), placement parasitics used"
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
}
lassign [shift_means $ring_names $test_mode] ring_mean core_mean
puts [format "ring_clock_tap: in shift mode %d ring registers at %.3f ns, the others at %.3f ns" \
  [llength $ring_names] $ring_mean $core_mean]

# TAP BUFFER
# A clock buffer beside the mux drives its clk input, so that a tap high up the tree
# does not hang a long wire on the mux pin. The buffer's input is tried on each net of
# the chain that a strong clock buffer drives, and the net that brings the ring
# registers nearest the other registers in shift mode is kept. Both means are measured
# at each try, because the long wire slows the net it hangs on: on the output of the
# trunk's delay cell it moved every top register 1 ns later. The port net and the split
# net, which feed the band trunk, are left out, so the bands keep their balance.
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

# A first pass on placement parasitics ranks every net. Placement reads long wires slow,
# so a net's routed gap lies at or below its placement gap, and the four nets with the
# smallest gaps from -0.3 ns up are tried again on global routes.
proc try_tap {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}
set ranked {}
foreach net $clk_chain {
  set driver [net_driver $net]
  if {$driver eq "" || [$net getName] eq "clock_split"
      || ![regexp {__clkbuf_(4|8|16)$} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  try_tap $buffer $net
  estimate_parasitics -placement
  lassign [shift_means $ring_names $test_mode] expected trial_mean
  if {$expected - $trial_mean >= -0.3} {
    lappend ranked [list [expr {$expected - $trial_mean}] $net]
  }
}

set best ""
foreach entry [lrange [lsort -real -index 0 $ranked] 0 3] {
  lassign $entry placement_gap net
  try_tap $buffer $net
  trial_parasitics
  lassign [shift_means $ring_names $test_mode] expected trial_mean
  puts [format "ring_clock_tap: %s gives %+.3f ns on placement, %+.3f ns on global routes" [$net getName] \
    $placement_gap [expr {$expected - $trial_mean}]]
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
puts [format "ring_clock_tap: %s fed from %s through ring_clock_tap_buffer, in shift mode ring registers at %.3f ns, the others at %.3f ns" \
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
