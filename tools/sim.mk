LAUDERDALE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# FOUR-STATE CHECK
# tb/xcheck_tb.sv on the RTL in Poppy, with the kit's pad, cell and SRAM models: no control output
# is unknown after reset, and spi_miso floats whenever spi_cs_n is high.
SIMULATOR := poppy
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RTL_FILES ?= $(sort $(wildcard $(LAUDERDALE_ROOT)/rtl/*.sv))
XCHECK_BUILD ?= $(LAUDERDALE_ROOT)/build/xcheck

XCHECK_MODELS := $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v

.PHONY: xcheck

# The run fails on an $error or a missing pass line.
xcheck:
	mkdir -p $(XCHECK_BUILD)
	cd $(LAUDERDALE_ROOT) && $(SIMULATOR) sim --timescale 1ns/1ps -DFUNCTIONAL --seed 1 --top xcheck_tb \
	  $(XCHECK_MODELS) $(RTL_FILES) tb/xcheck_tb.sv > $(XCHECK_BUILD)/xcheck.log 2>&1 \
	  || { tail -20 $(XCHECK_BUILD)/xcheck.log; exit 1; }
	grep -qx 'XCHECK PASS' $(XCHECK_BUILD)/xcheck.log

# SELF-TEST STATUS ORDER
# tb/bist_status_tb.sv on the RTL in Poppy, with the same models, at the core period of each speed
# grade: a status byte or pin pair that shows BIST_DONE carries BIST_FAIL and BIST_BUSY of the same
# finished test.
BIST_STATUS_BUILD ?= $(LAUDERDALE_ROOT)/build/bist-status
BIST_STATUS_PERIODS := 8.695 7.5

.PHONY: bist-status

# Each run fails on an $error or a missing pass line.
bist-status:
	mkdir -p $(BIST_STATUS_BUILD)
	cd $(LAUDERDALE_ROOT) && for period in $(BIST_STATUS_PERIODS); do \
	  log=$(BIST_STATUS_BUILD)/bist_status_$$period.log; \
	  $(SIMULATOR) sim --timescale 1ns/1ps -DFUNCTIONAL --seed 1 --top bist_status_tb \
	    $(XCHECK_MODELS) $(RTL_FILES) tb/bist_status_tb.sv +period_ns=$$period > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  grep -qx 'BIST STATUS PASS' $$log || { tail -20 $$log; exit 1; }; \
	done
