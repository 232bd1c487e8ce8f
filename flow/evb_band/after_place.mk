# CLOCK TREE
# After the tree, the ring clock mux takes clk from the root instead of the end of the clk
# tree, clock nets whose register pins see more than 150 ps at the slow corner
# are split (about 100 ps at the typical corner, against sign-off's 150 ps), clock gates
# whose registers all lie 120 ps or more before the mean arrival get a buffer ahead, and
# those with registers over 200 ps after it skip one of the builder's delay buffers.
export EVB_CLOCK_MUX_ROOT = u_ring_segment.u_ring_clock_mux.u_mux
export EVB_CLOCK_SPLIT_SLEW = 0.15
export EVB_CLOCK_EARLY_LIMIT = 0.12
export EVB_CLOCK_LATE_LIMIT = 0.2

# TIMING REPAIR
# Setup is repaired to 0.3 ns ahead of routing, because the slot clock gates' enables,
# which come from the presence inputs, are the band's tightest paths and lose time there.
export SETUP_SLACK_MARGIN = 0.3

# ROUTING
# The stock 0.2 on every layer routed with no overflow, as did 0.5 on met1 and 0.1 on met4
# with less wire. 0.45 on met2 left 2,000 tiles over capacity after 30 iterations.
export PRE_GLOBAL_ROUTE_TCL = $(EVB_BAND_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(EVB_COMMON_FLOW)/antenna_repair.tcl

# FINISHING
# The band's metal fill stops at met4, because the top runs its grid on met5 over the band.
# FILL_CONFIG and KLAYOUT_TECH_FILE are set on the command line by flow.mk, since the
# platform overrides them here.
export USE_FILL = 1

# ELECTRICAL REPAIR AFTER ROUTING
# Sign-off extracts with its own rules, which load nets about a tenth more than the flow's
# extraction, so the repair on the routed band keeps a fifth of each limit in hand.
export EVB_ECO_SLEW_MARGIN = 20
export EVB_ECO_CAP_MARGIN = 20
