export PLATFORM = sky130hd
export EVB_COMMON_FLOW = $(EVB_ROOT)/flow/common

# CORNERS
# Setup is repaired at the slow corner and hold at both, so every timing stage loads the two.
export EVB_CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(EVB_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(EVB_SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(EVB_CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(EVB_FAST_MACRO_LIBS)

# SYNTHESIS
# ABC's area script maps for delay. With no adder map and no generic ABC pass in Yosys,
# the band's lookahead comparators and adders kept their structure: 1.1 ns more slack at
# the slow corner and 4% less area than the stock mapping.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_REPEATABLE_BUILD = 1
export ABC_CLOCK_PERIOD_IN_PS = 12500

# The enable flip-flop has only a slow scan twin, so enables stay as muxes.
export DONT_USE_CELLS = sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# SCAN
# First-stage registers of evb_sync and evb_reset_sync, which no chain may end on.
export EVB_SYNC_FIRST_STAGES = *sync_stage1* *release_stage1*

# PLACEMENT
# Port buffers are plain buffers, since buffer_ports would otherwise pick a delay cell.
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_2
export POST_GLOBAL_PLACE_TCL = $(EVB_COMMON_FLOW)/port_buffers.tcl
export PRE_DETAIL_PLACE_TCL = $(EVB_COMMON_FLOW)/tie_padding.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(EVB_COMMON_FLOW)/scan_stitch.tcl

# CLOCK TREE
# Port budgets follow the built tree, so the SDC is read again before timing repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(EVB_COMMON_FLOW)/post_cts.tcl
export PRE_CTS_TCL = $(EVB_COMMON_FLOW)/tie_padding.tcl

# TIMING REPAIR
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100
