set out $::env(SCAN_OUT)
set chains 12

# LINK
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_verilog $::env(SCAN_TOP_NETLIST)
read_verilog $::env(SCAN_BAND_NETLIST)
if {![link_design evb_top]} {
  puts "FAIL link: evb_top does not link"
  exit 1
}

proc cell_name {pin} {
  return [[[$pin instance] cell] name]
}

# Loads of a driver pin: top-level output ports and leaf input pins, across the hierarchy
proc loads {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        lappend found [$edge to_pin]
      }
    }
    $edges finish
  }
  return $found
}

# The next stage of a chain from a driver pin: a scan flip-flop's SCD, a lockup latch's
# D or a scan_out port, looked for through buffers and inverters. A flip-flop that also
# drives a functional port (ring_dout, evt_first) has that port as a plain load.
proc next_stage {pin inverted} {
  set found {}
  foreach load [loads $pin] {
    if {[$load is_top_level_port]} {
      if {[string match {scan_out\[*} [get_full_name $load]]} {
        lappend found [list port $load $inverted]
      }
      continue
    }
    set cell [cell_name $load]
    set port [$load port_name]
    if {$port eq "SCD"} {
      lappend found [list flop $load $inverted]
    } elseif {[regexp {__dlx[a-z]*_} $cell] && $port eq "D"} {
      lappend found [list latch $load $inverted]
    } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)[a-z0-9]*_\d+$} $cell]} {
      lappend found {*}[next_stage [[$load instance] find_pin X] $inverted]
    } elseif {[regexp {__(inv|clkinv)[a-z]*_\d+$} $cell]} {
      lappend found {*}[next_stage [[$load instance] find_pin Y] [expr {!$inverted}]]
    }
  }
  return $found
}

# TRACE
set lengths {}
set inversions {}
set failures 0
set report [open $out/chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set pin [sta::find_pin "scan_in\[$chain\]"]
  set flops 0
  set latches 0
  set inverted 0
  set bands {}
  set ending ""
  while {$pin ne "NULL" && $pin ne ""} {
    set stages [next_stage $pin $inverted]
    if {[llength $stages] != 1} {
      set ending "[llength $stages] next stages after [get_full_name $pin]"
      break
    }
    lassign [lindex $stages 0] kind load inverted
    if {$kind eq "port"} {
      set ending [get_full_name $load]
      break
    }
    set instance [$load instance]
    if {[regexp {^(u_band\d)/} [get_full_name $instance] -> band] && $band ni $bands} {
      lappend bands $band
    }
    if {$kind eq "flop"} {
      incr flops
      set pin [$instance find_pin Q]
    } else {
      incr latches
      set pin [$instance find_pin Q]
    }
    if {$flops + $latches > 100000} {
      set ending "a loop"
      break
    }
  }
  set ok [expr {$ending eq "scan_out\[$chain\]" && $flops > 0}]
  if {!$ok} {
    incr failures
  }
  set line [format "%s chain %d: scan_in\[%d\] to %s, %d flip-flops, %d lockup latches, %s, in %s" \
    [expr {$ok ? "PASS" : "FAIL"}] $chain $chain [expr {$ending eq "" ? "nothing" : $ending}] $flops $latches \
    [expr {$inverted ? "inverted" : "not inverted"}] [expr {[llength $bands] ? [join $bands {, }] : "the top"}]]
  puts $line
  puts $report $line
  lappend lengths $flops
  lappend inversions $inverted
}
close $report

# TESTBENCH PARAMETERS
# A function rather than an array parameter, which Icarus does not take
set header [open $out/chains.svh w]
puts $header "localparam int CHAINS = $chains;"
puts $header "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
puts $header "localparam logic \[CHAINS-1:0\] INVERTED = $chains'b[join [lreverse $inversions] {}];"
puts $header "function automatic int chain_length(input int chain);"
puts $header "  case (chain)"
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $header "    $chain: return [lindex $lengths $chain];"
}
puts $header "    default: return 0;"
puts $header "  endcase"
puts $header "endfunction"
close $header
exit [expr {$failures ? 1 : 0}]
