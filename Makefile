# Lauderdale-CSD: model, bench, sign-off and the layout flow through placement.

SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
CONFIG := signoff/lauderdale.toml

.PHONY: all ci test model-test cases cases-check bench signoff-ci signoff clean

all: place

include tools/flow.mk
-include tools/sim.mk
include tools/netsim.mk

# MODEL AND CASES
model-test:
	python3 -m pytest -q model

cases:
	python3 -m model.make_cases

# The committed cases must equal what the generator writes today.
cases-check:
	rm -rf $(BUILD)/cases
	python3 -m model.make_cases --out $(BUILD)/cases
	diff -r --exclude=README.rst tests/cases $(BUILD)/cases

# BENCH AND SIGN-OFF
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

signoff-ci:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci

signoff:
	signoff run $(CONFIG) --out $(BUILD)/signoff/lauderdale

# CONTINUOUS INTEGRATION
test ci: model-test cases-check xcheck signoff-ci place equivalence early check-floorplan scan-sim bist-sim

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/cases
