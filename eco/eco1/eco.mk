# ECO 1: BUFFER-NEARLY-FULL FLAG
# The base's sources stay as they are. The patches apply to a copy under build/, whose
# synthesis is the reference for the ECO's equivalence, and the ECO script changes the
# base's routed top with spare cells and wires only. Its results sit beside the base's
# as the flow variant eco1.
ECO1_DIR := eco/eco1
ECO1_WORK := $(BUILD)/eco1
ECO1_SRC := $(ECO1_WORK)/src
ECO1_STAMPS := $(ECO1_WORK)/stamps
ECO1_PATCHES := $(sort $(wildcard $(ECO1_DIR)/*.patch))
ECO1_RESULTS := $(TOP_WORK)/results/sky130hd/evb_top/eco1
ECO1_LOGS := $(TOP_WORK)/logs/sky130hd/evb_top/eco1
ECO1_SIGNOFF := $(BUILD)/signoff/evb_top_eco1
ECO1_MISSES := $(BUILD)/signoff/misses.txt

.PHONY: eco1-sources eco1-synth eco1-route eco1-final signoff-eco1 own-checks-eco1 eco1-nets

define eco1_stamp
	@mkdir -p $(ECO1_STAMPS)
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# PATCHED COPY
eco1-sources:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	python3 $(ECO1_DIR)/sources.py design.json $(ECO1_SRC) $(ECO1_SRC)/design.json

# REFERENCE NETLIST
# The top's own synthesis settings on the patched RTL
ECO1_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)

$(ECO1_STAMPS)/synth.sha: eco1-sources
	$(call eco1_stamp,$@,$(addprefix $(ECO1_SRC)/,$(ECO1_RTL)) $(TOP_SETTINGS) $(TOP_SRAM_VIEWS))

$(ECO1_RESULTS)/1_2_yosys.v: $(ECO1_STAMPS)/synth.sha
	$(TOP_ORFS) FLOW_VARIANT=eco1 VERILOG_FILES="$(addprefix $(abspath $(ECO1_SRC))/,$(ECO1_RTL))" \
	  do-yosys-canonicalize do-yosys

eco1-synth: $(ECO1_RESULTS)/1_2_yosys.v

# ECO ON THE ROUTED BASE
$(ECO1_STAMPS)/route.sha: $(TOP_STAMPS)/final.done
	$(call eco1_stamp,$@,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.sdc $(ECO1_DIR)/eco.tcl \
	  flow/common/pin_antennas.tcl $(TOP_ROUTE_CONFIG))

$(ECO1_RESULTS)/5_route.odb: $(ECO1_STAMPS)/route.sha
	mkdir -p $(ECO1_RESULTS)
	rm -f $(ECO1_RESULTS)/5_route.odb $(ECO1_RESULTS)/5_route.sdc $(ECO1_RESULTS)/6_*
	$(TOP_ORFS_ROUTE) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(abspath $(ECO1_DIR)/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco1
	! grep -E '^(\[ERROR|Error)' $(ECO1_LOGS)/5_4_eco1.log
	test -s $(ECO1_RESULTS)/5_route.odb

eco1-route: $(ECO1_RESULTS)/5_route.odb

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/5_route.odb
	$(TOP_ORFS_ROUTE) FLOW_VARIANT=eco1 do-finish
	$(TOP_ORFS_ROUTE) FLOW_VARIANT=eco1 do-gds

eco1-final: $(ECO1_RESULTS)/6_final.gds $(ECO1_RESULTS)/1_2_yosys.v

# SIGN-OFF AND OWN CHECKS ON THE ECO'D TOP
signoff-eco1: eco1-final
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/evb_top_eco1.toml $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF) || echo evb_top_eco1 >> $(ECO1_MISSES)

ECO1_OWN := $(BUILD)/own/eco1

own-checks-eco1:
	@mkdir -p $(ECO1_OWN)
	set -o pipefail; env FLAT_TOP_DIR=$(ECO1_SIGNOFF) FLAT_OUT=$(ECO1_OWN)/flat_timing \
	  bash scripts/flat_timing.sh | tee $(ECO1_OWN)/flat_timing.txt
	set -o pipefail; env SCAN_TOP_NETLIST=$(ECO1_SIGNOFF)/layout/final.v SCAN_OUT=$(ECO1_OWN)/scan_shift \
	  bash scripts/scan_shift.sh | tee $(ECO1_OWN)/scan_shift.txt
	set -o pipefail; env FOUR_STATE_DESIGN=$(ECO1_SRC)/design.json FOUR_STATE_OUT=$(ECO1_OWN)/four_state \
	  bash scripts/four_state.sh | tee $(ECO1_OWN)/four_state.txt
	set -o pipefail; env TARGETS_TOP_DB=$(ECO1_RESULTS)/6_final.odb TARGETS_TOP_SIGNOFF=$(ECO1_SIGNOFF) \
	  TARGETS_OUT=$(ECO1_OWN)/targets bash scripts/targets.sh | tee $(ECO1_OWN)/targets.txt
	$(MAKE) gds-antenna-eco1

# Load and slew of every net that the ECO added, at ss on the sign-off extraction
eco1-nets:
	env ECO_SIGNOFF=$(ECO1_SIGNOFF) ECO_BAND_LIB=$(TOP_BAND_VIEW_DIR)/evb_band_slow.lib \
	  sta -no_init -exit $(ECO1_DIR)/new_nets.tcl | grep -E '^(NET|FAIL)'
