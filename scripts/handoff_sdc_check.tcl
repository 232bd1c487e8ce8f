lassign $argv results
set paths [lrange $argv 1 end]

# SDC COMMANDS
set objects {get_cells get_clocks get_lib_cells get_lib_pins get_libs get_nets get_pins get_ports
  all_clocks all_inputs all_outputs all_registers current_design list}
set commands {create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups
  set_clock_latency set_clock_sense set_sense set_clock_transition set_clock_uncertainty set_data_check
  set_disable_timing set_false_path set_ideal_latency set_ideal_network set_ideal_transition
  set_input_delay set_max_delay set_max_time_borrow set_min_delay set_multicycle_path set_output_delay
  set_propagated_clock set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition
  set_load set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout
  set_max_transition set_min_capacitance set_operating_conditions set_port_fanout_number set_resistance
  set_timing_derate set_voltage set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
  set_wire_load_selection_group set_units set_hierarchy_separator current_instance}
set exceptions {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis
  set_disable_timing set_clock_groups set_logic_one set_logic_zero set_logic_dc set_sense set_clock_sense}

# Objects stand for their names.
proc object {kind args} {
  return [lindex $args end]
}

proc command {name args} {
  if {$name in {set_input_delay set_output_delay}} {
    set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
    set at [lsearch -exact $args -reference_pin]
    set reference [expr {$at < 0 ? "edge" : [lindex $args $at+1]}]
    dict incr ::delays [list $clock $reference]
  }
  return ""
}

proc unknown_command {name args} {
  switch -- $name {
    source - include - read_sdc { error "$name reads another file" }
    proc { error "defines the procedure [lindex $args 0]" }
    set { error "sets the Tcl variable [lindex $args 0]" }
    default { error "$name is no SDC command" }
  }
}

proc reader {} {
  set interp [interp create]
  foreach name [$interp eval {info globals}] {
    $interp eval [list unset $name]
  }
  foreach name [$interp eval {info commands}] {
    $interp hide $name
  }
  foreach space [$interp invokehidden namespace children ::] {
    $interp invokehidden namespace delete $space
  }
  $interp alias unknown unknown_command
  foreach name $::objects {
    $interp alias $name object $name
  }
  foreach name $::commands {
    $interp alias $name command $name
  }
  return $interp
}

# ONE FILE
# Each command is run in an interpreter that knows the SDC commands alone, with no
# variable and no other file, so anything that the file takes from elsewhere stops it.
proc check {path} {
  set ::delays {}
  set name [file tail $path]
  if {![file readable $path]} {
    return [list 0 "$name is missing ($path)"]
  }
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set interp [reader]
  set text ""
  set first 0
  set above ""
  set count 0
  set reasons 0
  set problem ""
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {$text eq ""} {
      set first [expr {$index + 1}]
      if {[regexp {^\s*(#.*)?$} $line -> comment]} {
        set above [string trim [string trimleft $comment #]]
        if {[regexp {^(#+|Created by write_sdc|Timing Constraints|Environment|Design Rules)$} $above]} {
          set above ""
        }
        continue
      }
    }
    append text $line "\n"
    if {![info complete $text]} {
      continue
    }
    set word [lindex [regexp -inline {^\s*(\S+)} $text] 1]
    if {$word eq "set" && [regexp {^\s*set\s+sdc_version\s+[0-9.]+\s*$} $text]} {
      set text ""
      continue
    }
    if {[catch {$interp eval $text} message]} {
      if {[regexp {^can't read "([^"]*)"} $message -> variable]} {
        set message "reads the Tcl variable $variable"
      }
      set problem "line $first: $message"
      break
    }
    incr count
    if {$word in $::exceptions} {
      if {$above eq ""} {
        set problem "line $first: $word has no comment right above it"
        break
      }
      incr reasons
    }
    set text ""
    set above ""
  }
  interp delete $interp
  if {$problem eq "" && $text ne ""} {
    set problem "line $first: the last command is not complete"
  }
  if {$problem eq "" && $count == 0} {
    set problem "no command read"
  }
  if {$problem ne ""} {
    return [list 0 "$name $problem"]
  }

  # Every port delay counts from one register of its clock.
  set pins {}
  dict for {key number} $::delays {
    lassign $key clock reference
    if {$reference eq "edge"} {
      return [list 0 "$name: $number port delays on $clock count from the clock edge, not from a register"]
    }
    dict lappend pins $clock $reference
  }
  set notes {}
  dict for {clock names} $pins {
    if {[llength $names] != 1} {
      return [list 0 "$name: port delays on $clock count from [llength $names] registers: [join $names {, }]"]
    }
    puts $::channel "reference $name $clock [lindex $names 0]"
    lappend notes "$clock from [lindex $names 0]"
  }
  return [list 1 "$name: $count commands, $reasons exceptions each with its reason, port delays on\
    [join $notes {, and on }]"]
}

set channel [open $results w]
set failed 0
foreach path $paths {
  lassign [check $path] ok line
  puts "[expr {$ok ? "PASS" : "FAIL"}] sdc $line"
  if {!$ok} {
    set failed 1
  }
}
close $channel
if {![llength $paths]} {
  puts "FAIL sdc: no file named"
  set failed 1
}
exit $failed
