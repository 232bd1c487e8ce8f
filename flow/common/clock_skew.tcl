# EARLY GATED BRANCHES
# The tree builder places a clock gate's registers up to 0.2 ns before the mean arrival of
# the clock, which the port budgets count from. Such a gate gets a clock buffer ahead of its
# clock pin, so its registers move towards the mean, and its enable, which comes from the
# presence inputs through the window controller, gains the same time.
set block [ord::get_db_block]
set early_limit $::env(EVB_CLOCK_EARLY_LIMIT)

proc branch_registers {net} {
  set registers {}
  if {$net eq "NULL"} {
    return $registers
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match *__clkbuf_* [[$inst getMaster] getName]]} {
      lappend registers {*}[branch_registers [[$inst findITerm X] getNet]]
    } else {
      lappend registers $iterm
    }
  }
  return $registers
}

proc clock_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Mean arrival at the core registers
set total 0.0
set count 0
foreach inst [$block getInsts] {
  if {![regexp {__s?df} [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins "[$inst getName]/CLK"]
  if {"clk" in [lmap clock [get_property $pin clocks] {get_property $clock full_name}]} {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
}
set mean [expr {$total / $count}]

set delayed 0
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set registers [branch_registers [[$inst findITerm GCLK] getNet]]
  if {![llength $registers]} {
    continue
  }
  set latest -1e9
  foreach iterm $registers {
    set latest [expr {max($latest, [clock_arrival $iterm])}]
  }
  if {$latest > $mean - $early_limit} {
    continue
  }
  set clock_pin [get_pins "[$inst getName]/CLK"]
  set location [$inst getLocation]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -net [[[$inst findITerm CLK] getNet] getName] \
    -load_pins $clock_pin -location [list [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]] \
    -buffer_name "[$inst getName]_clock_delay"
  puts [format "clock_skew: %s registers at most %.3f ns against a mean of %.3f, clock delayed" [$inst getName] $latest $mean]
  incr delayed
}
puts "clock_skew: $delayed clock gates delayed"

# LATE GATED BRANCHES
# A gate whose registers lie more than the limit after the mean, and whose clock comes from
# one of the builder's delay buffers, takes its clock from that buffer's input instead. The
# buffer goes if it then drives nothing.
set late_limit $::env(EVB_CLOCK_LATE_LIMIT)
set advanced 0
foreach inst [$block getInsts] {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set registers [branch_registers [[$inst findITerm GCLK] getNet]]
  if {![llength $registers]} {
    continue
  }
  set latest -1e9
  foreach iterm $registers {
    set latest [expr {max($latest, [clock_arrival $iterm])}]
  }
  if {$latest < $mean + $late_limit} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  set clock_net [$clock_iterm getNet]
  set driver ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} {
    continue
  }
  $clock_iterm disconnect
  $clock_iterm connect [[$driver findITerm A] getNet]
  set loads 0
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $clock_net
  }
  puts [format "clock_skew: %s registers at up to %.3f ns against a mean of %.3f, clock taken one buffer earlier" [$inst getName] $latest $mean]
  incr advanced
}
puts "clock_skew: $advanced clock gates advanced"

# LATE REGISTER LEAVES
# Late leaves of the register tree mostly share one parent buffer that drives a dozen or
# more leaf buffers across a corner of the band. That parent is split like a spread net,
# which halves its load.
set parents [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set latest -1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {__s?df} [[[$iterm getInst] getMaster] getName]]} {
      set latest [expr {max($latest, [clock_arrival $iterm])}]
    }
  }
  if {$driver eq "" || $latest < $mean + $late_limit || ![string match *__clkbuf_* [[$driver getMaster] getName]]} {
    continue
  }
  set parent [[$driver findITerm A] getNet]
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal] && [string match *__clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
      dict set parents [$parent getName] $parent
    }
  }
}
dict for {name parent} $parents {
  puts "clock_skew: [split_clock_net $parent] shares the leaves of $name"
}
puts "clock_skew: [dict size $parents] parents of late leaves split"
