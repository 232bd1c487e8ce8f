export EVB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export EVB_TOP_FLOW = $(EVB_ROOT)/flow/evb_top

export DESIGN_NAME = evb_top
export DESIGN_NICKNAME = evb_top
export WORK_HOME = $(EVB_ROOT)/build/evb_top
export NUM_CORES = 4

include $(EVB_ROOT)/flow/common/settings.mk

# VIEWS
# The SRAM views are run-time copies written by flow/sram. The band views come from the
# band's own flow, one Liberty per corner, each written with that corner alone loaded.
export EVB_SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
export EVB_SRAM_VIEWS = $(EVB_ROOT)/build/evb_top/sram
export EVB_SRAM_LEF = $(EVB_SRAM_VIEWS)/$(EVB_SRAM).lef
export EVB_SRAM_LIB = $(EVB_SRAM_VIEWS)/$(EVB_SRAM)_TT_1p8V_25C.lib
export EVB_SRAM_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(EVB_SRAM).gds

export EVB_BAND_VIEWS ?= $(EVB_ROOT)/build/evb_top/band_views
export EVB_BAND_LEF ?= $(EVB_BAND_VIEWS)/evb_band.lef
export EVB_BAND_SLOW_LIB ?= $(EVB_BAND_VIEWS)/evb_band_slow.lib
export EVB_BAND_FAST_LIB ?= $(EVB_BAND_VIEWS)/evb_band_fast.lib
export EVB_BAND_GDS ?= $(EVB_BAND_VIEWS)/evb_band.gds

export ADDITIONAL_LEFS = $(EVB_BAND_LEF) $(EVB_SRAM_LEF)
export ADDITIONAL_LIBS = $(EVB_SRAM_LIB)
export ADDITIONAL_GDS = $(EVB_BAND_GDS) $(EVB_SRAM_GDS)
export EVB_SLOW_MACRO_LIBS = $(EVB_BAND_SLOW_LIB) $(EVB_SRAM_LIB)
export EVB_FAST_MACRO_LIBS = $(EVB_BAND_FAST_LIB) $(EVB_SRAM_LIB)

# CONSTRAINTS
# The flow reads the functional SDC with scan_en left free, so that hold repair also
# covers the shift paths.
export SDC_FILE = $(EVB_ROOT)/constraints/evb_top_func.sdc
export EVB_FLOW_SDC = $(SDC_FILE)
export EVB_SCAN_EN_FREE = 1

# SYNTHESIS
# The band is a hardened block, so synthesis keeps it as a black box.
export VERILOG_FILES = $(addprefix $(EVB_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(EVB_ROOT)/design.json))
export SYNTH_BLACKBOXES = evb_band

# FLOORPLAN
# The outline follows the band's LEF (outline.tcl). Across: 5.52 um margin, four bands with
# three 19.32 um channels, a 20 um gap and a top region of 2,096.92 um, which makes the die
# 4:1 and whose east 1,426.46 um hold the SRAM columns and their 60.26 um channel. Upwards: 5.44 um margin, a south channel
# of at least 43.52 um, the band, a north strip of 13.6 um for the hit port buffers and
# 5.44 um margin. The core top lies 0.4 to 1.2 um above a multiple of 6.9 um, and a strip of
# 100.96 um puts the lower SRAM row's top edge at the same offset.
EVB_OUTLINE := $(shell tclsh $(EVB_TOP_FLOW)/outline.tcl $(EVB_BAND_LEF))
export DIE_AREA = $(wordlist 1,4,$(EVB_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(EVB_OUTLINE))
export EVB_BAND_CHANNEL = 19.32
export EVB_BAND_GRID = 0.92
export EVB_BAND_HALO = 2.0
export EVB_NORTH_STRIP = 13.6
export EVB_TOP_GAP = 20.0
export EVB_SRAM_COLUMN_CHANNEL = 60.26
export EVB_SRAM_STRIP = 100.96
export EVB_SRAM_UPPER_ORIENT = R0
export EVB_SRAM_LOWER_ORIENT = MX
export EVB_SRAM_HALO = 2.0
# The upper SRAMs have clk1 and addr1[1:0] on their north edge. Flush with the core edge
# those pins faced the die margin, which the global router cannot reach them through, so
# rows for their ties stand above them. Two router tiles (13.8 um) keep the top edge
# offset and put the SRAM tops level with the band tops, so the met5 pair of the north
# strip feeds these rows too. One tile left a channel without VSS (PDN-0179).
export EVB_SRAM_NORTH_GAP = 13.8
# The SRAM Liberty limits addr0 and wmask0 to 0.04 ns of slew between 10% and 90%, which
# is 0.030 ns in the cells' 20% to 80%. At ss, with 7.5 to 9.2 fF on the pin, clkinv_16
# fed by clkinv_16 and buf_12 gives 0.036 to 0.038 ns in the macro's terms whatever the
# slew ahead of the chain. bufinv_16 ahead of clkinv_16 gave 0.041 to 0.043 ns, and
# buf_12 alone 0.060 ns, because of their own small first stages.
export EVB_SRAM_DRIVER = sky130_fd_sc_hd__clkinv_16
export EVB_SRAM_PREDRIVERS = sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__buf_12
export EVB_SRAM_RECEIVER = sky130_fd_sc_hd__buf_4
# A write data buffer's input (0.74 um2 of gate) holds a 611 um met5 run along the strip
# to a side-area ratio near 2,000, under the 2,609 that the smallest driver diffusion
# allows. A buf_4 (0.25 um2) would need about 14 diodes on such a net.
export EVB_SRAM_DATA_BUFFER = sky130_fd_sc_hd__buf_8
export EVB_SOUTH_CHANNEL_LAYER = met3
export EVB_SOUTH_PIN_LAYER = met2
export EVB_EAST_PIN_LAYER = met3
export EVB_TOP_SCAN_CHAINS = 4

export POST_FLOORPLAN_TCL = $(EVB_TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(EVB_TOP_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(EVB_TOP_FLOW)/io_place.tcl
export TAPCELL_TCL = $(EVB_TOP_FLOW)/tapcell.tcl
export PDN_TCL = $(EVB_TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(EVB_TOP_FLOW)/post_pdn.tcl
export MACRO_PLACE_HALO = $(EVB_SRAM_HALO) $(EVB_SRAM_HALO)

# SCAN
# The bands own chains 0 to 7, so the top's four chains use scan_in[11:8] and scan_out[11:8].
export EVB_SCAN_CHAINS = $(EVB_TOP_SCAN_CHAINS)
export EVB_SCAN_FIRST_CHAIN = 8

# PLACEMENT
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
export PRE_GLOBAL_PLACE_TCL = $(EVB_TOP_FLOW)/port_buffers.tcl
export POST_RESIZE_TCL = $(EVB_TOP_FLOW)/place_resize.tcl
export POST_DETAIL_PLACE_TCL = $(EVB_COMMON_FLOW)/placed_report.tcl

# SPARE CELLS
# Reach-bound: squares of 250 um, the reach of the weakest spare output, hold the top's
# registers in 16 groups, 208 cells or 1.6% of the placed top (specification, floorplan).
export PRE_DETAIL_PLACE_TCL = $(EVB_COMMON_FLOW)/spare_cells.tcl
export EVB_SPARE_PITCH = 250
export EVB_SPARE_REACH = 250

# ROUTING
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
