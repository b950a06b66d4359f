# Lauderdale-CSD: model, bench, layout flow to the finished stream, sign-off and hand-off views.

SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
CONFIG := signoff/lauderdale.toml

.PHONY: all ci test model-test cases cases-check bench signoff-ci signoff clean

all: place

include tools/flow.mk
include tools/sim.mk
include tools/netsim.mk
-include tools/finish_gds.mk
-include tools/em.mk
-include tools/handoff.mk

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

# SIGN-OFF
# Every result from the sources to the finished stream, then the sign-off command and the project's
# own checks on the final netlist and layout. Each check runs even when an earlier one fails, and
# the target fails if any did.
SIGNOFF_CHECKS := signoff-run final-equivalence final-scan-sim final-bist-sim em-check \
  final-clocks final-floorplan handoff

signoff: $(RESULTS)/6_final.gds
	failed=""; for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

.PHONY: signoff-run final-equivalence final-scan-sim final-bist-sim final-clocks final-floorplan

signoff-run:
	signoff run $(CONFIG) --out $(BUILD)/signoff/lauderdale

final-equivalence:
	$(MAKE) --no-print-directory equivalence EQ_STAGE=6_final

final-scan-sim:
	$(MAKE) --no-print-directory scan-sim NETSIM_NETLIST=$(RESULTS)/6_final.v NETSIM_BUILD=$(BUILD)/netsim_final

final-bist-sim:
	$(MAKE) --no-print-directory bist-sim NETSIM_NETLIST=$(RESULTS)/6_final.v NETSIM_BUILD=$(BUILD)/netsim_final

# Clock arrivals, skew, insertion delay and SRAM lead on the final layout, and the floorplan and
# scan targets held to it.
final-clocks:
	mkdir -p $(BUILD)/signoff
	cd $(ROOT) && STAGE_DEF=$(RESULTS)/6_final.def REPORT=$(BUILD)/signoff/final_clocks.rpt \
	  $(ROUTED_TIMING) -exit flow/report_clocks.tcl > $(BUILD)/signoff/final_clocks.log 2>&1 \
	  || { tail -5 $(BUILD)/signoff/final_clocks.log; exit 1; }
	cat $(BUILD)/signoff/final_clocks.rpt

final-floorplan:
	python3 scripts/check_floorplan.py $(RESULTS)/6_final.def --config flow/config.mk

# CONTINUOUS INTEGRATION
test ci: model-test cases-check xcheck signoff-ci place equivalence early check-floorplan scan-sim bist-sim

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/cases
