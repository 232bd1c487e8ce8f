foreach name {EVB_CORNER EVB_SPEF EVB_DB EVB_REPORT EVB_CELL_LIBS EVB_SRAM_LIB EVB_BAND_SLOW_LIB EVB_BAND_TYPICAL_LIB EVB_BAND_FAST_LIB} {
  if {![info exists ::env($name)]} {
    error "final_clocks: $name is not set"
  }
}
source $::env(EVB_TOP_FLOW)/clock_measure.tcl

# ONE CORNER
set corner $::env(EVB_CORNER)
define_corners $corner
read_liberty $::env(EVB_CELL_LIBS)/sky130_fd_sc_hd__$corner.lib
read_liberty [band_lib_of $corner]
read_liberty $::env(EVB_SRAM_LIB)
read_db $::env(EVB_DB)
read_spef $::env(EVB_SPEF)

# ARRIVALS ON THE EXTRACTED LAYOUT
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(EVB_ROOT)/constraints/evb_top_func.sdc
report_clock_arrivals $::env(EVB_REPORT) extracted

# SRAM ADDRESS AND MASK SLEWS
# The macros' own limit is 0.04 ns, which sign-off holds them to at every corner.
set slews {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(EVB_SRAM)"] -filter "direction == input"] {
  set name [get_full_name $pin]
  if {[regexp {/(addr0|wmask0)\[} $name]} {
    lappend slews [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
}
if {[llength $slews] != 52} {
  error "final_clocks: found [llength $slews] addr0 and wmask0 pins, expected 52"
}
set channel [open $::env(EVB_REPORT) a]
puts $channel [format "  %-34s %8.3f to %.3f ns over 52 pins" "SRAM addr0 and wmask0 slew" \
  [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews]]
close $channel
puts [format "final_clocks: SRAM addr0 and wmask0 slew %.3f to %.3f ns at %s" \
  [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews] $corner]
