export EVB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export EVB_BAND_FLOW = $(EVB_ROOT)/flow/evb_band

export DESIGN_NAME = evb_band
export DESIGN_NICKNAME = evb_band
export WORK_HOME = $(EVB_ROOT)/build/evb_band
export NUM_CORES = 8

include $(EVB_ROOT)/flow/common/settings.mk

# SYNTHESIS
# Modules under 1,000 NAND2 equivalents are flattened into their parents. Kept apart,
# the compare-exchanges can neither share logic nor drop outputs that nothing reads,
# and the sorter came out at 158,000 um2 instead of 68,000.
export SYNTH_MINIMUM_KEEP_SIZE = 1000

# SOURCES
# The file list is the one in the band's design description.
export VERILOG_FILES = $(addprefix $(EVB_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(EVB_ROOT)/designs/evb_band.json))

# CONSTRAINTS
# The flow reads the functional SDC with scan_en left free, so that hold repair also covers
# the shift paths. The post-CTS hook reads it again under its own name.
export SDC_FILE = $(EVB_ROOT)/constraints/evb_band_func.sdc
export EVB_FLOW_SDC = $(SDC_FILE)
export EVB_SCAN_EN_FREE = 1

# FLOORPLAN
# Synthesis gives 199,254 um2 of cells with 4,611 flip-flops, and their scan twins add
# 28,911 um2. Taps take 1.6% of the core and repair and the clock tree about 7 points,
# so that cells fill 54% of the core at the end: 228,165 / (0.54 - 0.016 - 0.07) is
# 503,000 um2 of core. The top's die stays 4:1 with its east region of 2,030 um, four
# bands, four 20 um channels and 60 um of channels north and south, which needs a band
# height of its width plus 467.5 um. The die edges lie on the met4 and row grids.
export DIE_AREA = 0 0 522.56 990.08
export CORE_AREA = 4.60 5.44 517.96 984.64
export FOOTPRINT_TCL = $(EVB_BAND_FLOW)/io.tcl
export POST_FLOORPLAN_TCL = $(EVB_BAND_FLOW)/floorplan.tcl
export PDN_TCL = $(EVB_BAND_FLOW)/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# SCAN
export EVB_SCAN_CHAINS = 2

# PLACEMENT
# Placement fills 47% of the core with taps. At a target density of 0.60 the corner under
# the east hit pins, with the input trim adders and the ring trims, packed so tightly that
# global routing overflowed there (3,674 tracks over after 30 iterations, on every set
# of layer adjustments tried), so cells are spread more evenly.
export PLACE_DENSITY = 0.52
# In routability mode the placer inflates cells in crowded bins and raises the target
# density to make room for them, which packed the north third (input registers, trims and
# slots) to 66 to 71% while the middle held 33%. Global routing then led nets around that
# corner, and the longest detours broke the slew limit after detailed routing. The target
# density may rise to 0.60 at most, which evens the north out to 58 to 59% and leaves one
# detoured net instead of six at global route.
export GLOBAL_PLACEMENT_ARGS = -routability_max_density 0.60
export POST_DETAIL_PLACE_TCL = $(EVB_COMMON_FLOW)/placed_report.tcl
# Port buffers stand beside their pins, so that the metal of a net across the band's edge
# lies at the top, where its antenna check sees it (see the script).
export POST_GLOBAL_PLACE_TCL = $(EVB_BAND_FLOW)/global_place.tcl

# SPARE CELLS
# Budget-bound: 32 squares of 130 um hold the band's registers, so 416 spare cells (1.3% of
# the placed band). The weakest spare output allows 250 um (specification, floorplan).
export PRE_DETAIL_PLACE_TCL = $(EVB_COMMON_FLOW)/spare_cells.tcl
export EVB_SPARE_PITCH = 130
export EVB_SPARE_REACH = 250

# CLOCK TREE, ROUTING AND FINISHING
# Kept apart, so that a change there does not rerun synthesis and placement.
include $(EVB_BAND_FLOW)/after_place.mk
