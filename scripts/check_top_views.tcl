set side $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
file mkdir [file dirname $out]
set results [open $out w]

proc record {args} {
  puts $::results [join $args " "]
  flush $::results
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# PORT GROUPS
# Budgets as in the top's functional constraints: maximum and minimum external delay
# against the clock arrival at the reference register, in ns.
set groups {
  hit       input  clk      5.0 0.5 {hit_valid[*] hit_time[*] hit_energy[*]}
  evt_ready input  clk      5.6 0.5 {evt_ready}
  rst_n     input  clk      5.0 0.5 {rst_n}
  ring_in   input  ring_clk 20.0 0.5 {ring_rst_n ring_din ring_shift ring_update ring_capture}
  evt_out   output clk      5.6 0.0 {evt_data[*] evt_valid evt_first}
  ring_dout output ring_clk 20.0 0.0 {ring_dout}
}
set clocks {clk 12.5 ring_clk 50.0}

# Worst setup and hold slack of a group, on checks and output delays against the group's
# own clock. Crossings under set_max_delay have no arc in a view and are left out.
proc group_slacks {name direction clock ports} {
  set side_arg [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach check {setup hold} delay {max min} {
    set worst ""
    foreach path_end [find_timing_paths $side_arg [get_ports $ports] -path_delay $delay \
                        -group_path_count 50 -endpoint_path_count 1] {
      if {[$path_end is_path_delay] || [$path_end is_unconstrained]} {
        continue
      }
      if {[get_name [$path_end target_clk]] ne $clock} {
        continue
      }
      if {$worst eq "" || [$path_end slack] < [$worst slack]} {
        set worst $path_end
      }
    }
    if {$worst eq ""} {
      record slack $name $check none
      continue
    }
    set end_pin [get_full_name [[$worst path] pin]]
    set start_pin [get_full_name [[[$worst path] start_path] pin]]
    record slack $name $check [ns [$worst slack]] $start_pin $end_pin
  }
}

# The budgets count from the register that the constraints chose in the flat session,
# which neither the view nor the band views contain, so its latency is added to each.
proc set_budgets {groups} {
  set channel [open $::env(CHECK_FLAT_RESULTS)]
  set latency {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^latency (\S+) (max|min) (\S+)} $line -> clock delay value]} {
      dict set latency $clock $delay $value
    }
  }
  close $channel
  foreach {name direction clock late early ports} $groups {
    if {![dict exists $latency $clock max] || ![dict exists $latency $clock min]} {
      error "no reference latency of $clock in $::env(CHECK_FLAT_RESULTS)"
    }
    set late_latency [dict get $latency $clock max]
    set early_latency [dict get $latency $clock min]
    if {$direction eq "input"} {
      set_input_delay -clock $clock -max [expr {$late + $late_latency}] [get_ports $ports]
      set_input_delay -clock $clock -min [expr {$early + $early_latency}] [get_ports $ports]
    } else {
      set_output_delay -clock $clock -max [expr {$late - $late_latency}] [get_ports $ports]
      set_output_delay -clock $clock -min [expr {$early - $early_latency}] [get_ports $ports]
    }
  }
}

# The reference register of each clock, as the check of the SDCs read it
proc reference {clock} {
  set channel [open $::env(CHECK_REFERENCES)]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    if {[lindex $line 0] eq "reference" && [lindex $line 1] eq [file tail $::env(CHECK_SDC)]
        && [lindex $line 2] eq $clock} {
      set pin [sta::find_pin [lindex $line 3]]
      if {$pin eq "NULL" || $pin eq ""} {
        error "no pin [lindex $line 3] in the flat layout"
      }
      return $pin
    }
  }
  error "no reference register of $clock in $::env(CHECK_REFERENCES)"
}

proc arrival {pin delay} {
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $delay]
  return [$path arrival]
}

if {$side eq "flat"} {
  # FLAT LAYOUT
  set kit $::env(PDK_ROOT)/sky130A/libs.ref
  read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty $::env(CHECK_SRAM_LIB)
  read_verilog $::env(CHECK_TOP_NETLIST)
  read_verilog $::env(CHECK_BAND_NETLIST)
  link_design evb_top
  read_spef $::env(CHECK_TOP_SPEF)
  foreach k {0 1 2 3} {
    read_spef -path u_band$k $::env(CHECK_BAND_SPEF)
  }
  read_sdc $::env(CHECK_SDC)

  # FLAT TIMING REPORTS
  # Each path in the reports of flat timing at this corner is timed again here, so that
  # this session is known to read the layout as flat timing does. Flat timing counts the
  # port delays from a register that it chose in the whole layout, and the hand-off from
  # one of the top's own, so each slack is moved by the difference of their arrivals.
  if {$::env(CHECK_FLAT_PATHS) ne ""} {
    foreach report {12_inputs.rpt 13_outputs.rpt} {
      set channel [open $::env(CHECK_FLAT_PATHS)/$report]
      set text [read $channel]
      close $channel
      set start ""
      set end ""
      set delay ""
      set clock ""
      set row ""
      set old_reference ""
      set direction ""
      foreach line [split $text "\n"] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} {
          set old_reference ""
          set direction ""
        }
        regexp {^Endpoint: (\S+)} $line -> end
        regexp {^Path Type: (max|min)} $line -> delay
        regexp {port clocked by (\S+)\)} $line -> clock
        if {[regexp {\s[v^] (\S+) \(\S+\)$} $line -> pin]} {
          set row $pin
        } elseif {[regexp {(input|output) external delay$} $line -> direction]} {
          set old_reference $row
        } elseif {![regexp {clock (uncertainty|reconvergence pessimism)$} $line]} {
          set row ""
        }
        if {![regexp {^\s+(-?[0-9.]+)\s+slack} $line -> reported]} {
          continue
        }
        set objects {}
        foreach name [list $start $end] {
          set object [sta::find_pin $name]
          if {$object eq "NULL" || $object eq ""} {
            set object [sta::find_instance $name]
          }
          if {$object eq "NULL" || $object eq ""} {
            set object [get_ports -quiet $name]
          }
          lappend objects $object
        }
        if {"" in $objects || "NULL" in $objects} {
          record reproduced $report $delay $start $end reported $reported found none
          continue
        }
        set path_end [find_timing_paths -from [lindex $objects 0] -to [lindex $objects 1] -path_delay $delay]
        if {![llength $path_end]} {
          record reproduced $report $delay $start $end reported $reported found none
          continue
        }
        # The path is gone once the arrivals below are searched.
        set slack [$path_end slack]
        set shift 0.0
        if {$old_reference ne ""} {
          set shift [expr {[arrival [reference $clock] $delay] - [arrival [sta::find_pin $old_reference] $delay]}]
        }
        # A later reference lowers an input's setup slack and raises its hold slack, and
        # the reverse at an output.
        set sign [expr {($direction eq "input") == ($delay eq "max") ? 1 : -1}]
        set found [ns [expr {$slack + $sign * $shift}]]
        record reproduced $report $delay $start $end reported $reported found $found shift [ns $shift]
      }
    }
  }

  # REFERENCE LATENCY
  # The budgets count from the clock arrival at the register that the hand-off's SDC
  # names (late arrival for maximum delays, early for minimum).
  foreach clock {clk ring_clk} {
    set pin [reference $clock]
    foreach delay {max min} {
      record latency $clock $delay [ns [arrival $pin $delay]] [get_full_name $pin]
    }
  }
} elseif {$side eq "bands"} {
  # TOP ON THE BAND VIEWS
  # The top as its own flow and sign-off see it, with the bands by their Liberty views.
  # Against the flat session it shows what the band views give up, and against the
  # chip what the top's own view gives up.
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty $::env(CHECK_BAND_VIEW)
  read_liberty $::env(CHECK_SRAM_LIB)
  read_verilog $::env(CHECK_TOP_NETLIST)
  link_design evb_top
  read_spef $::env(CHECK_TOP_SPEF)
  foreach command {set_input_delay set_output_delay} {
    rename $command check_$command
    proc $command {args} {}
  }
  read_sdc $::env(CHECK_SDC)
  foreach command {set_input_delay set_output_delay} {
    rename $command {}
    rename check_$command $command
  }
  set_budgets $groups
} else {
  # CHIP AROUND THE VIEW
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty $::env(CHECK_VIEW)
  set cell [get_lib_cells -quiet */evb_top]
  if {![llength $cell]} {
    error "no cell evb_top in $::env(CHECK_VIEW)"
  }

  set names {}
  set declarations {}
  set connections {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set name [get_name $port]
    set direction [get_property $port direction]
    if {$name in {VDD VSS} || $direction ni {input output}} {
      continue
    }
    set range ""
    if {[$port is_bus]} {
      set members [$port member_iterator]
      set bits {}
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [get_name [$members next]] -> bit
        lappend bits $bit
      }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  $iterator finish

  set chip_path [file rootname $out].v
  set channel [open $chip_path w]
  puts $channel "module chip ([join $names {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  evb_top u_top ("
  puts $channel [join $connections ",\n"]
  puts $channel "  );"
  puts $channel "endmodule"
  close $channel
  read_verilog $chip_path
  link_design chip

  # CHIP CONSTRAINTS
  # Port electricals and derates as the top was signed off with. The derates also give
  # the late and early clock-to-output from the view's nominal one.
  foreach {clock period} $clocks {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_clock_uncertainty -setup 0.4 [all_clocks]
  set_clock_uncertainty -hold 0.05 [all_clocks]
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
  set_load 0.010 [all_outputs]
  set_budgets $groups
}

# SLACK BY GROUP
foreach {name direction clock late early ports} $groups {
  group_slacks $name $direction $clock $ports
}
record done
close $results
