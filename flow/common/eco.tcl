source $::env(SCRIPTS_DIR)/load.tcl
set spef $::env(OBJECTS_DIR)/5_4_eco_routed.spef

if {$::env(EVB_ECO_STEP) eq "extract"} {
  # EXTRACTION
  # Extraction runs in a session of its own. OpenRCX reorders the wires of every net it
  # extracts and joins their ends to the pins with short diagonal jogs, which the
  # detailed router then refuses (DRT-1010) on nets that the repair never touched.
  load_design 5_3_fillcell.odb 5_1_grt.sdc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

# REPAIR ON THE ROUTED DATABASE
# Repair reads the extracted loads and buffers or upsizes the drivers of the few nets
# that routing or its antenna diodes took over a limit. Only the nets whose pins changed
# or moved are routed again.
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
read_spef $spef
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Cells and their places, and each net's pins, before the repair
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set before_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before_nets [$net getName] [net_pins $net]
  }
}

remove_fillers
global_route -start_incremental

# LATE GATED BRANCHES
# Sign-off holds registers on port paths to 0.3 ns from the mean clock arrival. On the
# routed band the window check's flags, which launch the adjacency outputs, came out
# 0.34 ns after the mean behind two of the tree builder's delay buffers, where the
# estimate before routing had seen less than the tree stage's limit of 0.2 ns. A gate
# whose registers lie more than the limit after the mean on the extracted wires takes its
# clock from the input of the delay buffer ahead of it, as the tree stage does. A level
# that wants this step sets the limit (EVB_ECO_LATE_GATE_LIMIT).
if {[info exists ::env(EVB_ECO_LATE_GATE_LIMIT)]} {
  proc gated_registers {net} {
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
        lappend registers {*}[gated_registers [[$inst findITerm X] getNet]]
      } else {
        lappend registers [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
    return $registers
  }
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[regexp {__s?df} [[$inst getMaster] getName]]} {
      set pin [get_pins "[$inst getName]/CLK"]
      if {"clk" in [lmap clock [get_property $pin clocks] {get_property $clock full_name}]} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach inst [$block getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
      continue
    }
    set latest -1e9
    foreach pin [gated_registers [[$inst findITerm GCLK] getNet]] {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    if {$latest < $mean + $::env(EVB_ECO_LATE_GATE_LIMIT)} {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    set clock_net [$clock_iterm getNet]
    set driver_iterm [$clock_net getFirstOutput]
    set driver [expr {$driver_iterm eq "NULL" ? "" : [$driver_iterm getInst]}]
    if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} {
      puts [format "eco: %s registers at up to %.3f ns against a mean of %.3f, no delay buffer ahead, left" \
        [$inst getName] $latest $mean]
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect [[$driver findITerm A] getNet]
    puts [format "eco: %s registers at up to %.3f ns against a mean of %.3f, clock taken ahead of %s" \
      [$inst getName] $latest $mean [$driver getName]]
    if {[llength [$clock_net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $clock_net
    }
  }
}

# ELECTRICAL REPAIR
# Buffers under x4 are left out. Repair otherwise split the slot gates' enable net (79 fF
# on an o31ai_4 that may drive 86 fF) behind a clkbuf_1, and then a clkbuf_2, which cost
# 0.58 and 0.28 ns of setup on the band's tightest path. Kept out of repair, the same net
# read 91 fF in sign-off after routing.
set_dont_use [concat $::env(DONT_USE_CELLS) sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 \
  sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2]

# Repair leaves nets alone that case analysis holds constant, but sign-off still holds
# them to the slew limit, and the top's test_mode net runs 2 mm along the south channel
# to band 0 (1.545 ns in top sign-off run 5). A level names such ports with their values
# (EVB_ECO_STATIC_PORTS), and their case is lifted while repair runs.
set static_ports [expr {[info exists ::env(EVB_ECO_STATIC_PORTS)] ? $::env(EVB_ECO_STATIC_PORTS) : {}}]
foreach {port value} $static_ports {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $::env(EVB_ECO_SLEW_MARGIN) -cap_margin $::env(EVB_ECO_CAP_MARGIN) -verbose
foreach {port value} $static_ports {
  set_case_analysis $value [get_ports $port]
}

# Setup on the repaired nets, with the margin that the flow keeps before routing, since
# sign-off's slow corner reads the tightest paths about 0.28 ns slower than the flow's
# extraction. New nets get placement estimates, and nets that repair split keep their
# extracted loads, which overstates them.
estimate_parasitics -placement
read_spef $spef
set setup_margin [expr {[info exists ::env(EVB_ECO_SETUP_MARGIN)] ? $::env(EVB_ECO_SETUP_MARGIN) : 0.3}]
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin 0.02 -verbose
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Only new and resized cells move in legalization
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets to route again: new nets, nets whose pins changed, and every net on a new, resized
# or moved cell, whose pins now lie elsewhere
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 1] ne [$inst getLocation]
      && $inst ni $changed} {
    lappend changed $inst
    incr moved
  }
}
set reroute {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set reroute $name $net
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
    }
  }
}
# Nets of pins that stopped an earlier attempt
set access_file $::env(RESULTS_DIR)/5_4_eco_access.txt
if {[file exists $access_file]} {
  set file [open $access_file]
  foreach pin [split [string trim [read $file]] "\n"] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]}]
    if {$net eq "NULL"} {
      error "eco: no net on $pin, named in $access_file"
    }
    dict set reroute [$net getName] $net
  }
  close $file
}
foreach net [dict values $reroute] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] new, resized or moved cells ($moved moved that were not changed), [dict size $reroute] nets to route again"

global_route -end_incremental

# DETAILED ROUTE
# The router can stop on a pin without an access point (DRT-1231) on a net that the
# repair never touched, as a register's RESET_B did in the band. Such a pin is written to
# a file and the stage stops. The next attempt, in a new session (flow.mk), destroys the
# wires of that pin's net with the others, so that the router reaches the pin afresh.
proc route_eco {} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    if {[regexp {Pin (\S+) does not have access point} $text -> pin]} {
      set file [open $::env(RESULTS_DIR)/5_4_eco_access.txt a]
      puts $file $pin
      close $file
      puts "eco: $pin has no access point, so the next attempt routes its net again"
    }
    error $message
  }
}
route_eco

# Antennas, as the flow's routing stage handles them
set rounds 0
while {[check_antennas] && $rounds < 5} {
  repair_antennas
  route_eco
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "eco: the band has unrouted nets"
}
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
