set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corners $::env(HANDOFF_CORNERS)
set source_sdc [file normalize $::env(HANDOFF_SDC)]
set target $::env(HANDOFF_SDC_OUT)

# ALL CORNERS IN ONE SESSION
# The reference register of the port delays must serve every corner, so the session
# holds all three, each with its own extraction. Neither level has a generated clock,
# whose latency would mix the corners here.
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(HANDOFF_CELL_LIBS)/sky130_fd_sc_hd__$corner.lib
  if {$level eq "evb_top"} {
    read_liberty -corner $corner $::env(HANDOFF_BAND_VIEWS)/evb_band_$corner.lib
    read_liberty -corner $corner $::env(HANDOFF_SRAM_LIB)
  }
}
read_db $::env(HANDOFF_DB)

# The SPEFs divide names with '|', and nets with '/' in their names are lost under the
# default divider. An unannotated clock net would move the reference register.
foreach corner $corners {
  set spef $::env(HANDOFF_PARASITICS)/$corner.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  sta::redirect_string_begin
  read_spef -corner $corner $spef
  set messages [sta::redirect_string_end]
  sta::set_path_divider /
  set lost [regexp -all -line {^\[WARNING STA-16\d\d\].* not found} $messages]
  if {$lost} {
    error "$lost names of $spef not found in $::env(HANDOFF_DB)"
  }
}

# REASONS
# write_sdc keeps no comments. Each exception, case analysis, clock and cell derate of the
# sign-off SDC gets the comment block above its line there, without section labels.
namespace eval handoff {
  variable reasons {}
  variable lines {}
  variable missing {}
}

# The line of the sign-off SDC that the current command comes from, or 0
proc handoff::line {} {
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict get $frame file] eq $::source_sdc} {
      return [dict get $frame line]
    }
  }
  return 0
}

proc handoff::site {} {
  return [file tail $::source_sdc]:[line]
}

proc handoff::reason {} {
  variable lines
  set text {}
  for {set index [expr {[line] - 2}]} {$index >= 0} {incr index -1} {
    set entry [string trim [lindex $lines $index]]
    if {![string match #* $entry]} {
      break
    }
    set words [string trim [string trimleft $entry #]]
    if {$words ne "" && $words ne [string toupper $words]} {
      set text [linsert $text 0 $words]
    }
  }
  return [join $text " "]
}

# The timer's own versions read every frame as a list and stop at the wrappers' frames.
proc ::sta::sdc_filename {} {
  return $::source_sdc
}

proc ::sta::sdc_file_line {} {
  return [handoff::line]
}

proc handoff::keep {kind names} {
  variable reasons
  set text [reason]
  if {$text eq ""} {
    return
  }
  foreach name $names {
    dict set reasons $kind $name $text
  }
}

# Exceptions carry their reason as -comment, which write_sdc writes out.
proc handoff::exception {command args} {
  variable missing
  set text [reason]
  if {$text eq ""} {
    lappend missing "$command at [site]"
  } elseif {"-comment" ni $args} {
    set args [linsert $args 0 -comment $text]
  }
  uplevel 1 [list handoff::real_$command {*}$args]
}

foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename ::$command ::handoff::real_$command
  interp alias {} ::$command {} handoff::exception $command
}

rename ::set_case_analysis ::handoff::real_set_case_analysis
proc ::set_case_analysis {value objects} {
  set names [lmap object $objects { get_full_name $object }]
  if {[handoff::reason] eq ""} {
    lappend handoff::missing "set_case_analysis at [handoff::site]"
  }
  handoff::keep case $names
  uplevel 1 [list handoff::real_set_case_analysis $value $objects]
}

rename ::create_clock ::handoff::real_create_clock
proc ::create_clock {args} {
  set at [lsearch -exact $args -name]
  if {$at >= 0} {
    handoff::keep clock [list [lindex $args $at+1]]
  }
  uplevel 1 [list handoff::real_create_clock {*}$args]
}

rename ::set_timing_derate ::handoff::real_set_timing_derate
proc ::set_timing_derate {args} {
  set objects [lindex $args end]
  if {![string match -* $objects] && ![string is double -strict $objects]} {
    handoff::keep derate [lmap object $objects { get_name $object }]
  }
  uplevel 1 [list handoff::real_set_timing_derate {*}$args]
}

# SIGN-OFF CONSTRAINTS
# As sign-off reads them: the tree is built, scan_en is held by case analysis, and every
# clock is propagated.
set channel [open $source_sdc]
set handoff::lines [split [read $channel] "\n"]
close $channel
unset -nocomplain ::env(EVB_SCAN_EN_FREE)
set ::clock_tree_built 1
source $source_sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
if {[llength $handoff::missing]} {
  error "no comment above [join $handoff::missing {, }]"
}

# REFERENCE ARRIVALS
# The mean over the tree's registers and the arrival at the chosen register, both midway
# between early and late, as sign-off's mean-arrival procedure measures them.
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set pin $::clock_arrival::chosen($key)
  lassign [split $key ,] clock name
  if {[dict exists $references $clock]} {
    error "$clock counts from two reference pins, [dict get $references $clock name] and $name"
  }
  lassign [::clock_arrival::measure $clock] - arrivals means
  set figures {}
  foreach corner $corners {
    set mean [sta::time_sta_ui [dict get $means $corner]]
    set own [sta::time_sta_ui [dict get $arrivals $pin $corner]]
    lappend figures [list $corner [format %.3f $mean] [format %.3f $own]]
    puts "handoff_sdc: $clock at $corner, mean [format %.3f $mean] ns, $name [format %.3f $own] ns"
  }
  dict set references $clock [dict create name $name figures $figures]
}

set written [file rootname $target].written.sdc
write_sdc -no_timestamp -digits 4 $written

# COMMENTS
proc wrap {text} {
  set lines {}
  set line "#"
  foreach word [split $text " "] {
    if {[string length "$line $word"] > 90} {
      lappend lines $line
      set line "#"
    }
    append line " $word"
  }
  lappend lines $line
  return [join $lines "\n"]
}

proc reference_note {references} {
  set text {}
  dict for {clock entry} $references {
    set pin [dict get $entry name]
    lappend text [wrap "Port delays on $clock count from the arrival of $clock at the clock\
      pin given by -reference_pin, $pin, through the routed tree. A -max delay counts from\
      the late arrival and a -min delay from the early one. That register lies nearest the\
      mean arrival over the registers that $clock reaches in $::level at every corner.\
      Arrivals midway between early and late, in ns:"]
    lappend text [format "#   %-14s %8s %10s" corner mean reference]
    foreach figure [dict get $entry figures] {
      lappend text [format "#   %-14s %8s %10s" {*}$figure]
    }
  }
  return [join $text "\n"]
}

set channel [open $written]
set text [read $channel]
close $channel
set commands {}
set command ""
foreach line [split [string trimright $text "\n"] "\n"] {
  append command $line
  if {[string index $line end] eq "\\"} {
    append command "\n"
    continue
  }
  lappend commands $command
  set command ""
}

# A library read for each corner gives each of its derates three times.
set placed {}
set output {}
set noted 0
set variation 0
set seen {}
foreach command $commands {
  if {![string match #* $command]} {
    if {[dict exists $seen $command]} {
      continue
    }
    dict set seen $command 1
  }
  set text ""
  if {[regexp {^(.*\S)\s+-comment \{([^\}]*)\}(.*)$} $command -> head text tail]} {
    set command $head$tail
  } elseif {[regexp {^set_case_analysis \S+ \[get_(?:ports|pins) \{([^\}]*)\}\]$} $command -> name]} {
    if {[dict exists $handoff::reasons case $name]} {
      set text [dict get $handoff::reasons case $name]
      dict set placed case $name 1
    }
  } elseif {[regexp {^create_clock -name (\S+) } $command -> name]} {
    if {[dict exists $handoff::reasons clock $name]} {
      set text [dict get $handoff::reasons clock $name]
      dict set placed clock $name 1
    }
  } elseif {[regexp {^set_timing_derate .*\[get_lib_cells \{[^/\}]*/([^\}]*)\}\]$} $command -> name]} {
    if {[dict exists $handoff::reasons derate $name]} {
      set text [dict get $handoff::reasons derate $name]
      dict set placed derate $name 1
    }
  } elseif {!$noted && [regexp {^set_(input|output)_delay } $command]} {
    lappend output [reference_note $references]
    set noted 1
  }
  if {!$variation && [regexp {^set_timing_derate } $command]} {
    lappend output "# Sign-off times on-chip variation, which the early and late derates need."
    lappend output "set_operating_conditions -analysis_type on_chip_variation"
    set variation 1
  }
  if {[string match {*-comment*} $command]} {
    error "a -comment that is not plain text is left in: $command"
  }
  if {$text ne ""} {
    lappend output [wrap $text]
  }
  lappend output $command
  if {[regexp {^current_design } $command]} {
    lappend output "set_units -time ns -capacitance pF"
  }
  if {[regexp {^# Created by write_sdc} $command]} {
    lappend output [wrap "from $::env(HANDOFF_SDC) on the routed $level, with the parasitics\
      of [join $corners {, }], by scripts/handoff_sdc.tcl"]
  }
}

dict for {kind entries} $handoff::reasons {
  foreach name [dict keys $entries] {
    if {![dict exists $placed $kind $name]} {
      error "the comment of $kind $name has no written command to go above"
    }
  }
}
if {!$variation} {
  error "no timing derate written"
}
foreach command $commands {
  if {[regexp {^set_(input|output)_delay } $command] && ![string match {*-reference_pin*} $command]} {
    error "a port delay counts from the clock edge, not from the tree: $command"
  }
}

set channel [open $target w]
puts $channel [join $output "\n"]
close $channel
file delete $written
puts "handoff_sdc: $level $mode written to $target, [llength $commands] commands,\
  [dict size $references] reference pins"
