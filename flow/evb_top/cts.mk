include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# CLOCK TREE
# The tree builder gets the top's registers only. The bands get their own trunk along the
# south channel and the SRAMs join the register tree afterwards (clock_trunk.tcl), before
# the SDC is read again for timing repair.
export PRE_CTS_TCL = $(EVB_TOP_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(EVB_TOP_FLOW)/post_cts.tcl
export SKIP_REPORT_METRICS = 1
