# HAND-OFF
# Built from the routed databases and the sign-off runs of both levels that make signoff
# leaves behind. Every input can be pointed elsewhere on the command line.
HANDOFF_OUT ?= build/handoff
HANDOFF_TOP_RESULTS ?= build/evb_top/results/sky130hd/evb_top/base
HANDOFF_BAND_RESULTS ?= build/evb_band/results/sky130hd/evb_band/base
HANDOFF_BAND_VIEWS ?= build/evb_band/views
HANDOFF_SRAM_LIB ?= build/evb_top/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
HANDOFF_TOP_SIGNOFF ?= build/signoff/evb_top
HANDOFF_BAND_SIGNOFF ?= build/signoff/evb_band

.PHONY: handoff handoff-check handoff-check-test

handoff:
	env HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_TOP_RESULTS=$(HANDOFF_TOP_RESULTS) \
	  HANDOFF_BAND_RESULTS=$(HANDOFF_BAND_RESULTS) HANDOFF_BAND_VIEWS=$(HANDOFF_BAND_VIEWS) \
	  HANDOFF_SRAM_LIB=$(HANDOFF_SRAM_LIB) HANDOFF_TOP_SIGNOFF=$(HANDOFF_TOP_SIGNOFF) \
	  HANDOFF_BAND_SIGNOFF=$(HANDOFF_BAND_SIGNOFF) FLOW_HOME=$(FLOW_HOME) bash scripts/handoff_build.sh

# TOP VIEWS AGAINST FLAT TIMING
# The flat sessions read the sign-off runs' layout netlists and parasitics as flat timing
# does, and time the paths of its reports (make flat-timing) again at ss and ff.
HANDOFF_FLAT_REPORTS ?= build/own/flat_timing
HANDOFF_CHECK = env CHECK_VIEWS=$(HANDOFF_OUT)/evb_top CHECK_BAND_VIEWS=$(HANDOFF_OUT)/evb_band \
  CHECK_TOP_DIR=$(HANDOFF_TOP_SIGNOFF) CHECK_BAND_DIR=$(HANDOFF_BAND_SIGNOFF) \
  CHECK_FLAT_REPORTS=$(HANDOFF_FLAT_REPORTS)

handoff-check:
	$(HANDOFF_CHECK) CHECK_OUT=$(HANDOFF_OUT)/check bash scripts/check_top_views.sh

# BAD INPUT
# The fast view is written with all three corners loaded in one session, so it carries
# the slow clock-to-output. The check must fail on the event outputs.
HANDOFF_CASE_OUT := $(HANDOFF_OUT)/cases
HANDOFF_CASE_LINE := FAIL ff_n40C_1v95 event outputs

handoff-check-test:
	@rm -rf $(HANDOFF_CASE_OUT) && mkdir -p $(HANDOFF_CASE_OUT)/three_corners
	@env HANDOFF_OUT=$(HANDOFF_CASE_OUT)/three_corners HANDOFF_CELL_LIBS=$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib \
	  HANDOFF_BAND_VIEWS=$(HANDOFF_BAND_VIEWS) HANDOFF_SRAM_LIB=$(HANDOFF_SRAM_LIB) \
	  HANDOFF_TOP_DB=$(HANDOFF_TOP_RESULTS)/6_final.odb HANDOFF_TOP_SPEFS=$(HANDOFF_TOP_SIGNOFF)/parasitics \
	  HANDOFF_SDC=constraints/evb_top_func.sdc \
	  timeout 1800 openroad -no_init -exit -threads 3 tests/cases/top_views/three_corners.tcl \
	  >$(HANDOFF_CASE_OUT)/three_corners.log 2>&1 \
	  || { echo "FAIL three-corners: no bad view written ($(HANDOFF_CASE_OUT)/three_corners.log)"; exit 1; }
	@log=$(HANDOFF_CASE_OUT)/three_corners_check.log; \
	if $(HANDOFF_CHECK) CHECK_VIEWS=$(HANDOFF_CASE_OUT)/three_corners CHECK_CORNERS=ff_n40C_1v95 \
	    CHECK_OUT=$(HANDOFF_CASE_OUT)/three_corners_check bash scripts/check_top_views.sh >$$log 2>&1; then \
	  echo "FAIL three-corners: the check passed on a bad input ($$log)"; exit 1; \
	elif ! grep -q '^$(HANDOFF_CASE_LINE)' $$log; then \
	  echo "FAIL three-corners: no line '$(HANDOFF_CASE_LINE)' in $$log"; exit 1; \
	else \
	  echo "PASS three-corners: $$(grep -m1 '^$(HANDOFF_CASE_LINE)' $$log)"; \
	fi
