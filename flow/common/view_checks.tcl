# MODEL CONSTRAINTS
set channel [open $view_lib]
set lines [split [read $channel] "\n"]
close $channel

set pin ""
set related ""
set kind ""
set edge ""
set model {}
set index 0
foreach line $lines {
  if {[regexp {^\s*pin\("?([^"\)]+)"?\)\s*\{} $line -> pin]} {
    set related ""
    set kind ""
  } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set related ""
    set kind ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> kind]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge]} {
    set header $index
  } elseif {[regexp {^\s*values\("([-0-9.eE]+)"\);} $line -> value] && $kind in {setup_rising hold_rising}} {
    dict set model [list $pin $related $kind $edge] [list $index $value $header]
  }
  incr index
}
if {![dict size $model]} {
  error "view_checks: no setup or hold constraint in $view_lib"
}

# CHECKS WITH DERATES
# write_timing_model leaves out set_timing_derate, so its constraints are nominal. Each
# input is timed here from an edge at its pin, on each clock the model relates it to,
# against every check (setup, hold, recovery, removal, clock gating) with the derates.
# Clock to output stays nominal, because the chip's own derates on the instance give its
# late and early values. Paths under set_max_delay end as no check and are left out.
# Without view_check_points, setup is measured at the slews that the view set, and hold
# follows with the data slews that view_hold_slews sets, where the view defines it, since
# a slower edge at an input delays its data and so hides hold misses. With
# view_check_points, setup and hold are both measured once at each of these data slews,
# which view_data_slews sets, and, with view_clock_points, at each of these clock slews,
# which view_clock_slews sets. Each check is then written as a table over the slew at the
# constrained pin (and the clock pin), which every placement of the view reads at its own.
proc measure_checks {path_delay target} {
  global model
  upvar #0 $target measured
  foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    set ports {}
    dict for {key entry} $model {
      if {[lindex $key 1] eq $clock_name} {
        lappend ports [lindex $key 0]
      }
    }
    set ports [lsort -unique $ports]
    if {![llength $ports]} {
      continue
    }
    set_input_delay 0 -clock $clock [get_ports $ports]
    foreach port $ports {
      foreach {edge from} {rise -rise_from fall -fall_from} {
        foreach path_end [find_timing_paths $from [get_ports $port] -path_delay $path_delay \
                            -group_path_count 100 -endpoint_path_count 1] {
          if {![$path_end is_check] || [$path_end is_path_delay]} {
            continue
          }
          set target_edge [$path_end target_clk_edge]
          if {[get_name [$target_edge clock]] ne $clock_name || [$target_edge transition] ni {rise ^}} {
            continue
          }
          set arrival [expr {[$path_end data_arrival_time] * 1e9}]
          set latency [expr {[$path_end target_clk_delay] * 1e9}]
          set margin [expr {[$path_end margin] * 1e9}]
          if {$path_delay eq "max"} {
            set key [list $port $clock_name setup_rising $edge]
            set value [expr {$arrival - $latency + $margin}]
          } else {
            set key [list $port $clock_name hold_rising $edge]
            set value [expr {$latency + $margin - $arrival}]
          }
          if {![dict exists $measured $key] || $value > [dict get $measured $key]} {
            dict set measured $key $value
          }
        }
      }
    }
    unset_input_delay -clock $clock [get_ports $ports]
  }
}

set measured {}
set points {}
set clock_points {}
set tables {}
if {[info exists view_check_points]} {
  set points $view_check_points
  if {[info exists view_clock_points]} {
    set clock_points $view_clock_points
  }
  # Clock slews outside, data slews inside: a table's list runs over the data slews first.
  foreach clock_slew [expr {[llength $clock_points] ? $clock_points : {{}}}] {
    if {$clock_slew ne ""} {
      view_clock_slews $clock_slew
    }
    foreach slew $points {
      view_data_slews $slew
      set point_measured {}
      measure_checks max point_measured
      measure_checks min point_measured
      dict for {key value} $point_measured {
        dict lappend tables $key $value
      }
      puts [format "view_checks: %d checks measured at data slew %s ns%s" [dict size $point_measured] \
        $slew [expr {$clock_slew ne "" ? ", clock slew $clock_slew ns" : ""}]]
    }
  }
  set size [expr {[llength $points] * max(1, [llength $clock_points])}]
  dict for {key values} $tables {
    if {[llength $values] != $size} {
      error "view_checks: $key measured at [llength $values] of $size slew points"
    }
    dict set measured $key [lindex $values 0]
  }
} else {
  measure_checks max measured
  if {[llength [info procs view_hold_slews]]} {
    view_hold_slews
  }
  measure_checks min measured
}

# LIBERTY
# A scalar is raised where the derated check needs more than the model states, never
# lowered. A table holds the derated checks as measured, because the model's own value
# holds only at the slews that the view set: a faster edge at the pin than those needs
# less setup. The points where a table lies below the model's value are counted.
set template [expr {[llength $clock_points] ? "check_slews" : "check_slew"}]
set raised 0
set kept 0
set tabled 0
set below 0
set largest 0.0
dict for {key value} $measured {
  if {![dict exists $model $key]} {
    error "view_checks: the model has no scalar $key constraint to carry [format %.5f $value] ns"
  }
  lassign [dict get $model $key] index written header
  if {[dict exists $tables $key]} {
    set values [dict get $tables $key]
    set indent [lindex [regexp -inline {^\s*} [lindex $lines $index]] 0]
    set rows {}
    foreach slew $points {
      lappend rows {}
    }
    foreach value_at $values {
      set row [expr {[llength [join $rows]] % [llength $points]}]
      lset rows $row [concat [lindex $rows $row] [format %.5f $value_at]]
    }
    set table [format {%sindex_1("%s");} $indent [join $points ", "]]
    if {[llength $clock_points]} {
      append table [format {%s%sindex_2("%s");} "\n" $indent [join $clock_points ", "]]
    }
    append table [format {%s%svalues(%s);} "\n" $indent \
      [join [lmap row $rows {format {"%s"} [join $row ", "]}] ", "]]
    lset lines $header [string map [list (scalar) ($template)] [lindex $lines $header]]
    lset lines $index $table
    foreach value_at $values {
      if {$value_at < $written} {
        incr below
      }
    }
    set largest [expr {max($largest, [tcl::mathfunc::max {*}$values] - $written)}]
    incr tabled
  } elseif {$value > $written} {
    lset lines $index [regsub {values\("[^"]*"\)} [lindex $lines $index] [format {values("%.5f")} $value]]
    set largest [expr {max($largest, $value - $written)}]
    incr raised
  } else {
    incr kept
  }
  if {$value - $written > 0.2} {
    puts [format "view_checks: %s %s %s %s %.5f ns in the model, %.5f with derates" {*}$key $written $value]
  }
}
set unmeasured {}
foreach key [dict keys $model] {
  if {![dict exists $measured $key]} {
    lappend unmeasured $key
  }
}
set summary [format "view_checks: %d constraints raised, %d kept" $raised $kept]
if {$tabled} {
  append summary [format ", %d written as tables over %d slew points (%d points below the model)" \
    $tabled [expr {[llength $points] * max(1, [llength $clock_points])}] $below]
}
append summary [format ", at most %.3f ns over the model, %d without a check here" $largest [llength $unmeasured]]
if {[llength $unmeasured]} {
  append summary ": [lrange $unmeasured 0 3]"
}
puts $summary

if {[llength $points]} {
  set first [lsearch -regexp $lines {^\s*lu_table_template\(}]
  if {$first < 0} {
    error "view_checks: no lu_table_template in $view_lib"
  }
  set template_lines [list "  lu_table_template($template) \{" "    variable_1 : constrained_pin_transition;"]
  if {[llength $clock_points]} {
    lappend template_lines "    variable_2 : related_pin_transition;"
  }
  lappend template_lines "    index_1(\"[join $points {, }]\");"
  if {[llength $clock_points]} {
    lappend template_lines "    index_2(\"[join $clock_points {, }]\");"
  }
  lappend template_lines "  \}"
  set lines [linsert $lines $first {*}$template_lines]
}

set channel [open $view_lib w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "view_checks: checks with derates carried in $view_lib"
