source $::env(EVB_COMMON_FLOW)/scan_swap.tcl

# OUTLINE
# The outline in config.mk was derived from this area. Print it so that a drift of the
# RTL shows in the log.
report_design_area
