source $::env(EVB_COMMON_FLOW)/tie_padding.tcl

# LAYER ADJUSTMENTS
# The stock 0.2 on every layer. The SRAM strip carries the east SRAMs' data and the east
# ports along it and needs its met1 tracks, and the hit ports stand on every second met2
# track above the bands, each passing two nets down through the north strip.
foreach layer {met1 met2 met3 met4 met5} {
  set_global_routing_layer_adjustment $layer 0.2
}

# CLOCK NET RULES
# The global router counted the non-default rule of a buffered ring_clk net as 200 tracks
# a tile and drove it across an SRAM, so clock nets route with the default rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# TEST MODE DRIVER
# repair_design leaves test_mode alone, because both modes hold it by case analysis, and
# its buf_2 port buffer drove the four bands and the ring controls at 3.9 ns at ss.
set test_mode_net [[[ord::get_db_block] findBTerm test_mode] getNet]
foreach iterm [$test_mode_net getITerms] {
  set inst [$iterm getInst]
  if {[string match *port_buffer* [$inst getName]]} {
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
  }
}

# Ties first: the placer put 97 of band 0's west input ties into the north strip, and the
# hit port buffers then found no room there at the west end (DPL-0036).
source $::env(EVB_TOP_FLOW)/tie_merge.tcl
source $::env(EVB_TOP_FLOW)/hit_buffers.tcl
