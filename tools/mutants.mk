LAUDERDALE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# MUTANT COMPARISON
# The reset and clock mutants that survive the mutation check, and a control that must differ,
# each built as an edited copy of rtl/ from tb/mutant_edits.toml. tb/mutant_compare_tb.sv runs
# the same sessions on the reference copy and on every mutant copy, for each seed, in Poppy, and
# records every output pin change and the signals at the mutants' sites. The extra bench's runs
# that the edit file names run on the reference copy and on their mutant's copy.
# scripts/mutant_compare.py compares the records and reads the runs' verdicts.
SIMULATOR := poppy
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MUTANT_BUILD ?= $(LAUDERDALE_ROOT)/build/mutants
MUTANT_EDITS ?= $(LAUDERDALE_ROOT)/tb/mutant_edits.toml
MUTANT_SEEDS ?= 1 2 3 4 5 6
MUTANT_THREADS ?= 4

MUTANT_MODELS := $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v

MUTANT_BENCH := $(addprefix $(LAUDERDALE_ROOT)/tb/,bench_if.sv bench_pkg.sv bench_host_pkg.sv mutant_compare_tb.sv)

MUTANT_SIM := $(SIMULATOR) sim --timescale 1ns/1ps -DFUNCTIONAL --top mutant_compare_tb \
  --threads $(MUTANT_THREADS) --build-threads $(MUTANT_THREADS)

EXTRA_BENCH := $(addprefix $(LAUDERDALE_ROOT)/tb/,bench_if.sv bench_pkg.sv bench_host_pkg.sv extra_runs_pkg.sv extra_tb.sv)

EXTRA_SIM := $(SIMULATOR) sim --timescale 1ns/1ps -DFUNCTIONAL --top extra_tb \
  --threads $(MUTANT_THREADS) --build-threads $(MUTANT_THREADS) --seed 1

.PHONY: mutant-compare

# Every run goes ahead even when one fails. Its exit status is kept beside its log, and the
# comparison fails on a status other than 0, a missing completion line or a record without its
# end mark.
mutant-compare:
	rm -rf $(MUTANT_BUILD)
	python3 $(LAUDERDALE_ROOT)/scripts/mutant_compare.py copies --edits $(MUTANT_EDITS) \
	  --rtl $(LAUDERDALE_ROOT)/rtl --build $(MUTANT_BUILD)
	for folder in $(MUTANT_BUILD)/*/; do \
	  for seed in $(MUTANT_SEEDS); do \
	    $(MUTANT_SIM) --seed $$seed $(MUTANT_MODELS) $$folder/rtl/*.sv $(MUTANT_BENCH) \
	      +seed=$$seed +record=$$folder/seed$$seed.rec +site=$$folder/seed$$seed.site > $$folder/seed$$seed.log 2>&1; \
	    echo $$? > $$folder/seed$$seed.status; \
	  done; \
	  echo "$$(basename $$folder): seeds $(MUTANT_SEEDS) run"; \
	done
	while read name run; do \
	  $(EXTRA_SIM) $(MUTANT_MODELS) $(MUTANT_BUILD)/$$name/rtl/*.sv $(EXTRA_BENCH) +test=$$run \
	    > $(MUTANT_BUILD)/$$name/bench_$$run.log 2>&1; \
	  echo $$? > $(MUTANT_BUILD)/$$name/bench_$$run.status; \
	  echo "$$name: extra bench test=$$run run"; \
	done < $(MUTANT_BUILD)/bench_runs.txt
	python3 $(LAUDERDALE_ROOT)/scripts/mutant_compare.py compare --edits $(MUTANT_EDITS) \
	  --build $(MUTANT_BUILD) --seeds $(MUTANT_SEEDS)
