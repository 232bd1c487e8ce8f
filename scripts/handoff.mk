# HAND-OFF
# Built from the routed databases and the sign-off runs that make signoff leaves behind,
# the top from ECO 1. Every input can be pointed elsewhere on the command line.
HANDOFF_OUT ?= build/handoff
HANDOFF_TOP_RESULTS ?= build/evb_top/results/sky130hd/evb_top/eco1
HANDOFF_BAND_RESULTS ?= build/evb_band/results/sky130hd/evb_band/base
HANDOFF_BAND_VIEWS ?= build/evb_band/views
HANDOFF_SRAM_LIB ?= build/evb_top/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
HANDOFF_TOP_SIGNOFF ?= build/signoff/evb_top_eco1
HANDOFF_BAND_SIGNOFF ?= build/signoff/evb_band

.PHONY: handoff handoff-check handoff-check-test

handoff:
	env HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_TOP_RESULTS=$(HANDOFF_TOP_RESULTS) \
	  HANDOFF_BAND_RESULTS=$(HANDOFF_BAND_RESULTS) HANDOFF_BAND_VIEWS=$(HANDOFF_BAND_VIEWS) \
	  HANDOFF_SRAM_LIB=$(HANDOFF_SRAM_LIB) HANDOFF_TOP_SIGNOFF=$(HANDOFF_TOP_SIGNOFF) \
	  HANDOFF_BAND_SIGNOFF=$(HANDOFF_BAND_SIGNOFF) FLOW_HOME=$(FLOW_HOME) bash scripts/handoff_build.sh

# TOP VIEWS AGAINST FLAT TIMING
# The flat sessions read the sign-off runs' layout netlists and parasitics as flat timing
# does, and time the paths of its reports on the ECO'd top (make own-checks-eco1) again at
# ss and ff.
HANDOFF_FLAT_REPORTS ?= build/own/eco1/flat_timing
HANDOFF_CHECK = env CHECK_VIEWS=$(HANDOFF_OUT)/evb_top CHECK_BAND_VIEWS=$(HANDOFF_OUT)/evb_band \
  CHECK_TOP_DIR=$(HANDOFF_TOP_SIGNOFF) CHECK_BAND_DIR=$(HANDOFF_BAND_SIGNOFF) \
  CHECK_FLAT_REPORTS=$(HANDOFF_FLAT_REPORTS)

handoff-check:
	$(HANDOFF_CHECK) CHECK_OUT=$(HANDOFF_OUT)/check bash scripts/check_top_views.sh

# BAD INPUTS
# The fast view is written with all three corners loaded in one session, so it carries
# the slow clock-to-output. The check must fail on the event outputs. In the second case
# the handed-over functional SDC sources another file, which the check must refuse.
HANDOFF_CASE_OUT := $(HANDOFF_OUT)/cases
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# Case name, views folder, corners and the line that the check must print
define handoff_case
@log=$(HANDOFF_CASE_OUT)/$(1)_check.log; \
	if $(HANDOFF_CHECK) CHECK_VIEWS=$(2) CHECK_CORNERS="$(3)" \
	    CHECK_OUT=$(HANDOFF_CASE_OUT)/$(1)_check bash scripts/check_top_views.sh >$$log 2>&1; then \
	  echo "FAIL $(1): the check passed on a bad input ($$log)"; exit 1; \
	elif ! grep -Eq '^$(4)' $$log; then \
	  echo "FAIL $(1): no line '$(4)' in $$log"; exit 1; \
	else \
	  echo "PASS $(1): $$(grep -Em1 '^$(4)' $$log)"; \
	fi
endef

handoff-check-test:
	@rm -rf $(HANDOFF_CASE_OUT) && mkdir -p $(HANDOFF_CASE_OUT)/three_corners $(HANDOFF_CASE_OUT)/sourced
	@cp $(HANDOFF_OUT)/evb_top/evb_top_func.sdc $(HANDOFF_OUT)/evb_top/evb_top_shift.sdc $(HANDOFF_CASE_OUT)/three_corners/ \
	  || { echo "FAIL cases: no handed-over SDCs in $(HANDOFF_OUT)/evb_top"; exit 1; }
	@env HANDOFF_OUT=$(HANDOFF_CASE_OUT)/three_corners HANDOFF_CELL_LIBS=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib \
	  HANDOFF_BAND_VIEWS=$(HANDOFF_BAND_VIEWS) HANDOFF_SRAM_LIB=$(HANDOFF_SRAM_LIB) \
	  HANDOFF_TOP_DB=$(HANDOFF_TOP_RESULTS)/6_final.odb HANDOFF_TOP_SPEFS=$(HANDOFF_TOP_SIGNOFF)/parasitics \
	  HANDOFF_SDC=constraints/evb_top_func.sdc \
	  timeout 1800 openroad -no_init -exit -threads 3 tests/cases/top_views/three_corners.tcl \
	  >$(HANDOFF_CASE_OUT)/three_corners.log 2>&1 \
	  || { echo "FAIL three-corners: no bad view written ($(HANDOFF_CASE_OUT)/three_corners.log)"; exit 1; }
	$(call handoff_case,three-corners,$(HANDOFF_CASE_OUT)/three_corners,ff_n40C_1v95,FAIL ff_n40C_1v95 event outputs)
	@for corner in $(HANDOFF_CORNERS); do \
	  ln -s $(abspath $(HANDOFF_OUT))/evb_top/evb_top_$$corner.lib $(HANDOFF_CASE_OUT)/sourced/ || exit 1; \
	done
	@cp $(HANDOFF_OUT)/evb_top/evb_top_shift.sdc $(HANDOFF_CASE_OUT)/sourced/
	@sed '/^current_design /a source evb_top_ports.sdc' $(HANDOFF_OUT)/evb_top/evb_top_func.sdc \
	  >$(HANDOFF_CASE_OUT)/sourced/evb_top_func.sdc
	$(call handoff_case,sourced-sdc,$(HANDOFF_CASE_OUT)/sourced,$(HANDOFF_CORNERS),FAIL sdc evb_top_func.sdc line [0-9]+: source reads another file)
