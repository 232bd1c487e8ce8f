# CLOCK MUX AT THE ROOT
# The tree builder treats a clock mux input as one more sink of the clock and hangs it at
# the end of a chain of delay buffers. In shift mode, where the mux passes clk, the
# registers behind it then get the whole clk tree and their own tree after it, about
# 4 ns late at the slow corner. Each such input is moved onto the clock's root net, and
# buffers that then drive nothing are removed. Each mux input on a port net then gets a
# clock buffer beside the pin, which drives the long wire to the mux, so both inputs see
# the same delay and the port drives no more than its budgeted load.
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

foreach inst [$block getInsts] {
  if {![string match $::env(EVB_CLOCK_MUX_ROOT) [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set root $net
    while {![llength [$root getBTerms]]} {
      set driver [net_driver $root]
      if {$driver eq "" || ![regexp {__clk(buf|dlybuf)} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set root [[[$driver getInst] findITerm A] getNet]
    }
    if {$root eq $net || ![llength [$root getBTerms]]} {
      continue
    }
    $iterm disconnect
    $iterm connect $root
    puts "clock_mux_root: [$inst getName]/[[$iterm getMTerm] getName] moved from [$net getName] to [$root getName]"

    # Orphaned delay buffers
    while {$net ne $root} {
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
      set buffer [$driver getInst]
      set upstream [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      set net $upstream
    }
  }
}

# PORT BUFFERS FOR THE MUX INPUTS
# Made in odb directly, because the resizer's buffer insertion refuses to run on the
# parasitics left from before the edits above.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
foreach inst [$block getInsts] {
  if {![string match $::env(EVB_CLOCK_MUX_ROOT) [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set port_net [$iterm getNet]
    set ports [$port_net getBTerms]
    if {![llength $ports]} {
      continue
    }
    set port [lindex $ports 0]
    set buffer [odb::dbInst_create $block $buffer_master "[$port getName]_mux_buffer"]
    set buffered_net [odb::dbNet_create $block "[$port getName]_mux"]
    $buffered_net setSigType CLOCK
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $buffered_net
    $iterm disconnect
    $iterm connect $buffered_net
    set box [$port getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 10 * $dbu}]
    $buffer setPlacementStatus PLACED
    puts "clock_mux_root: [$inst getName]/[[$iterm getMTerm] getName] fed by a buffer at the [$port getName] pin"
  }
}
global_connect
