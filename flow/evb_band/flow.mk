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
  flow/common/tie_padding.tcl flow/common/placed_report.tcl

.PHONY: band-synth band-floorplan band-place band-early band-stamps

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

# EARLY SIGN-OFF
band-early: band-place
	signoff run signoff/evb_band.toml --early $(BAND_RESULTS)/3_place.odb --out $(BAND_WORK)/early
