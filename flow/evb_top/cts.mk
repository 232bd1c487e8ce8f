include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# The tree builder gets the top's registers only. The bands get their own trunk along the
# south channel and the SRAMs join the register tree afterwards (clock_trunk.tcl), before
# the SDC is read again for timing repair.
export PRE_CTS_TCL = $(EVB_TOP_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(EVB_TOP_FLOW)/post_cts.tcl
export SKIP_REPORT_METRICS = 1

# The ring clock mux input is moved up the clk tree to where the ring registers meet the
# top's mean in shift mode (ring_clock_tap.tcl).
export EVB_RING_CLOCK_MUX = u_ring_top/u_ring_clock_mux/u_mux
# Its tries are judged on global routes, which the stage's own variables do not set up.
export EVB_TAP_SIGNAL_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export EVB_TAP_CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# Clock nets whose register pins see more than 150 ps at the slow corner are split in two
# (about 100 ps at the typical corner, against sign-off's 150 ps there). One leaf that
# spanned 250 um of the south channel read 156 ps at the typical corner.
export EVB_CLOCK_SPLIT_SLEW = 0.15

# HOLD IN SHIFT
# A stage after the tree repairs hold with the shift SDC and then setup with the functional
# one (shift_hold.tcl). Its margin is twice the flow's, since no later stage repairs shift.
export EVB_SHIFT_SDC = $(EVB_ROOT)/constraints/evb_top_shift.sdc
export EVB_SHIFT_HOLD_MARGIN = 0.1
