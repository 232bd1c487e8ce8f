set corner $::env(SLEW_CORNER)

# TOP LAYOUT
# The bands are their views here, so that each band pin is a leaf pin at the end of the
# top's extracted net, where the view's input slew applies.
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $::env(SLEW_BAND_VIEWS)/evb_band_$corner.lib
read_verilog $::env(SLEW_TOP_DIR)/layout/final.v
link_design evb_top
read_spef $::env(SLEW_TOP_DIR)/parasitics/$corner.spef
set ::clock_tree_built 1

# SLEWS
# Slews do not depend on the mode, so the functional constraints serve, with scan_en
# free as in the flow. A slew query on a pin that case analysis holds constant stops the
# session, and so does reading a second SDC, so the pins behind test_mode are read after
# its case analysis is removed. Clock pins keep rise and fall apart. The hit pins give
# their median, because each has a buffer beside its pin and a few long ones would set
# every arc.
proc pin_slews {pattern} {
  set slews {}
  foreach k {0 1 2 3} {
    foreach pin [get_pins -quiet u_band$k/$pattern] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set pin [sta::find_pin [get_full_name $pin]]
      lappend slews [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] \
        [get_property $pin slew_min_rise] [get_property $pin slew_min_fall]]
    }
  }
  return $slews
}

set clock_pins {clk ring_clk}
set data_pins {hit_* result_in* presence_*_in* adjacent_*_in* config_* core_reset ring_capture
  ring_reset ring_shift ring_si ring_update scan_en}
set test_pins {scan_in* test_mode}
set ::env(EVB_SCAN_EN_FREE) 1
read_sdc $::env(SLEW_SDC_DIR)/evb_top_func.sdc
set_propagated_clock [all_clocks]
set largest {}
set smallest {}
foreach pass {functional test} {
  if {$pass eq "functional"} {
    set patterns [concat $clock_pins $data_pins]
  } else {
    unset_case_analysis [get_ports test_mode]
    set patterns $test_pins
  }
  foreach pattern $patterns {
    set slews [pin_slews $pattern]
    if {![llength $slews]} {
      puts "FAIL $corner: no band input pin matches $pattern"
      exit 1
    }
    if {$pattern eq "hit_*"} {
      set values [lsort -real [lmap pins $slews {tcl::mathfunc::max {*}[lrange $pins 0 1]}]]
      set value [lindex $values [expr {[llength $values] / 2}]]
      set fastest [lindex [lsort -real [lmap pins $slews {tcl::mathfunc::min {*}[lrange $pins 2 3]}]] 0]
      set slews [list [list $value $value $fastest $fastest]]
    }
    set rise 0
    set fall 0
    set low 1e9
    foreach pins $slews {
      lassign $pins max_rise max_fall min_rise min_fall
      set rise [expr {max($rise, $max_rise)}]
      set fall [expr {max($fall, $max_fall)}]
      if {min($min_rise, $min_fall) > 0.005} {
        set low [expr {min($low, $min_rise, $min_fall)}]
      }
    }
    dict set largest $pattern [list $rise $fall]
    dict set smallest $pattern $low
  }
}

# TABLE
# Setup takes the largest slew and hold the smallest, over the four bands. A pin that a
# tie cell holds has a slew of a few femtoseconds and is left out of the smallest.
foreach pattern [concat $clock_pins $data_pins $test_pins] {
  lassign [dict get $largest $pattern] rise fall
  if {$pattern in $clock_pins} {
    puts [format "SLEW %s %-16s rise %.3f fall %.3f" $corner $pattern $rise $fall]
  } else {
    puts [format "SLEW %s %-16s largest %.3f smallest %.3f" $corner $pattern \
      [expr {max($rise, $fall)}] [dict get $smallest $pattern]]
  }
}
