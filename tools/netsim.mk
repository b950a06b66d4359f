LAUDERDALE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# NETLIST SIMULATION
# Scan shift and memory self-test on the placed netlist, in Poppy, with the kit's cell, pad and
# SRAM models. Each test runs twice: from an unknown (X) start and from a random start, which
# -initreg gives to every flop and latch of the cell models.
SIMULATOR := poppy
NETSIM_THREADS ?= 4
NETSIM_SEED ?= 1
FLOW_BUILD ?= $(LAUDERDALE_ROOT)/build/flow/lauderdale
NETSIM_NETLIST ?= $(FLOW_BUILD)/results/3_place.v
NETSIM_BUILD ?= $(LAUDERDALE_ROOT)/build/scansim
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

NETSIM_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v

# The netlist carries no timescale. The cell models are zero-delay, so specify blocks are off.
NETSIM_OPTIONS := sim --timescale 1ns/1ps -nospecify -DFUNCTIONAL --seed $(NETSIM_SEED) \
  --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS)

# Soft-reset flops that the scan patterns must set: CONTROL.CORE_RESET, CONTROL.SMP_RESET and the
# self-test hold.
SOFT_RESET_FLOPS := 'u_register_file\.core_reset\b' 'u_register_file\.smp_reset\b' \
  'u_bist_sequencer\.bist_hold\b'

# $(call netsim,TOP,LOG,PASS LINE,EXTRA OPTIONS)
netsim = cd $(NETSIM_BUILD) && { $(SIMULATOR) $(NETSIM_OPTIONS) $(4) --top $(1) -I $(NETSIM_BUILD) \
  $(NETSIM_MODELS) $(NETSIM_NETLIST) $(LAUDERDALE_ROOT)/tb/$(1).sv > $(2) 2>&1; status=$$?; \
  cat $(2); test $$status -eq 0 && grep -qx '$(3)' $(2); }

.PHONY: scan-sim bist-sim

$(FLOW_BUILD)/results/3_place.v: $(FLOW_BUILD)/results/3_place.def

# SCAN SHIFT
# The chains are traced in the netlist first. The testbench measures the delay of each chain itself
# and compares it with the trace.
scan-sim: $(NETSIM_NETLIST) $(LAUDERDALE_ROOT)/tb/scan_shift_tb.sv $(LAUDERDALE_ROOT)/scripts/scan_chains.py
	mkdir -p $(NETSIM_BUILD)
	python3 $(LAUDERDALE_ROOT)/scripts/scan_chains.py $(NETSIM_NETLIST) --svh $(NETSIM_BUILD)/scan_chains.svh \
	  $(addprefix --watch ,$(SOFT_RESET_FLOPS)) > $(NETSIM_BUILD)/scan_chains.rpt
	cat $(NETSIM_BUILD)/scan_chains.rpt
	$(call netsim,scan_shift_tb,scan_x.log,scan shift: PASS,)
	$(call netsim,scan_shift_tb,scan_random.log,scan shift: PASS,-initreg random:$(NETSIM_SEED))

# MEMORY SELF-TEST
bist-sim: $(NETSIM_NETLIST) $(LAUDERDALE_ROOT)/tb/bist_netlist_tb.sv
	mkdir -p $(NETSIM_BUILD)
	$(call netsim,bist_netlist_tb,bist_x.log,BIST: PASS,)
	$(call netsim,bist_netlist_tb,bist_random.log,BIST: PASS,-initreg random:$(NETSIM_SEED))
