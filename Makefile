# Lauderdale-CSD: model, bench, layout flow to the finished stream, sign-off and hand-off views.

SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build
CONFIG ?= signoff/lauderdale.toml
SIGNOFF_NAME ?= $(basename $(notdir $(CONFIG)))
SIGNOFF_ARGS ?=

# One layout serves two sign-off levels: the specification at 115 MHz and the 133 MHz grade, each
# with its own core period. The layout is closed at the grade's, and the timing reports take either.
LEVELS := lauderdale lauderdale_133
PERIOD_lauderdale := 8.695
PERIOD_lauderdale_133 := 7.5
CORE_PERIOD ?= $(PERIOD_lauderdale_133)
export CORE_PERIOD

.PHONY: all ci test model-test cases cases-check bench signoff-ci signoff clean

all: place

include flow/views.mk
include tools/flow.mk
include tools/sim.mk
include tools/netsim.mk
-include tools/handoff.mk
include tools/mutants.mk
include tools/macro_timing.mk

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
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench_$(SIGNOFF_NAME)

# The specification's level with coverage and mutants, the grade's with its bench at 7.5 ns.
signoff-ci:
	failed=""; \
	signoff run signoff/lauderdale.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci \
	  || failed="$$failed lauderdale"; \
	signoff run signoff/lauderdale_133.toml --only lock,design,bench --out $(BUILD)/signoff/ci_133 \
	  || failed="$$failed lauderdale_133"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# SEAL RING AND FILL
# The stock finish stage copies the merged stream to 6_final.gds as it stands. The finished stream is
# built in its own folder and copied over that, so that a later finish stage rebuilds it too.
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FINISH_DIR := $(FLOW_BUILD)/finish

.PHONY: finish-gds

finish-gds: $(RESULTS)/6_final.gds

# The kit's generator draws the ring over the whole die, from the outline in the final DEF.
$(FINISH_DIR)/sealring.gds: $(RESULTS)/6_final.def
	mkdir -p $(FINISH_DIR) $(FLOW_BUILD)/logs
	set -e; outline=$$(awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
	  /^DIEAREA/ { print ($$7 - $$3) / units, ($$8 - $$4) / units, $$3 / units, $$4 / units; exit }' $<); \
	set -- $$outline; test $$# -eq 4; \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz \
	  -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$$1 -rd height=$$2 -rd offset_x=$$3 -rd offset_y=$$4 \
	  -rd output=$@ > $(FLOW_BUILD)/logs/6_sealring.log 2>&1
	test -s $@

$(FINISH_DIR)/6_final.gds: $(RESULTS)/6_1_merged.gds $(FINISH_DIR)/sealring.gds $(ROOT)/flow/finish_gds.py
	klayout -b -r $(ROOT)/flow/finish_gds.py -rd in_gds=$< -rd out_gds=$@ \
	  -rd seal_gds=$(FINISH_DIR)/sealring.gds -rd top=lauderdale_chip > $(FLOW_BUILD)/logs/6_finish_gds.log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/logs/6_finish_gds.log; exit 1)
	cat $(FLOW_BUILD)/logs/6_finish_gds.log

$(RESULTS)/6_final.gds: $(FINISH_DIR)/6_final.gds
	cp $< $@

# SIGN-OFF
# Every result from the sources to the finished stream, then the sign-off command at both levels and
# the project's own checks: the four-state check of the RTL, and the rest on the final netlist and
# layout, the timing reports at both core periods. The two levels run side by side in the background
# with SIGNOFF_CORES each, and the own checks meanwhile; the electromigration check reads the grade's
# current tables and the hand-off check each level's report, so they come after. Each check runs
# even when an earlier one fails, and the target fails if any did.
SIGNOFF_CORES ?= 6
SIGNOFF_CHECKS := xcheck bist-status final-equivalence final-scan-sim final-bist-sim final-clocks final-margins \
  revision-timing final-floorplan strap-vias wide-space handoff-views
SIGNOFF_AFTER := em-check handoff-check

signoff: $(RESULTS)/6_final.gds
	mkdir -p $(BUILD)/signoff
	failed=""; pids=""; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory signoff-run-$$level SIGNOFF_ARGS="$(SIGNOFF_ARGS) -j $(SIGNOFF_CORES)" \
	    > $(BUILD)/signoff/$$level.log 2>&1 & pids="$$pids $$!:$$level"; done; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	for entry in $$pids; do \
	  wait $${entry%%:*} || failed="$$failed signoff-run-$${entry#*:}"; \
	  tail -n 3 $(BUILD)/signoff/$${entry#*:}.log; done; \
	for check in $(SIGNOFF_AFTER); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

.PHONY: signoff-run $(addprefix signoff-run-,$(LEVELS)) final-equivalence final-scan-sim final-bist-sim final-clocks \
  final-margins final-floorplan

signoff-run:
	signoff run $(CONFIG) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(SIGNOFF_NAME)

$(addprefix signoff-run-,$(LEVELS)): signoff-run-%:
	$(MAKE) --no-print-directory signoff-run CONFIG=signoff/$*.toml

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

# Worst setup slack between registers, from the SRAMs' read clocks and into the SRAMs, of each clock
# in each mode at the slow corner and at each level's core period, which sign-off's worst figure, a
# borrowing lockup latch, hides.
MARGINS_REPORT := $(BUILD)/signoff/final_margins.rpt

.PHONY: final-margins-level

final-margins:
	mkdir -p $(BUILD)/signoff && rm -f $(MARGINS_REPORT) $(MARGINS_REPORT).*
	for level in $(LEVELS); do $(MAKE) --no-print-directory final-margins-level LEVEL=$$level || exit 1; \
	  sed "s/^/$$level /" $(MARGINS_REPORT).$$level >> $(MARGINS_REPORT); done
	cat $(MARGINS_REPORT)

final-margins-level:
	for mode in func shift bist; do \
	  cd $(ROOT) && CORE_PERIOD=$(PERIOD_$(LEVEL)) MODE=$$mode STAGE_DEF=$(RESULTS)/6_final.def \
	    REPORT=$(MARGINS_REPORT).$(LEVEL) $(ROUTED_TIMING) -exit flow/report_margins.tcl \
	    > $(BUILD)/signoff/final_margins_$(LEVEL)_$$mode.log 2>&1 \
	    || { tail -5 $(BUILD)/signoff/final_margins_$(LEVEL)_$$mode.log; exit 1; }; \
	done

# SETUP PATHS BY UNIT
# Every endpoint of func and bist at the slow corner with less setup slack than 5% of the core
# period, grouped by path class and by the units that the path starts and ends in. PATHS_PERIOD is
# the grade's period unless told otherwise.
PATHS_PERIOD ?= $(PERIOD_lauderdale_133)
PATHS_DIR = $(BUILD)/signoff/paths_$(PATHS_PERIOD)

.PHONY: final-paths

final-paths:
	mkdir -p $(PATHS_DIR) && rm -f $(PATHS_DIR)/*
	cd $(ROOT) && margin=$$(awk 'BEGIN { print 0.05 * $(PATHS_PERIOD) }') && for mode in func bist; do \
	  CORE_PERIOD=$(PATHS_PERIOD) MODE=$$mode CORNER=slow CHECK=max MARGIN=$$margin \
	    STAGE_DEF=$(RESULTS)/6_final.def REPORT=$(PATHS_DIR)/$$mode.json \
	    $(ROUTED_TIMING) -threads 1 -exit flow/report_paths.tcl > $(PATHS_DIR)/$$mode.log 2>&1 & \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	test $$failed = 0 || { tail -n 3 $(PATHS_DIR)/*.log; exit 1; }
	python3 scripts/timing_by_unit.py $(PATHS_DIR)/func.json $(PATHS_DIR)/bist.json \
	  --csv $(PATHS_DIR)/paths_by_unit.csv > $(PATHS_DIR)/paths_by_unit.txt
	cat $(PATHS_DIR)/paths_by_unit.txt

# TIMING UNDER BOTH CELL REVISIONS
# Worst setup and hold of the final layout in every mode at every corner and at each level's core
# period, one session each, under the platform's standard-cell revision that the flow and sign-off
# read and under the kit's later one. The target fails on a negative slack under either.
REVISION_REPORT := $(BUILD)/signoff/revision_timing.rpt
REVISION_MODES := func shift bist
REVISION_CORNERS := slow typ fast

.PHONY: revision-timing revision-timing-sessions

revision-timing: $(RESULTS)/6_final.def
	mkdir -p $(BUILD)/signoff && rm -f $(REVISION_REPORT)*
	printf '%-15s %-8s %-5s %-16s %8s %8s\n' level revision mode corner setup hold > $(REVISION_REPORT)
	for level in $(LEVELS); do for revision in platform kit; do \
	  $(MAKE) --no-print-directory revision-timing-sessions STDCELL_VIEWS=$$revision LEVEL=$$level || exit 1; done; done
	for level in $(LEVELS); do for revision in platform kit; do for mode in $(REVISION_MODES); do \
	  for corner in $(REVISION_CORNERS); do \
	    printf '%-15s ' $$level >> $(REVISION_REPORT); \
	    cat $(REVISION_REPORT).$$level.$$revision.$$mode.$$corner.line >> $(REVISION_REPORT) || exit 1; \
	done; done; done; done
	cat $(REVISION_REPORT)
	awk 'NR > 1 && ($$5 < 0 || $$6 < 0) { bad++ } END { if (NR != 37) { print "expected 36 sessions"; exit 1 } \
	  if (bad) { print bad " sessions with negative slack"; exit 1 } }' $(REVISION_REPORT)

revision-timing-sessions:
	cd $(ROOT) && for mode in $(REVISION_MODES); do for corner in $(REVISION_CORNERS); do \
	  CORE_PERIOD=$(PERIOD_$(LEVEL)) REVISION=$(STDCELL_VIEWS) MODE=$$mode CORNER=$$corner \
	    STAGE_DEF=$(RESULTS)/6_final.def REPORT=$(REVISION_REPORT).$(LEVEL).$(STDCELL_VIEWS).$$mode.$$corner.line \
	    $(ROUTED_TIMING) -threads 1 -exit flow/report_corner.tcl \
	    > $(BUILD)/signoff/revision_$(LEVEL)_$(STDCELL_VIEWS)_$${mode}_$$corner.log 2>&1 & \
	done; done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	test $$failed = 0 || { tail -n 3 $(BUILD)/signoff/revision_$(LEVEL)_$(STDCELL_VIEWS)_*.log; exit 1; }

final-floorplan:
	python3 scripts/check_floorplan.py $(RESULTS)/6_final.def --config flow/config.mk

# SPACE BESIDE WIDE TOPMETAL2 LINES
# The kit's recommended space beside a wide TopMetal2 line (rule TM2.bR) in the finished stream,
# which sign-off's drc does not report.
.PHONY: wide-space

wide-space:
	cd $(ROOT) && klayout -b -r scripts/wide_space.py -rd gds=$(RESULTS)/6_final.gds -rd top=lauderdale_chip

# SRAM STRAP VIAS
# Every supply pin shape of every SRAM must carry the full Via4 array that its width and its strap
# allow. STRAP_DEF names the layout, the final one unless told otherwise.
STRAP_DEF = $(or $(DEF),$(RESULTS)/6_final.def)

.PHONY: strap-vias strap-vias-placed

strap-vias:
	cd $(ROOT) && python3 scripts/sram_strap_vias.py $(STRAP_DEF) $(addprefix --lef ,$(VIEW_LEFS))

strap-vias-placed: $(RESULTS)/3_place.def
	$(MAKE) --no-print-directory strap-vias DEF=$(RESULTS)/3_place.def

# ELECTROMIGRATION
# Supply current density at 1.25 times the workload's current, from the current tables of sign-off's
# static IR analysis, against 70% of the technology LEF's DC limits derated from 105 C to 125 C. The
# cell, pad and SRAM views give the pin metal through which the grid is fed and drawn. Each core
# supply pad's current into the grid must add up with the others to the load. The grade's tables are
# read, since its load is the higher.
EM_IR_DIR ?= $(BUILD)/signoff/lauderdale_133/ir
EM_REPORT ?= $(BUILD)/signoff/em_check.rpt

.PHONY: em-check

em-check:
	mkdir -p $(dir $(EM_REPORT))
	set -o pipefail; cd $(ROOT) && python3 scripts/em_check.py $(EM_IR_DIR) $(addprefix --lef ,$(VIEW_LEFS)) \
	  | tee $(EM_REPORT)

# PAD TABLE
# The table in the integration notes comes from the final DEF unless DEF names another. The pad ring
# and bond pads are placed with the floorplan, so the placed DEF gives the same table. The check
# compares everything but the line that names the DEF.
PAD_TABLE_DEF = $(or $(DEF),$(RESULTS)/6_final.def)
PAD_TABLE_DIR := $(BUILD)/pad_table
PAD_TABLE_LEFS := $(filter %/sg13g2_io.lef %/bondpad_70x70.lef,$(VIEW_LEFS))
PAD_TABLE := python3 scripts/pad_table.py --plan doc/plan.rst $(addprefix --lef ,$(PAD_TABLE_LEFS))

.PHONY: pad-table pad-table-check pad-table-placed

pad-table:
	cd $(ROOT) && $(PAD_TABLE) $(PAD_TABLE_DEF) --update doc/integration.rst

pad-table-check:
	rm -rf $(PAD_TABLE_DIR) && mkdir -p $(PAD_TABLE_DIR)
	cd $(ROOT) && $(PAD_TABLE) $(PAD_TABLE_DEF) --out $(PAD_TABLE_DIR)/generated.rst
	cd $(ROOT) && $(PAD_TABLE) --extract doc/integration.rst --out $(PAD_TABLE_DIR)/committed.rst
	diff -u -I '^Generated by scripts/pad_table.py from ' $(PAD_TABLE_DIR)/committed.rst $(PAD_TABLE_DIR)/generated.rst

pad-table-placed: $(RESULTS)/3_place.def
	$(MAKE) --no-print-directory pad-table-check DEF=$(RESULTS)/3_place.def

# CELLS BY STRUCTURE
# Cells of every unit of the plan's size table by register group and structure, from a synthesis
# folder (the flow's own unless CELLS_SYNTH names another). The RTL is read again at word level.
CELLS_SYNTH ?= $(SYNTH_DIR)
CELLS_TABLE ?= $(BUILD)/cells_by_structure.csv

.PHONY: cells-by-structure

cells-by-structure:
	cd $(ROOT) && python3 scripts/cells_by_structure.py $(CELLS_SYNTH) --rtl $(RTL_FILES) \
	  --liberty $(VIEW_LIBS_TYP) --out $(CELLS_TABLE)

# CONTINUOUS INTEGRATION
test ci: model-test cases-check xcheck bist-status signoff-ci place equivalence early check-floorplan pad-table-placed \
  strap-vias-placed scan-sim bist-sim

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/cases
