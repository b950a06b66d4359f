LAUDERDALE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# MACRO TIMING
# tb/macro_timing_tb.sv in Poppy: the prior loop of every block and the cycles of every pass,
# measured at the bin banks' and the prior memory's pins, against the decode sequencer's own
# counters. It runs on the RTL, on a flat netlist through an include of probes that
# scripts/macro_timing_probes.py writes from it, and on RTL copies with a counter moved by a
# cycle (tb/macro_timing_edits.toml), on which it must fail.
SIMULATOR := poppy
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLOW_BUILD ?= $(LAUDERDALE_ROOT)/build/flow/lauderdale
MACRO_TIMING_BUILD ?= $(LAUDERDALE_ROOT)/build/macro_timing
MACRO_TIMING_NETLIST ?= $(FLOW_BUILD)/results/6_final.v
MACRO_TIMING_EDITS ?= $(LAUDERDALE_ROOT)/tb/macro_timing_edits.toml
MACRO_TIMING_SEED ?= 1
MACRO_TIMING_THREADS ?= 4
RTL_FILES ?= $(sort $(wildcard $(LAUDERDALE_ROOT)/rtl/*.sv))

MACRO_TIMING_MODELS := $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v

MACRO_TIMING_BENCH := $(addprefix $(LAUDERDALE_ROOT)/tb/,bench_if.sv bench_pkg.sv bench_host_pkg.sv macro_timing_tb.sv)

MACRO_TIMING_SIM := $(SIMULATOR) sim --timescale 1ns/1ps -DFUNCTIONAL --seed $(MACRO_TIMING_SEED) \
  --top macro_timing_tb --threads $(MACRO_TIMING_THREADS) --build-threads $(MACRO_TIMING_THREADS) \
  +seed=$(MACRO_TIMING_SEED)

# $(call macro_timing_run,FOLDER,SOURCES,EXTRA OPTIONS) leaves run.log and run.status in FOLDER.
macro_timing_run = mkdir -p $(1) && cd $(1) && { $(MACRO_TIMING_SIM) $(3) $(MACRO_TIMING_MODELS) $(2) \
  $(MACRO_TIMING_BENCH) > run.log 2>&1; echo $$? > run.status; }

# A run passes on exit status 0 with one pass line, the last line of the log.
macro_timing_check = cat $(1)/run.log; test "$$(cat $(1)/run.status)" = 0 \
  && test "$$(grep -c '^MACRO TIMING PASS:' $(1)/run.log)" = 1 \
  && tail -n 1 $(1)/run.log | grep -q '^MACRO TIMING PASS:'

.PHONY: macro-timing macro-timing-netlist macro-timing-moved

macro-timing:
	$(call macro_timing_run,$(MACRO_TIMING_BUILD)/rtl,$(RTL_FILES),)
	$(call macro_timing_check,$(MACRO_TIMING_BUILD)/rtl)

# The cell models are zero-delay, so specify blocks are off.
macro-timing-netlist: $(MACRO_TIMING_NETLIST)
	mkdir -p $(MACRO_TIMING_BUILD)/netlist
	python3 $(LAUDERDALE_ROOT)/scripts/macro_timing_probes.py $(MACRO_TIMING_NETLIST) \
	  --svh $(MACRO_TIMING_BUILD)/netlist/macro_timing_probes.svh
	$(call macro_timing_run,$(MACRO_TIMING_BUILD)/netlist,$(MACRO_TIMING_NETLIST), \
	  -nospecify -DMACRO_TIMING_NETLIST -I $(MACRO_TIMING_BUILD)/netlist)
	$(call macro_timing_check,$(MACRO_TIMING_BUILD)/netlist)

# Every copy runs even when an earlier one passes, and the verdict fails unless all of them failed
# on their own mismatch.
macro-timing-moved:
	rm -rf $(MACRO_TIMING_BUILD)/moved
	python3 $(LAUDERDALE_ROOT)/scripts/macro_timing_copies.py copies --edits $(MACRO_TIMING_EDITS) \
	  --rtl $(LAUDERDALE_ROOT)/rtl --build $(MACRO_TIMING_BUILD)/moved
	for folder in $(MACRO_TIMING_BUILD)/moved/*/; do \
	  $(call macro_timing_run,$$folder,$$folder/rtl/*.sv,); \
	done
	python3 $(LAUDERDALE_ROOT)/scripts/macro_timing_copies.py verdict --edits $(MACRO_TIMING_EDITS) \
	  --build $(MACRO_TIMING_BUILD)/moved
