# OWN SIGN-OFF CHECKS
# Each reads the levels as built and signed off, and exits non-zero on any miss.
OWN_BUILD := build/own
OWN_CASES := tests/cases/own_checks

.PHONY: own-checks flat-timing scan-shift four-state targets supply-feeds supply-feeds-check race-tests \
  flag-samplers flag-samplers-eco1 flag-samplers-test

own-checks: flat-timing scan-shift four-state targets supply-feeds-check gds-antenna

# Each check's lines and verdict are kept in build/own/NAME.txt as well.
flat-timing scan-shift four-state targets:
	@mkdir -p $(OWN_BUILD)
	set -o pipefail; bash scripts/$(subst -,_,$@).sh | tee $(OWN_BUILD)/$(subst -,_,$@).txt

# FORCED RACES
# RTL only: each register that samples an asynchronously asserted flag takes either value
# at the deciding edge, and a copy or a status answer must still be whole.
race-tests:
	bash scripts/race_tests.sh --out $(BUILD)/race

# FLAG SAMPLERS
# RTL only: every register that samples an asynchronously asserted flag, found in the
# elaborated RTL, must stand in tb/flag_samplers.txt with its decision and its test, so
# that the forced races cannot miss a sampler that a change adds. The bad input gives the
# copy gate its release 1.2 enable, which samples the ring-in-reset flag beside
# config_copy, and the check must name that gate.
FLAG_CASE := $(BUILD)/flag_samplers_case

flag-samplers:
	bash scripts/flag_samplers.sh --out $(BUILD)/flag_samplers

# The patched RTL of ECO 1, as make eco1-sources writes it
flag-samplers-eco1:
	bash scripts/flag_samplers.sh --rtl $(BUILD)/eco1/src --out $(BUILD)/eco1/flag_samplers

flag-samplers-test:
	rm -rf $(FLAG_CASE) && mkdir -p $(FLAG_CASE) && cp -r rtl $(FLAG_CASE)/
	sed -i 's/\.enable    (config_copy || band_core_reset),/.enable    (copy_request || band_core_reset),/' \
	  $(FLAG_CASE)/rtl/evb_ring_top.sv
	@if cmp -s rtl/evb_ring_top.sv $(FLAG_CASE)/rtl/evb_ring_top.sv; then \
	  echo "FAIL flag-samplers-test: the copy gate's enable was not found in rtl/evb_ring_top.sv"; exit 1; fi
	@bash scripts/flag_samplers.sh --rtl $(FLAG_CASE) --out $(FLAG_CASE)/run > $(FLAG_CASE)/run.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL u_ring_top.u_ring_flag_sync.release_stage2 -> u_ring_top.u_copy_gate.u_gate/GATE: samples the flag' $(FLAG_CASE)/run.log \
	   && grep -q '^FLAG SAMPLERS FAIL: 6 samplers found, 5 listed, 1 differ' $(FLAG_CASE)/run.log; then \
	  echo "PASS flag-samplers-test: the check fails on the second sampler of the copy decision"; \
	else \
	  cat $(FLAG_CASE)/run.log; echo "FAIL flag-samplers-test: the check did not fail as expected (exit $$status)"; exit 1; \
	fi

# SUPPLY FEEDS
# Both top configurations feed every met5 strap at its two ends. supply-feeds writes
# their tables from the top's floorplan, and supply-feeds-check fails when a table no
# longer matches the straps.
FEEDS_ODB ?= build/evb_top/results/sky130hd/evb_top/base/2_floorplan.odb

supply-feeds:
	bash scripts/supply_feeds.sh write $(FEEDS_ODB)

supply-feeds-check:
	@mkdir -p $(OWN_BUILD)
	set -o pipefail; bash scripts/supply_feeds.sh check $(FEEDS_ODB) | tee $(OWN_BUILD)/supply_feeds.txt

# BAD INPUTS
# Every check must fail on its case with the named line. A case that needs the
# signed-off levels fails too while they are missing, since its line is not printed.
OWN_CASE_RUNS := $(OWN_BUILD)/cases

define own_case
	@mkdir -p $(OWN_CASE_RUNS)
	@log=$(OWN_CASE_RUNS)/$(1).log; \
	if $(3) >$$log 2>&1; then \
	  echo "FAIL $(1): the check passed on a bad input ($$log)"; exit 1; \
	elif ! grep -q '^$(2)' $$log; then \
	  echo "FAIL $(1): no line '$(2)' in $$log"; exit 1; \
	else \
	  echo "PASS $(1): $$(grep -m1 '^$(2)' $$log)"; \
	fi
endef

.PHONY: own-checks-test own-case-flat-missing own-case-flat-unannotated own-case-flat-negative \
  own-case-scan-stuck own-case-four-state own-case-latency own-case-ir own-case-feeds

own-checks-test: own-case-flat-missing own-case-flat-unannotated own-case-flat-negative \
  own-case-scan-stuck own-case-four-state own-case-latency own-case-ir own-case-feeds

own-case-flat-missing:
	$(call own_case,flat-missing,FAIL inputs: $(OWN_CASES)/no_band/layout/final.v is missing,env FLAT_BAND_DIR=$(OWN_CASES)/no_band FLAT_OUT=$(OWN_CASE_RUNS)/flat_missing bash scripts/flat_timing.sh)

# The band SPEF loses one net, which then has no parasitics in any band.
FLAT_BAND_DIR ?= build/signoff/evb_band
FLAT_TOP_DIR ?= build/signoff/evb_top
OWN_UNANNOTATED := $(OWN_CASE_RUNS)/unannotated_band

own-case-flat-unannotated:
	@rm -rf $(OWN_UNANNOTATED) && mkdir -p $(OWN_UNANNOTATED)/layout $(OWN_UNANNOTATED)/parasitics
	@ln -sf $(abspath $(FLAT_BAND_DIR))/layout/final.v $(OWN_UNANNOTATED)/layout/final.v
	@for spef in $(FLAT_BAND_DIR)/parasitics/*.spef; do \
	  awk -f $(OWN_CASES)/spef_drop_net.awk $$spef > $(OWN_UNANNOTATED)/parasitics/$$(basename $$spef); \
	done
	$(call own_case,flat-unannotated,FAIL func ss_100C_1v60 annotation,env FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_BAND_DIR=$(OWN_UNANNOTATED) FLAT_OUT=$(OWN_CASE_RUNS)/flat_unannotated bash scripts/flat_timing.sh)

own-case-flat-negative:
	$(call own_case,flat-negative,FAIL func ss_100C_1v60 overall,env FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_BAND_DIR=$(FLAT_BAND_DIR) FLAT_SDC_DIR=$(OWN_CASES)/tight_sdc FLAT_OUT=$(OWN_CASE_RUNS)/flat_negative bash scripts/flat_timing.sh)

own-case-scan-stuck:
	$(call own_case,scan-stuck,FAIL shift chain 2,env SCAN_SHIFT_EXTRA=$(OWN_CASES)/scan_shift_stuck.sv SCAN_OUT=$(OWN_CASE_RUNS)/scan_stuck bash scripts/scan_shift.sh)

own-case-four-state:
	$(call own_case,four-state,FAIL ring_dout,env FOUR_STATE_EXTRA=$(OWN_CASES)/four_state_lost_reset.sv FOUR_STATE_OUT=$(OWN_CASE_RUNS)/four_state bash scripts/four_state.sh)

own-case-latency:
	$(call own_case,latency,FAIL latency band 0,env TARGETS_LATENCY_LOG=$(OWN_CASES)/latency_over.log TARGETS_OUT=$(OWN_CASE_RUNS)/latency bash scripts/targets.sh)

own-case-ir:
	$(call own_case,ir,FAIL ir drop,env TARGETS_BAND_SIGNOFF=$(OWN_CASES)/ir_high/evb_band TARGETS_TOP_SIGNOFF=$(OWN_CASES)/ir_high/evb_top TARGETS_OUT=$(OWN_CASE_RUNS)/ir bash scripts/targets.sh)

# The table of the top before the die was widened, whose east feeds stand 67 um inside
# the straps' ends
own-case-feeds:
	$(call own_case,feeds,FAIL supply feeds,env FEEDS_CONFIGS=$(OWN_CASES)/stale_feeds.toml FEEDS_OUT=$(OWN_CASE_RUNS)/feeds bash scripts/supply_feeds.sh check $(FEEDS_ODB))

# GDS ANTENNAS
# check_antennas, and so sign-off's antenna check, sees behind a macro's pin only the
# figures of its LEF, never the metal and the gates inside the macro. This check reads the
# whole GDS, the bands and SRAMs included, one metal layer at a time (see the script).
# Misses are named by the top-level nets whose wires they touch, from the routed DEF.
GDS_ANTENNA_TLEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
GDS_ANTENNA_LEFS := $(GDS_ANTENNA_TLEF) $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  build/evb_top/band_views/evb_band.lef build/evb_top/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef
GDS_ANTENNA = $(PYTHON_EXE) scripts/gds_antenna.py --tlef $(GDS_ANTENNA_TLEF) $(addprefix --lef ,$(GDS_ANTENNA_LEFS))

.PHONY: gds-antenna gds-antenna-eco1 gds-antenna-test pin-antennas-test

gds-antenna:
	@mkdir -p $(OWN_BUILD)
	set -o pipefail; $(GDS_ANTENNA) --gds build/evb_top/results/sky130hd/evb_top/base/6_final.gds --top evb_top \
	  --def build/evb_top/results/sky130hd/evb_top/base/6_final.def --report $(OWN_BUILD)/gds_antenna.rpt \
	  | tee $(OWN_BUILD)/gds_antenna.txt

gds-antenna-eco1:
	@mkdir -p $(OWN_BUILD)/eco1
	set -o pipefail; $(GDS_ANTENNA) --gds build/evb_top/results/sky130hd/evb_top/eco1/6_final.gds --top evb_top \
	  --def build/evb_top/results/sky130hd/evb_top/eco1/6_final.def --report $(OWN_BUILD)/eco1/gds_antenna.rpt \
	  | tee $(OWN_BUILD)/eco1/gds_antenna.txt

# The bad input: a macro with three gates behind met3 wires that continue at the top (see
# scripts/gds_antenna_case.py). Two nets must fail on met3 against 400, one only through the
# metal inside the macro and one whose driver joins through met4, and the third must pass.
gds-antenna-test:
	@mkdir -p $(OWN_CASE_RUNS)
	$(PYTHON_EXE) scripts/gds_antenna_case.py $(OWN_CASE_RUNS)/gds_antenna_case.gds
	@log=$(OWN_CASE_RUNS)/gds_antenna.log; \
	$(PYTHON_EXE) scripts/gds_antenna.py --tlef $(GDS_ANTENNA_TLEF) --gds $(OWN_CASE_RUNS)/gds_antenna_case.gds \
	  --top top --report $(OWN_CASE_RUNS)/gds_antenna.rpt > $$log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && [ $$(grep -c '^MISS met3 ratio 1979 against 400:' $$log) -eq 2 ] \
	   && [ $$(grep -c '^MISS' $$log) -eq 2 ] && grep -q '^GDS ANTENNA FAIL: 2 nets over the limit' $$log; then \
	  echo "PASS gds-antenna-test: $$(grep -m1 '^GDS ANTENNA FAIL' $$log)"; \
	else \
	  cat $$log; echo "FAIL gds-antenna-test: the check did not fail as expected (exit $$status)"; exit 1; \
	fi

# The check of metal behind macro pins (flow/common/pin_antennas.tcl), which the top's
# repair on the routed database runs, on its bad input (scripts/pin_antenna_case.py): the
# routed top's net that check_antennas passed and the GDS check did not, twice.
# check_antennas alone must pass both; with the metal behind the pins the net hit must
# fail on met3 at 2890 against 2778, and the net clear, whose large metal lies below its
# pin's layer, pass.
PIN_CASE_RUNS := $(OWN_CASE_RUNS)/pin_antennas
pin-antennas-test:
	@mkdir -p $(PIN_CASE_RUNS)
	python3 scripts/pin_antenna_case.py $(PIN_CASE_RUNS)
	@log=$(PIN_CASE_RUNS)/pin_antennas.log; \
	env PIN_CASE_DIR=$(PIN_CASE_RUNS) TECH_LEF=$(GDS_ANTENNA_TLEF) \
	  SC_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef ADDITIONAL_LEFS=$(PIN_CASE_RUNS)/pin_macro.lef \
	  timeout 600 openroad -no_init -exit scripts/pin_antenna_case.tcl > $$log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && grep -q '^case: check_antennas alone: 0 nets over the limit' $$log \
	   && [ $$(grep -c '^case: OVER hit at flop_hit/D on met3: 2890 against 2778$$' $$log) -eq 1 ] \
	   && [ $$(grep -c '^case: OVER' $$log) -eq 1 ] && grep -q '^case: clear within' $$log; then \
	  echo "PASS pin-antennas-test: $$(grep '^case: OVER' $$log)"; \
	else \
	  tail -20 $$log; echo "FAIL pin-antennas-test: the check did not judge the case as expected (exit $$status)"; exit 1; \
	fi
