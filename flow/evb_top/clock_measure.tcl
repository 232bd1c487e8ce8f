# Mean clk insertion delay of the band's port registers, written beside each band view
proc band_insertion {lib_path} {
  set path "[file rootname $lib_path].insertion"
  if {![file readable $path]} {
    utl::error FLW 944 "$path is missing"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  if {![regexp {^port_register_insertion ([-0-9.eE]+) } $text -> insertion]} {
    utl::error FLW 945 "$path has no port_register_insertion line"
  }
  return $insertion
}

proc band_lib_of {corner} {
  if {[string match *fast* $corner] || [string match ff_* $corner]} {
    return $::env(EVB_BAND_FAST_LIB)
  }
  if {[string match *typical* $corner] || [string match tt_* $corner]} {
    return $::env(EVB_BAND_TYPICAL_LIB)
  }
  return $::env(EVB_BAND_SLOW_LIB)
}

# Arrivals of the clk rising edge in ns, midway between early and late, by corner:
#   top   {corner {mean min max count}}   the top's registers (macros left out)
#   srams {{name {corner time}} ...}
#   bands {{name {corner time}} ...}      at the band's clock pin
proc clock_arrivals {{parasitics placement}} {
  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
  lassign [::clock_arrival::measure clk] name pins means
  set top {}
  set per_corner {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend per_corner $corner [sta::time_sta_ui $time]
    }
  }
  dict for {corner values} $per_corner {
    set sum [tcl::mathop::+ {*}$values]
    dict set top $corner [list mean [expr {$sum / [llength $values]}] \
      min [tcl::mathfunc::min {*}$values] max [tcl::mathfunc::max {*}$values] count [llength $values]]
  }

  set srams {}
  set bands {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "evb_band"} {
      set pin_names clk
    } elseif {$master eq $::env(EVB_SRAM)} {
      set pin_names {clk0 clk1}
    } else {
      continue
    }
    foreach pin_name $pin_names {
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/$pin_name"]
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      set times {}
      if {![dict exists $found clk]} {
        continue
      }
      dict for {corner time} [dict get $found clk] {
        dict set times $corner [sta::time_sta_ui $time]
      }
      if {$master eq "evb_band"} {
        lappend bands [list [$inst getName] $times]
      } else {
        lappend srams [list "[$inst getName]/$pin_name" $times]
      }
    }
  }
  return [dict create top $top srams [lsort -index 0 $srams] bands [lsort -index 0 $bands]]
}

proc report_clock_arrivals {path {parasitics placement}} {
  set arrivals [clock_arrivals $parasitics]
  set channel [open $path w]
  dict for {corner figures} [dict get $arrivals top] {
    set insertion [band_insertion [band_lib_of $corner]]
    puts $channel "corner $corner"
    puts $channel [format "  %-34s %8.3f ns mean, %.3f to %.3f ns, %d registers" top [dict get $figures mean] \
      [dict get $figures min] [dict get $figures max] [dict get $figures count]]
    foreach entry [dict get $arrivals srams] {
      lassign $entry name times
      if {[dict exists $times $corner]} {
        puts $channel [format "  %-34s %8.3f ns" $name [dict get $times $corner]]
      }
    }
    foreach entry [dict get $arrivals bands] {
      lassign $entry name times
      if {[dict exists $times $corner]} {
        set pin_time [dict get $times $corner]
        puts $channel [format "  %-34s %8.3f ns at the pin, %.3f ns at its registers" "$name registers" $pin_time \
          [expr {$pin_time + $insertion}]]
      }
    }
  }
  close $channel
  set channel [open $path r]
  puts [read $channel]
  close $channel
}
