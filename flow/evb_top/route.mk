include $(dir $(lastword $(MAKEFILE_LIST)))cts.mk

# GLOBAL ROUTE
# Antenna diodes on the long south channel and strip nets add load after repair, so
# repair_design keeps half the slew limit free. A margin of 30% can leave nets over the
# limit once the diodes are in.
export PRE_GLOBAL_ROUTE_TCL = $(EVB_TOP_FLOW)/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(EVB_TOP_FLOW)/global_route_finish.tcl
export SLEW_MARGIN = 50
# The diodes of the antenna repair after detailed routing count as load too. Two SRAM
# dout0 pins ended 3 to 4.6 fF over their 27.56 fF limit without a margin.
export CAP_MARGIN = 20
export MAX_REPAIR_ANTENNAS_ITER_GRT =

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = $(EVB_COMMON_FLOW)/tie_padding.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# GDS
# Until the band is routed its view is an abstract without layout, so the merge leaves
# evb_band empty rather than stopping.
export ADDITIONAL_GDS = $(wildcard $(EVB_BAND_GDS)) $(EVB_SRAM_GDS)
export GDS_ALLOW_EMPTY = $(if $(wildcard $(EVB_BAND_GDS)),,evb_band)

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(EVB_TOP_FLOW)/net_names.tcl
