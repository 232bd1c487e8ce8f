source $::env(EVB_TOP_FLOW)/sram_drivers.tcl
source $::env(EVB_TOP_FLOW)/routing_blockages.tcl
