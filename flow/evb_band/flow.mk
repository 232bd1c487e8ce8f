# BAND FLOW
# Each stage starts from the database that the stage before saved. A stage runs again
# only when the content of one of its inputs changed: its stamp holds their hashes and
# is rewritten only when they differ, so a file that was only touched rebuilds nothing.

BAND_CONFIG := $(abspath flow/evb_band/config.mk)
BAND_WORK := $(abspath build/evb_band)
BAND_RESULTS := $(BAND_WORK)/results/sky130hd/evb_band/base
BAND_LOGS := $(BAND_WORK)/logs/sky130hd/evb_band/base
BAND_STAMPS := $(BAND_WORK)/stamps

# ORFS runs in an environment of its own, so that variables exported for other levels
# cannot reach the band's stages.
BAND_ORFS = env -i PATH="$(PATH)" HOME="$(HOME)" TMPDIR=/tmp PDK_ROOT="$(PDK_ROOT)" FLOW_HOME="$(FLOW_HOME)" \
  $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(BAND_CONFIG)

BAND_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/evb_band.json)
BAND_SETTINGS := flow/evb_band/config.mk flow/common/settings.mk
BAND_SDC := constraints/evb_band_func.sdc
BAND_SYNTH_INPUTS := designs/evb_band.json $(BAND_RTL) $(BAND_SETTINGS)
BAND_FLOORPLAN_INPUTS := $(BAND_SETTINGS) $(BAND_SDC) flow/evb_band/io.tcl flow/evb_band/floorplan.tcl \
  flow/evb_band/pdn.tcl flow/common/scan_swap.tcl
BAND_PLACE_INPUTS := $(BAND_SETTINGS) flow/common/scan_stitch.tcl flow/common/port_buffers.tcl \
  flow/common/port_buffers_at_pins.tcl flow/evb_band/global_place.tcl \
  flow/common/tie_padding.tcl flow/common/placed_report.tcl flow/common/spare_cells.tcl
BAND_CTS_INPUTS := $(BAND_SETTINGS) $(BAND_SDC) flow/evb_band/after_place.mk flow/common/post_cts.tcl \
  flow/common/clock_mux_root.tcl flow/common/clock_split.tcl flow/common/clock_skew.tcl flow/common/tie_padding.tcl
BAND_ROUTE_INPUTS := $(BAND_SETTINGS) flow/evb_band/after_place.mk flow/evb_band/global_route.tcl \
  flow/common/antenna_repair.tcl flow/common/tie_padding.tcl
BAND_FINAL_INPUTS := $(BAND_SETTINGS) flow/evb_band/after_place.mk flow/evb_band/fill_rules.py

.PHONY: band-synth band-floorplan band-place band-cts band-grt band-route band-final band-views band-early band-stamps

define band_stamp
	@mkdir -p $(BAND_STAMPS)
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# SYNTHESIS
$(BAND_STAMPS)/synth.sha: band-stamps
	$(call band_stamp,$@,$(BAND_SYNTH_INPUTS))

$(BAND_RESULTS)/1_synth.odb: $(BAND_STAMPS)/synth.sha
	$(BAND_ORFS) do-yosys-canonicalize do-yosys do-1_synth

band-synth: $(BAND_RESULTS)/1_synth.odb

# FLOORPLAN
# The committed SDC is read into the synthesized netlist again here, so that a change of
# constraints alone does not rerun synthesis. A name in it that matches nothing stops the
# stage before the floorplan is written.
$(BAND_STAMPS)/floorplan.sha: $(BAND_RESULTS)/1_synth.odb band-stamps
	$(call band_stamp,$@,$(BAND_RESULTS)/1_2_yosys.v $(BAND_FLOORPLAN_INPUTS))

$(BAND_RESULTS)/2_floorplan.odb: $(BAND_STAMPS)/floorplan.sha
	cp $(BAND_SDC) $(BAND_RESULTS)/1_2_yosys.sdc
	$(BAND_ORFS) do-1_synth
	! grep -E 'WARNING STA-[0-9]+\] .* not found' $(BAND_LOGS)/1_synth.log
	$(BAND_ORFS) do-floorplan

band-floorplan: $(BAND_RESULTS)/2_floorplan.odb

# PLACEMENT
$(BAND_STAMPS)/place.sha: $(BAND_RESULTS)/2_floorplan.odb band-stamps
	$(call band_stamp,$@,$(BAND_RESULTS)/2_floorplan.odb $(BAND_RESULTS)/2_floorplan.sdc $(BAND_PLACE_INPUTS))

$(BAND_RESULTS)/3_place.odb: $(BAND_STAMPS)/place.sha
	$(BAND_ORFS) do-place

band-place: $(BAND_RESULTS)/3_place.odb

# CLOCK TREE
$(BAND_STAMPS)/cts.sha: $(BAND_RESULTS)/3_place.odb band-stamps
	$(call band_stamp,$@,$(BAND_RESULTS)/3_place.odb $(BAND_RESULTS)/3_place.sdc $(BAND_CTS_INPUTS))

$(BAND_RESULTS)/4_cts.odb: $(BAND_STAMPS)/cts.sha
	$(BAND_ORFS) do-cts

band-cts: $(BAND_RESULTS)/4_cts.odb

# ROUTING
# Global routing is a target of its own, so that congestion and timing can be judged
# before the detailed router starts.
$(BAND_STAMPS)/route.sha: $(BAND_RESULTS)/4_cts.odb band-stamps
	$(call band_stamp,$@,$(BAND_RESULTS)/4_cts.odb $(BAND_RESULTS)/4_cts.sdc $(BAND_ROUTE_INPUTS))

$(BAND_RESULTS)/5_1_grt.odb: $(BAND_STAMPS)/route.sha
	$(BAND_ORFS) do-5_1_grt

$(BAND_RESULTS)/5_3_fillcell.odb: $(BAND_RESULTS)/5_1_grt.odb
	$(BAND_ORFS) do-5_2_route do-5_3_fillcell

# ELECTRICAL REPAIR ON THE ROUTED BAND
# The routed band is extracted in one session and repaired in another (eco.tcl), which
# writes 5_route.odb for the final stage. A repair whose router stops on a pin without an
# access point runs again, up to three times, with that pin's net routed again too. Only nets whose pins changed or moved are
# routed again. Clock gates whose registers lie more than 0.2 ns after the mean arrival
# on the extracted wires take their clock one delay buffer earlier, as in the tree stage.
# Setup is repaired to 0.45 ns: a long net that the repair adds gets a placement
# estimate, which read slot gate 0's enable 0.41 ns better than sign-off did (+0.308
# against -0.102 ns) once a wire buffer had split it.
BAND_ECO_INPUTS := flow/common/eco.tcl flow/evb_band/after_place.mk $(BAND_SETTINGS)
BAND_ECO = $(BAND_ORFS) run RUN_SCRIPT=$(abspath flow/common/eco.tcl) EVB_ECO_LATE_GATE_LIMIT=0.2 \
  EVB_ECO_SETUP_MARGIN=0.45

$(BAND_STAMPS)/eco.sha: $(BAND_RESULTS)/5_3_fillcell.odb band-stamps
	$(call band_stamp,$@,$(BAND_RESULTS)/5_3_fillcell.odb $(BAND_ECO_INPUTS))

$(BAND_RESULTS)/5_route.odb: $(BAND_STAMPS)/eco.sha
	rm -f $(BAND_RESULTS)/5_route.odb $(BAND_RESULTS)/5_route.sdc $(BAND_RESULTS)/5_4_eco_access.txt
	$(BAND_ECO) RUN_LOG_NAME_STEM=5_4_eco_extract EVB_ECO_STEP=extract
	for attempt in 1 2 3; do \
	  $(BAND_ECO) RUN_LOG_NAME_STEM=5_4_eco EVB_ECO_STEP=repair && break; \
	  test -s $(BAND_RESULTS)/5_4_eco_access.txt && test $$attempt -lt 3 || exit 1; \
	done
	! grep -E '^(\[ERROR|Error)' $(BAND_LOGS)/5_4_eco_extract.log $(BAND_LOGS)/5_4_eco.log
	test -s $(BAND_RESULTS)/5_route.odb

band-grt: $(BAND_RESULTS)/5_1_grt.odb
band-route: $(BAND_RESULTS)/5_route.odb

# FILL, FINAL REPORT AND GDS
# The platform's fill rules and layer table are copied and changed at run time. Fill
# stops at met4, and the fill shapes stream to the metal fill layers (met1 36/28 up to
# met5 59/28) instead of the routing layers' numbers with datatype 28.
BAND_FILL_DIR := $(BAND_WORK)/fill
BAND_FINISH = $(BAND_ORFS) FILL_CONFIG=$(BAND_FILL_DIR)/fill.json KLAYOUT_TECH_FILE=$(BAND_FILL_DIR)/sky130hd.lyt

$(BAND_STAMPS)/final.sha: $(BAND_RESULTS)/5_route.odb band-stamps
	$(call band_stamp,$@,$(BAND_RESULTS)/5_route.odb $(BAND_RESULTS)/5_route.sdc $(BAND_FINAL_INPUTS))

$(BAND_RESULTS)/6_final.gds: $(BAND_STAMPS)/final.sha
	mkdir -p $(BAND_FILL_DIR)
	python3 flow/evb_band/fill_rules.py $(FLOW_HOME)/platforms/sky130hd $(BAND_FILL_DIR) met4
	rm -f $(BAND_RESULTS)/6_*
	$(BAND_FINISH) do-finish
	$(BAND_FINISH) do-gds

band-final: $(BAND_RESULTS)/6_final.gds

# VIEWS FOR THE TOP
# Each Liberty view is written in a session with its corner alone, because with several
# corners loaded the fast view takes the slow clock-to-output. A second session of the
# corner replaces the setup and hold values by the derated checks, which the model writer
# leaves out, as tables over the pin slews. The three corners run side by side. The views
# read the band's sign-off netlist and extraction, so they are
# written after the band's sign-off run.
BAND_VIEWS := $(BAND_WORK)/views
BAND_SIGNOFF := $(abspath build/signoff/evb_band)
BAND_VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
BAND_VIEW_FILES := $(BAND_VIEWS)/evb_band.lef $(BAND_VIEWS)/evb_band.gds \
  $(foreach corner,$(BAND_VIEW_CORNERS),$(BAND_VIEWS)/evb_band_$(corner).lib $(BAND_VIEWS)/evb_band_$(corner).insertion)

BAND_VIEW_ENV = env -i PATH="$(PATH)" HOME="$(HOME)" TMPDIR=/tmp \
  EVB_CELL_LIBS=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib EVB_VIEW_RESULTS=$(BAND_RESULTS) \
  EVB_VIEW_SIGNOFF=$(BAND_SIGNOFF) EVB_VIEW_SDC=$(abspath $(BAND_SDC)) EVB_VIEW_OUT=$(BAND_VIEWS) \
  EVB_TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  EVB_CELL_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

$(BAND_VIEW_FILES) &: $(BAND_RESULTS)/6_final.gds $(BAND_SIGNOFF)/layout/final.v \
  $(foreach corner,$(BAND_VIEW_CORNERS),$(BAND_SIGNOFF)/parasitics/$(corner).spef) \
  $(addprefix flow/evb_band/,views.tcl view_load.tcl view_checks.tcl view_lef.tcl) \
  flow/common/view_checks.tcl flow/common/lef_antenna.tcl flow/common/port_registers.tcl $(BAND_SDC)
	mkdir -p $(BAND_VIEWS)
	pids=; for corner in $(BAND_VIEW_CORNERS); do \
	  { $(BAND_VIEW_ENV) EVB_VIEW_CORNER=$$corner openroad -no_init -exit -threads 4 flow/evb_band/views.tcl \
	      > $(BAND_VIEWS)/$$corner.log 2>&1 || { tail -20 $(BAND_VIEWS)/$$corner.log; exit 1; }; \
	    $(BAND_VIEW_ENV) EVB_VIEW_CORNER=$$corner openroad -no_init -exit -threads 4 flow/evb_band/view_checks.tcl \
	      > $(BAND_VIEWS)/$${corner}_checks.log 2>&1 || { tail -20 $(BAND_VIEWS)/$${corner}_checks.log; exit 1; }; \
	  } & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed -ne 0 ]; then rm -f $(BAND_VIEWS)/*.lib; exit 1; fi
	$(BAND_VIEW_ENV) openroad -no_init -exit flow/evb_band/view_lef.tcl > $(BAND_VIEWS)/lef.log 2>&1 \
	  || { tail -20 $(BAND_VIEWS)/lef.log; exit 1; }
	cp $(BAND_RESULTS)/6_final.gds $(BAND_VIEWS)/evb_band.gds

band-views: $(BAND_VIEW_FILES)

# EARLY SIGN-OFF
band-early: band-place
	signoff run signoff/evb_band.toml --early $(BAND_RESULTS)/3_place.odb --out $(BAND_WORK)/early

# PIN SLEWS FOR THE VIEWS
# Prints the slews that the routed top gives at the band pins, one corner a session, for
# the table in view_load.tcl. A corner whose session fails prints its FAIL line.
band-pin-slews:
	@for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do \
	  SLEW_CORNER=$$corner SLEW_TOP_DIR=$(BUILD)/signoff/evb_top SLEW_BAND_VIEWS=$(BAND_WORK)/views \
	    SLEW_SDC_DIR=constraints timeout 1800 sta -no_init -exit scripts/band_pin_slews.tcl \
	    > $(BAND_WORK)/pin_slews_$$corner.log 2>&1 \
	    || { echo "FAIL $$corner: see $(BAND_WORK)/pin_slews_$$corner.log"; exit 1; }; \
	  grep '^SLEW' $(BAND_WORK)/pin_slews_$$corner.log; \
	done
