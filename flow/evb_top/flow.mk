# Fixed when this file is read, because MAKEFILE_LIST grows with every later include
ifndef EVB_ROOT
EVB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
FLOW_HOME ?= /opt/orfs/flow

TOP_CONFIG := $(EVB_ROOT)/flow/evb_top/config.mk
TOP_WORK := $(EVB_ROOT)/build/evb_top
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_RESULTS := $(TOP_WORK)/results/sky130hd/evb_top/base

# ORFS runs in an environment of its own, so that settings of other levels cannot reach it.
# The clock tree and routing stages read settings files of their own, which include the
# earlier ones, so that a routing setting does not rebuild the placement.
TOP_CTS_CONFIG := $(EVB_ROOT)/flow/evb_top/cts.mk
TOP_ROUTE_CONFIG := $(EVB_ROOT)/flow/evb_top/route.mk
TOP_ORFS_WITH = env -i PATH="$(PATH)" HOME="$(HOME)" TMPDIR=/tmp PDK_ROOT="$(PDK_ROOT)" FLOW_HOME="$(FLOW_HOME)" \
  $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) $(TOP_ORFS_ARGS)
TOP_ORFS = $(call TOP_ORFS_WITH,$(TOP_CONFIG))
TOP_ORFS_CTS = $(call TOP_ORFS_WITH,$(TOP_CTS_CONFIG))
TOP_ORFS_ROUTE = $(call TOP_ORFS_WITH,$(TOP_ROUTE_CONFIG))

# SRAM RUN-TIME VIEWS
TOP_SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
TOP_SRAM_NAME := sky130_sram_2kbyte_1rw1r_32x512_8
TOP_SRAM_DIR := $(EVB_ROOT)/build/evb_top/sram
TOP_SRAM_VIEWS := $(TOP_SRAM_DIR)/$(TOP_SRAM_NAME).lef $(TOP_SRAM_DIR)/$(TOP_SRAM_NAME)_TT_1p8V_25C.lib

$(TOP_SRAM_VIEWS) &: $(EVB_ROOT)/flow/sram/write_views.tcl $(TOP_SRAM_KIT)/lef/$(TOP_SRAM_NAME).lef $(TOP_SRAM_KIT)/lib/$(TOP_SRAM_NAME)_TT_1p8V_25C.lib
	tclsh $(EVB_ROOT)/flow/sram/write_views.tcl $(TOP_SRAM_KIT) $(TOP_SRAM_DIR)

.PHONY: top-sram-views
top-sram-views: $(TOP_SRAM_VIEWS)

# STAGE STAMPS
# A stage runs again only when the content of one of its inputs changes: its stamp holds
# their hashes and is rewritten only when they differ. Each stage starts from the result
# of the stage before.
define top_stage_sum
.PHONY: top-sum-$(1)
$(TOP_STAMPS)/$(1).sum: top-sum-$(1)
	@true

top-sum-$(1): $(TOP_SRAM_VIEWS) $(3)
	@mkdir -p $(TOP_STAMPS)
	@sha256sum $$($(2)) > $(TOP_STAMPS)/$(1).sum.new
	@if cmp -s $(TOP_STAMPS)/$(1).sum.new $(TOP_STAMPS)/$(1).sum; then \
	  rm $(TOP_STAMPS)/$(1).sum.new; \
	else \
	  mv $(TOP_STAMPS)/$(1).sum.new $(TOP_STAMPS)/$(1).sum; \
	fi
endef

# BAND VIEWS
# The top reads its band views from one folder, in one of two forms. Once the band is
# routed, its own views are copied (BAND_VIEW_SOURCE = routed). Until then an early
# abstract is written from the band's database after the tree, or its placed one, one
# session a corner. The placed band has no tree, so its clock pin carries every register
# (3.7 pF) and its view no insertion delay. An early abstract's LEF gets gate areas on its
# inputs for antenna repair. The routed band's LEF carries the figures of its own pins.
TOP_BAND_ROUTED := $(EVB_ROOT)/build/evb_band/views
TOP_BAND_RESULTS := $(EVB_ROOT)/build/evb_band/results/sky130hd/evb_band/base
BAND_VIEW_SOURCE ?= $(if $(wildcard $(TOP_BAND_ROUTED)/evb_band.gds),routed,abstract)
BAND_ABSTRACT_SOURCE ?= $(if $(wildcard $(TOP_BAND_RESULTS)/4_cts.odb),4_cts,3_place)
TOP_BAND_DB = $(TOP_BAND_RESULTS)/$(BAND_ABSTRACT_SOURCE).odb
TOP_BAND_VIEW_DIR := $(TOP_WORK)/band_views
TOP_CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
TOP_ABSTRACT = env -i PATH="$(PATH)" HOME="$(HOME)" EVB_ROOT=$(EVB_ROOT) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
  EVB_BAND_DB=$(TOP_BAND_DB) EVB_BAND_SDC=$(EVB_ROOT)/constraints/evb_band_func.sdc EVB_ABSTRACT_OUT=$(TOP_BAND_VIEW_DIR)
TOP_GATE_AREAS = tclsh $(EVB_ROOT)/flow/evb_top/gate_areas.tcl

ifeq ($(BAND_VIEW_SOURCE),routed)
TOP_ABSTRACT_INPUTS = $(addprefix $(TOP_BAND_ROUTED)/,evb_band.lef evb_band.gds \
  $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,evb_band_$(corner).lib evb_band_$(corner).insertion)) \
  $(EVB_ROOT)/flow/evb_top/gate_areas.tcl
else
TOP_ABSTRACT_INPUTS = $(TOP_BAND_DB) $(EVB_ROOT)/constraints/evb_band_func.sdc $(EVB_ROOT)/flow/evb_top/band_abstract.tcl \
  $(EVB_ROOT)/flow/common/port_registers.tcl $(EVB_ROOT)/flow/evb_top/gate_areas.tcl
endif

$(eval $(call top_stage_sum,band_views,TOP_ABSTRACT_INPUTS))

$(TOP_STAMPS)/band_views.done: $(TOP_STAMPS)/band_views.sum
	rm -rf $(TOP_BAND_VIEW_DIR)
	mkdir -p $(TOP_BAND_VIEW_DIR)
ifeq ($(BAND_VIEW_SOURCE),routed)
	cp $(TOP_BAND_ROUTED)/evb_band.gds $(TOP_BAND_VIEW_DIR)/evb_band.gds
	for view in ss_100C_1v60:slow tt_025C_1v80:typical ff_n40C_1v95:fast; do \
	  for kind in lib insertion; do \
	    cp $(TOP_BAND_ROUTED)/evb_band_$${view%:*}.$$kind $(TOP_BAND_VIEW_DIR)/evb_band_$${view#*:}.$$kind; \
	  done; \
	done
	cp $(TOP_BAND_ROUTED)/evb_band.lef $(TOP_BAND_VIEW_DIR)/evb_band.lef
else
	$(TOP_ABSTRACT) EVB_ABSTRACT_CORNER=slow EVB_ABSTRACT_LIBS=$(TOP_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	  openroad -no_init -exit $(EVB_ROOT)/flow/evb_top/band_abstract.tcl
	$(TOP_ABSTRACT) EVB_ABSTRACT_CORNER=typical EVB_ABSTRACT_LIBS=$(TOP_CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  openroad -no_init -exit $(EVB_ROOT)/flow/evb_top/band_abstract.tcl
	$(TOP_ABSTRACT) EVB_ABSTRACT_CORNER=fast EVB_ABSTRACT_LIBS=$(TOP_CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib \
	  openroad -no_init -exit $(EVB_ROOT)/flow/evb_top/band_abstract.tcl
	$(TOP_GATE_AREAS) $(TOP_BAND_VIEW_DIR)/evb_band_abstract.lef $(TOP_BAND_VIEW_DIR)/evb_band.lef
endif
	touch $@

.PHONY: top-band-views
top-band-views: $(TOP_STAMPS)/band_views.done

# STAGE INPUTS
TOP_FLOW := $(EVB_ROOT)/flow/evb_top
TOP_COMMON := $(EVB_ROOT)/flow/common
TOP_PRINT = $(MAKE) --no-print-directory -s -f $(TOP_CONFIG) -f $(TOP_FLOW)/print.mk
TOP_BAND_VIEWS = $(shell $(TOP_PRINT) print-band-views)
TOP_RTL = $(addprefix $(EVB_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(EVB_ROOT)/design.json))
TOP_SETTINGS = $(TOP_CONFIG) $(TOP_COMMON)/settings.mk

TOP_SYNTH_INPUTS = $(TOP_SETTINGS) $(EVB_ROOT)/design.json $(TOP_RTL) $(TOP_SRAM_VIEWS)
TOP_FLOORPLAN_INPUTS = $(TOP_SETTINGS) $(EVB_ROOT)/constraints/evb_top_func.sdc $(TOP_BAND_VIEWS) \
  $(TOP_COMMON)/scan_swap.tcl $(addprefix $(TOP_FLOW)/, outline.tcl floorplan.tcl macro_place.tcl io_place.tcl \
  tapcell.tcl pdn.tcl post_pdn.tcl sram_drivers.tcl routing_blockages.tcl)
TOP_PLACE_INPUTS = $(TOP_SETTINGS) $(TOP_COMMON)/tie_padding.tcl $(TOP_COMMON)/placed_report.tcl \
  $(TOP_COMMON)/scan_stitch.tcl $(TOP_COMMON)/port_buffers.tcl $(TOP_FLOW)/port_buffers.tcl $(TOP_FLOW)/place_resize.tcl \
  $(TOP_COMMON)/spare_cells.tcl

TOP_CTS_INPUTS = $(TOP_CTS_CONFIG) $(TOP_COMMON)/post_cts.tcl $(TOP_COMMON)/tie_padding.tcl \
  $(addprefix $(TOP_FLOW)/, cts_prepare.tcl clock_trunk.tcl clock_measure.tcl ring_clock_tap.tcl post_cts.tcl shift_hold.tcl) \
  $(TOP_COMMON)/clock_split.tcl $(EVB_ROOT)/constraints/evb_top_shift.sdc
TOP_GRT_INPUTS = $(TOP_ROUTE_CONFIG) $(addprefix $(TOP_FLOW)/, global_route_setup.tcl hit_buffers.tcl tie_merge.tcl global_route_finish.tcl)
TOP_ROUTE_INPUTS = $(TOP_ROUTE_CONFIG)
TOP_ECO_INPUTS = $(TOP_ROUTE_CONFIG) $(EVB_ROOT)/flow/common/eco.tcl $(EVB_ROOT)/flow/common/pin_antennas.tcl \
  $(TOP_FLOW)/pin_antenna_eco.tcl
TOP_FINAL_INPUTS = $(TOP_ROUTE_CONFIG) $(wildcard $(TOP_BAND_VIEW_DIR)/evb_band.gds)

$(eval $(call top_stage_sum,synth,TOP_SYNTH_INPUTS))
$(eval $(call top_stage_sum,floorplan,TOP_FLOORPLAN_INPUTS,$(TOP_STAMPS)/band_views.done))
$(eval $(call top_stage_sum,place,TOP_PLACE_INPUTS))
$(eval $(call top_stage_sum,cts,TOP_CTS_INPUTS))
$(eval $(call top_stage_sum,grt,TOP_GRT_INPUTS))
$(eval $(call top_stage_sum,route,TOP_ROUTE_INPUTS))
$(eval $(call top_stage_sum,eco,TOP_ECO_INPUTS))
$(eval $(call top_stage_sum,final,TOP_FINAL_INPUTS))

# STAGES
# Synthesis needs no band view, because the band stays a black box. The netlist is read
# into a database with the views and the committed SDC at the start of the floorplan.
$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.sum
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys
	touch $@

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.sum $(TOP_STAMPS)/synth.done
	$(TOP_ORFS) clean_floorplan
	cp $(EVB_ROOT)/constraints/evb_top_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth
	$(TOP_ORFS) do-floorplan
	touch $@

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.sum $(TOP_STAMPS)/floorplan.done
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) do-place
	touch $@

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.sum $(TOP_STAMPS)/place.done
	$(TOP_ORFS_CTS) clean_cts
	$(TOP_ORFS_CTS) do-cts
	$(TOP_ORFS_CTS) run RUN_SCRIPT=$(TOP_FLOW)/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold EVB_HOLD_STEP=shift
	$(TOP_ORFS_CTS) run RUN_SCRIPT=$(TOP_FLOW)/shift_hold.tcl RUN_LOG_NAME_STEM=4_3_func_setup EVB_HOLD_STEP=func
	! grep -E '^(\[ERROR|Error)' $(TOP_WORK)/logs/sky130hd/evb_top/base/4_2_shift_hold.log $(TOP_WORK)/logs/sky130hd/evb_top/base/4_3_func_setup.log
	touch $@

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.sum $(TOP_STAMPS)/cts.done
	$(TOP_ORFS_ROUTE) clean_route
	$(TOP_ORFS_ROUTE) do-5_1_grt
	touch $@

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.sum $(TOP_STAMPS)/grt.done
	$(TOP_ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# REPAIR ON THE ROUTED TOP
# Extraction and repair in two sessions, as for the band (flow/common/eco.tcl). The diodes
# that detailed routing adds after the global-route repair can take a long net over its
# limit: one SRAM din0 net of top route run 14 carried 110 of them and 1.74 ns of slew.
# A third session repairs antennas with the metal behind the band pins counted
# (pin_antenna_eco.tcl).
TOP_ECO = $(TOP_ORFS_ROUTE) run RUN_SCRIPT=$(EVB_ROOT)/flow/common/eco.tcl EVB_ECO_SLEW_MARGIN=20 EVB_ECO_CAP_MARGIN=20 \
  EVB_ECO_STATIC_PORTS="test_mode 0"
TOP_LOGS := $(TOP_WORK)/logs/sky130hd/evb_top/base

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.sum $(TOP_STAMPS)/route.done
	rm -f $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/5_4_eco_access.txt
	$(TOP_ECO) RUN_LOG_NAME_STEM=5_4_eco_extract EVB_ECO_STEP=extract
	for attempt in 1 2 3; do \
	  $(TOP_ECO) RUN_LOG_NAME_STEM=5_4_eco EVB_ECO_STEP=repair && break; \
	  test -s $(TOP_RESULTS)/5_4_eco_access.txt && test $$attempt -lt 3 || exit 1; \
	done
	! grep -E '^(\[ERROR|Error)' $(TOP_LOGS)/5_4_eco_extract.log $(TOP_LOGS)/5_4_eco.log
	test -s $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS_ROUTE) run RUN_SCRIPT=$(TOP_FLOW)/pin_antenna_eco.tcl RUN_LOG_NAME_STEM=5_4_eco_pin_antennas
	! grep -E '^(\[ERROR|Error)' $(TOP_LOGS)/5_4_eco_pin_antennas.log
	touch $@

$(TOP_STAMPS)/final.done: $(TOP_STAMPS)/final.sum $(TOP_STAMPS)/eco.done
	$(TOP_ORFS_ROUTE) clean_finish
	$(TOP_ORFS_ROUTE) do-finish
	$(TOP_ORFS_ROUTE) do-gds
	touch $@

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final
top-synth: $(TOP_STAMPS)/synth.done
top-floorplan: $(TOP_STAMPS)/floorplan.done
top-place: $(TOP_STAMPS)/place.done
top-cts: $(TOP_STAMPS)/cts.done
top-grt: $(TOP_STAMPS)/grt.done
top-route: $(TOP_STAMPS)/route.done
top-eco: $(TOP_STAMPS)/eco.done
top-final: $(TOP_STAMPS)/final.done

# EARLY SIGN-OFF
# Constraints and taps of the placed top, with the band views of this build.
.PHONY: top-early
top-early: top-place
	signoff run $(EVB_ROOT)/signoff/evb_top.toml --early $(TOP_RESULTS)/3_place.odb --out $(TOP_WORK)/early

# FLOORPLAN CHECK
# Each case under tests/cases/check_floorplan overrides the top settings with a value
# that breaks a floorplan target, and the check must fail on exactly that line.
CHECK_FLOORPLAN = openroad -no_init -exit $(EVB_ROOT)/scripts/check_floorplan.tcl
TOP_PLACED_DB ?= $(TOP_RESULTS)/3_place.odb
CHECK_BAND_CONFIG ?= $(EVB_ROOT)/flow/evb_band/config.mk
CHECK_BAND_DB ?= $(EVB_ROOT)/build/evb_band/results/sky130hd/evb_band/base/3_place.odb
FLOORPLAN_CASES := $(wildcard $(EVB_ROOT)/tests/cases/check_floorplan/*.mk)

.PHONY: top-check-floorplan band-check-floorplan check-floorplan-test
top-check-floorplan:
	CHECK_DB=$(TOP_PLACED_DB) CHECK_SETTINGS="$(TOP_CONFIG)" $(CHECK_FLOORPLAN)

band-check-floorplan:
	CHECK_DB=$(CHECK_BAND_DB) CHECK_SETTINGS="$(CHECK_BAND_CONFIG)" $(CHECK_FLOORPLAN)

check-floorplan-test:
	@test -n "$(FLOORPLAN_CASES)" || { echo "check-floorplan-test: no cases"; exit 1; }
	@status=0; \
	for case in $(FLOORPLAN_CASES); do \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$(TOP_WORK)/check_floorplan_$$(basename $$case .mk).log; \
	  mkdir -p $(TOP_WORK); \
	  if CHECK_DB=$(TOP_PLACED_DB) CHECK_SETTINGS="$(TOP_CONFIG) $$case" $(CHECK_FLOORPLAN) > $$log 2>&1; then \
	    echo "FAIL $$(basename $$case): the check passed on a bad input"; status=1; \
	  elif [ -z "$$expected" ] || ! grep -q "^$$expected:" $$log; then \
	    echo "FAIL $$(basename $$case): no line '$$expected' in $$log"; status=1; \
	  else \
	    echo "PASS $$(basename $$case): $$(grep "^$$expected:" $$log)"; \
	  fi; \
	done; \
	exit $$status

# CLOCK ARRIVALS ON THE FINAL LAYOUT
# Read per corner with the parasitics that sign-off extracted, so run after signoff-top.
TOP_SIGNOFF_OUT := $(EVB_ROOT)/build/signoff/evb_top
TOP_CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

.PHONY: top-clock-report
top-clock-report:
	for corner in $(TOP_CLOCK_CORNERS); do \
	  env -i PATH="$(PATH)" HOME="$(HOME)" EVB_ROOT=$(EVB_ROOT) EVB_TOP_FLOW=$(TOP_FLOW) EVB_SRAM=$(TOP_SRAM_NAME) \
	    EVB_CORNER=$$corner EVB_SPEF=$(TOP_SIGNOFF_OUT)/parasitics/$$corner.spef EVB_DB=$(TOP_RESULTS)/6_final.odb \
	    EVB_REPORT=$(TOP_WORK)/clock_arrivals_$$corner.rpt EVB_CELL_LIBS=$(TOP_CELL_LIBS) \
	    EVB_SRAM_LIB=$(TOP_SRAM_DIR)/$(TOP_SRAM_NAME)_TT_1p8V_25C.lib EVB_BAND_SLOW_LIB=$(TOP_BAND_VIEW_DIR)/evb_band_slow.lib \
	    EVB_BAND_TYPICAL_LIB=$(TOP_BAND_VIEW_DIR)/evb_band_typical.lib EVB_BAND_FAST_LIB=$(TOP_BAND_VIEW_DIR)/evb_band_fast.lib \
	    openroad -no_init -exit -threads 4 $(TOP_FLOW)/final_clocks.tcl || exit 1; \
	done
