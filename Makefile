# Whetstone-EVB build and sign-off
SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build

.PHONY: all test model-test cases band top signoff signoff-band signoff-top early clean

all: band-place top-place

# FLOW FRAGMENTS
include flow/evb_band/flow.mk
include flow/evb_top/flow.mk

# MODEL AND VECTORS
model-test:
	python3 tests/test_model.py

cases:
	python3 tests/gen_cases.py

# CI
test:
	bash scripts/run_tests.sh

# SIGN-OFF
signoff-band:
	signoff run signoff/evb_band.toml --out $(BUILD)/signoff/evb_band

signoff-top: signoff-band
	signoff run signoff/evb_top.toml --out $(BUILD)/signoff/evb_top

signoff: signoff-top

clean:
	rm -rf $(BUILD)/evb_band $(BUILD)/evb_top $(BUILD)/signoff $(BUILD)/ci
