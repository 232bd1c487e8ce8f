source $::env(EVB_COMMON_FLOW)/tie_padding.tcl

# MACRO CLOCK PINS OFF THE TREE
# The tree builder would put the bands and SRAMs on a macro tree of their own, which
# clocked an SRAM 150 ps ahead of the registers. Their clock pins are taken off clk here.
# clock_trunk.tcl gives the bands a trunk along the south channel and hangs the SRAM
# pins on the register tree once it is built.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::evb_band_clock_pins {}
set ::evb_sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {$master eq "evb_band"} {
    lappend ::evb_band_clock_pins [list [$inst getName] $pin]
  } elseif {$master eq $::env(EVB_SRAM)} {
    lappend ::evb_sram_clock_pins [list [$inst getName] $pin]
  } else {
    continue
  }
  $iterm disconnect
}
if {[llength $::evb_band_clock_pins] != 4} {
  utl::error FLW 941 "expected 4 band clock pins on clk, found [llength $::evb_band_clock_pins]"
}
if {[llength $::evb_sram_clock_pins] < 4} {
  utl::error FLW 942 "expected at least 4 SRAM clock pins on clk, found [llength $::evb_sram_clock_pins]"
}
puts "cts_prepare: [llength $::evb_band_clock_pins] band and [llength $::evb_sram_clock_pins] SRAM clock pins held off the tree"
