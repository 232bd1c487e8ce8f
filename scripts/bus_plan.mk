# BUS PLAN
BUS_PLAN_TOP_ODB ?= build/evb_top/results/sky130hd/evb_top/base/6_final.odb
BUS_PLAN_BAND_ODB ?= build/evb_band/results/sky130hd/evb_band/base/6_final.odb
BUS_PLAN_TOP_DIR ?= build/signoff/evb_top
BUS_PLAN_BAND_DIR ?= build/signoff/evb_band
BUS_PLAN_FLAT_DIR ?= build/own/flat_timing
BUS_PLAN_RST ?= build/own/bus_plan.rst
BUS_PLAN_LOG ?= build/own/bus_plan.log

.PHONY: bus-plan

bus-plan:
	@mkdir -p $(dir $(BUS_PLAN_LOG))
	set -o pipefail; BUS_PLAN_TOP_ODB=$(BUS_PLAN_TOP_ODB) BUS_PLAN_BAND_ODB=$(BUS_PLAN_BAND_ODB) \
	  BUS_PLAN_TOP_DIR=$(BUS_PLAN_TOP_DIR) BUS_PLAN_BAND_DIR=$(BUS_PLAN_BAND_DIR) \
	  BUS_PLAN_FLAT_DIR=$(BUS_PLAN_FLAT_DIR) BUS_PLAN_RST=$(BUS_PLAN_RST) \
	  bash scripts/bus_plan.sh | tee $(BUS_PLAN_LOG)
