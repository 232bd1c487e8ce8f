# Whetstone-EVB build and sign-off
SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build

.PHONY: all test model-test cases signoff signoff-band signoff-top pictures clean

all: band-place top-place

# FLOW FRAGMENTS
include flow/evb_band/flow.mk
include flow/evb_top/flow.mk
include scripts/scripts.mk
include scripts/bus_plan.mk
include scripts/handoff.mk
include eco/eco1/eco.mk

# MODEL AND VECTORS
model-test:
	python3 tests/test_model.py

cases:
	python3 tests/gen_cases.py

# CI
test:
	bash scripts/run_tests.sh

# SIGN-OFF
# Every level is built to GDS first. A failing verdict does not stop the later levels and
# the own checks, so one run lists every miss, and the target fails at the end.
SIGNOFF_MISSES := $(BUILD)/signoff/misses.txt

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run, after a change that moves
# the recorded figures.
SIGNOFF_FLAGS ?=

# The band's views read its sign-off extraction, so they follow its run.
signoff-band: band-final
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/evb_band.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/evb_band || echo evb_band >> $(SIGNOFF_MISSES)
	$(MAKE) band-views

signoff-top: top-final
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/evb_top.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/evb_top || echo evb_top >> $(SIGNOFF_MISSES)

# The top runs in a make of its own, which finds the routed band views when it starts
# and so builds on them instead of an early abstract. The base's own checks run beside
# ECO 1, which starts from the signed-off base top.
signoff:
	@mkdir -p $(BUILD)/signoff
	@rm -f $(SIGNOFF_MISSES)
	$(MAKE) signoff-band
	$(MAKE) signoff-top
	{ $(MAKE) -k own-checks || echo own-checks >> $(SIGNOFF_MISSES); } & \
	{ $(MAKE) signoff-eco1 || echo eco1-build >> $(SIGNOFF_MISSES); \
	  $(MAKE) -k own-checks-eco1 || echo own-checks-eco1 >> $(SIGNOFF_MISSES); }; \
	wait
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "misses: $$(cat $(SIGNOFF_MISSES) | tr '\n' ' ')"; exit 1; fi

# LAYOUT PICTURES
# Small PNGs for the README and runs/, from the band's database and the ECO'd top.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/picture.tcl
BAND_PICTURE_DB ?= build/evb_band/results/sky130hd/evb_band/base/6_final.odb
TOP_PICTURE_DB ?= build/evb_top/results/sky130hd/evb_top/eco1/6_final.odb

pictures:
	PICTURE_ODB=$(BAND_PICTURE_DB) PICTURE_PNG=$(BUILD)/band_picture.png $(PICTURE)
	convert $(BUILD)/band_picture.png -resize 300x -colors 32 runs/pictures/evb_band.png
	PICTURE_ODB=$(TOP_PICTURE_DB) PICTURE_PNG=$(BUILD)/top_picture.png $(PICTURE)
	convert $(BUILD)/top_picture.png -colors 64 runs/pictures/evb_top.png

clean:
	rm -rf $(BUILD)/evb_band $(BUILD)/evb_top $(BUILD)/signoff $(BUILD)/ci $(BUILD)/eco1
