set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC_OUT)
set facts $::env(HANDOFF_SIGNOFF_TIMING)/sta.tsv

# ONE CORNER, AS SIGN-OFF
suppress_message STA 1212
read_liberty $::env(HANDOFF_CELL_LIBS)/sky130_fd_sc_hd__$corner.lib
if {$level eq "evb_top"} {
  read_liberty $::env(HANDOFF_BAND_VIEWS)/evb_band_$corner.lib
  read_liberty $::env(HANDOFF_SRAM_LIB)
}
read_db $::env(HANDOFF_DB)

proc read_parasitics {} {
  set spef $::env(HANDOFF_PARASITICS)/$::corner.spef
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics

# SIGN-OFF'S FIGURES
set signed {}
set chosen {}
set channel [open $facts]
foreach line [split [read $channel] "\n"] {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    slack {
      lassign $fields - side role - slack endpoint
      dict lappend signed [list $side $role $endpoint] $slack
    }
    reference {
      dict set chosen [lindex $fields 1] [lindex $fields 2]
    }
  }
}
close $channel
if {![dict size $signed] || ![dict size $chosen]} {
  error "no slack or reference register in $facts"
}

# HANDED-OVER SDC
# Sign-off picks the reference register again at each corner, and the hand-off one for
# all three. Counted from sign-off's register, every check must come out as in sign-off.
set channel [open $sdc]
set text [read $channel]
close $channel
set lines {}
set moved 0
foreach line [split $text "\n"] {
  if {[regexp {\-clock \[get_clocks \{([^\}]*)\}\].*-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> clock pin]} {
    if {![dict exists $chosen $clock]} {
      error "sign-off names no reference register of $clock"
    }
    set line [string map [list "\{$pin\}" "\{[dict get $chosen $clock]\}"] $line]
    incr moved
  }
  lappend lines $line
}
set copy [file rootname $::env(HANDOFF_READBACK)].sdc
set channel [open $copy w]
puts $channel [join $lines "\n"]
close $channel
read_sdc $copy
file delete $copy

# Checks that sign-off times beyond the SDC. Loads set after the parasitics are timed
# wrongly until the SPEF is read again.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

# EVERY CHECK
set found {}
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    set slack [format %.6f [expr {[$end slack] * 1e9}]]
    dict lappend found [list $side [$end check_role] [get_full_name [$end pin]]] $slack
  }
}

set differences {}
dict for {key slacks} $signed {
  set label [join $key " "]
  if {![dict exists $found $key]} {
    lappend differences "$label: [join $slacks /] ns in sign-off, not checked here"
    continue
  }
  set here [lsort -real [dict get $found $key]]
  set there [lsort -real $slacks]
  if {[llength $here] != [llength $there]} {
    lappend differences "$label: [join $there /] ns in sign-off, [join $here /] here"
    continue
  }
  foreach a $here b $there {
    if {abs($a - $b) > 0.0005} {
      lappend differences "$label: $b ns in sign-off, $a here"
      break
    }
  }
}
dict for {key slacks} $found {
  if {![dict exists $signed $key]} {
    lappend differences "[join $key " "]: [join $slacks /] ns here, not checked in sign-off"
  }
}

set worst {}
foreach side {max min} {
  set values {}
  dict for {key slacks} $found {
    if {[lindex $key 0] eq $side} {
      lappend values {*}$slacks
    }
  }
  lappend worst [format %.3f [tcl::mathfunc::min {*}$values]]
}
set channel [open $::env(HANDOFF_READBACK) w]
puts $channel "checks [dict size $signed] moved $moved differences [llength $differences] setup [lindex $worst 0] hold [lindex $worst 1]"
foreach line $differences {
  puts $channel "difference $line"
}
close $channel
puts "handoff_sdc_readback: $level $mode $corner, [llength $differences] of [dict size $signed] checks differ"
