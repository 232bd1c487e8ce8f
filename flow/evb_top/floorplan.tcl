source $::env(EVB_COMMON_FLOW)/scan_swap.tcl
