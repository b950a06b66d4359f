LAUDERDALE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# TOOLS
SYNTHESIS := gatesyn
LAYOUT := $(shell command -v laypnr)
EQUIVALENCE := eqcheck
PICTURES := openroad
FLOW_THREADS ?= 8

# FOLDERS
# Stage results go where the sign-off configuration looks for them.
FLOW_BUILD ?= $(LAUDERDALE_ROOT)/build/flow/lauderdale
RESULTS := $(FLOW_BUILD)/results
SYNTH_DIR := $(FLOW_BUILD)/synth
RTL_FILES ?= $(sort $(wildcard $(LAUDERDALE_ROOT)/rtl/*.sv))
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# laypnr warns with STA-3438 where an output's -min delay lies above its -max, as for irq, bist_done
# and bist_fail: the host reads them asynchronously, so they have no hold requirement (-min 0) while
# their 12 ns clock-to-out gives a -max of -3.305 ns.
ALLOWED_WARNINGS := STA-3438

ORFS := $(MAKE) --no-print-directory -C $(LAUDERDALE_ROOT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAUDERDALE_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_BUILD) RESULTS_DIR=$(RESULTS) LOG_DIR=$(FLOW_BUILD)/logs \
  REPORTS_DIR=$(FLOW_BUILD)/reports OBJECTS_DIR=$(FLOW_BUILD)/objects \
  OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(RESULTS)/1_synth.v ALLOWED_WARNINGS="$(ALLOWED_WARNINGS)" \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place equivalence early check-floorplan layout-image

# SYNTHESIS
# The netlist is flat, with each cell named after its unit; the reference and the stages serve the
# equivalence check.
synth: $(RESULTS)/1_synth.v

$(RESULTS)/1_synth.v: $(RTL_FILES) $(LAUDERDALE_ROOT)/constraints/func.sdc $(LAUDERDALE_ROOT)/tools/synth.tcl
	mkdir -p $(SYNTH_DIR) $(RESULTS)
	cd $(LAUDERDALE_ROOT) && NUM_CORES=$(FLOW_THREADS) $(SYNTHESIS) tools/synth.tcl $(SYNTH_DIR) \
	  constraints/func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	cp $(SYNTH_DIR)/lauderdale_chip.v $@

# LAYOUT THROUGH PLACEMENT
# Each stage saves its database, and most are also written as DEF for the open tools. The
# flow is told that its own synthesis outputs are old, so it takes the netlist as given.
floorplan: $(RESULTS)/2_floorplan.def

$(RESULTS)/2_floorplan.def: $(RESULTS)/1_synth.v $(wildcard $(LAUDERDALE_ROOT)/flow/*.tcl) \
    $(LAUDERDALE_ROOT)/flow/config.mk $(LAUDERDALE_ROOT)/constraints/flow.sdc
	cp $(RESULTS)/1_synth.v $(RESULTS)/1_2_yosys.v
	cp $(LAUDERDALE_ROOT)/constraints/flow.sdc $(RESULTS)/1_2_yosys.sdc
	rm -f $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc
	$(ORFS) floorplan
	for stage in 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan; do \
	  cd $(LAUDERDALE_ROOT) && STAGE_DB=$(RESULTS)/$$stage.odb STAGE_OUT=$(RESULTS)/$$stage \
	    $(LAYOUT) -exit flow/export_stage.tcl > $(FLOW_BUILD)/logs/$${stage}_export.log 2>&1 || exit 1; \
	done

place: $(RESULTS)/3_place.def

$(RESULTS)/3_place.def: $(RESULTS)/2_floorplan.def
	$(ORFS) place
	for stage in 3_3_place_gp 3_4_place_resized 3_place; do \
	  cd $(LAUDERDALE_ROOT) && STAGE_DB=$(RESULTS)/$$stage.odb STAGE_OUT=$(RESULTS)/$$stage \
	    $(LAYOUT) -exit flow/export_stage.tcl > $(FLOW_BUILD)/logs/$${stage}_export.log 2>&1 || exit 1; \
	done
	rm -f $(FLOW_BUILD)/reports/3_place_timing.rpt
	for mode in flow func shift bist; do \
	  cd $(LAUDERDALE_ROOT) && MODE=$$mode STAGE_DB=$(RESULTS)/3_place.odb REPORT=$(FLOW_BUILD)/reports/3_place_timing.rpt \
	    $(LAYOUT) -exit flow/report_placed.tcl > $(FLOW_BUILD)/logs/3_report_$$mode.log 2>&1 || exit 1; \
	done
	cat $(FLOW_BUILD)/reports/3_place_timing.rpt

# EQUIVALENCE
# The placed netlist against the RTL. Scan shift is held off, and scan_out, which only the layout
# drives, is taken off both sides. The checker refuses links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level down.
EQ_DIR = $(realpath $(FLOW_BUILD))/eqcheck
EQ_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib

equivalence: $(RESULTS)/3_place.def
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cd $(LAUDERDALE_ROOT) && $(SYNTHESIS) ref --top lauderdale_chip $(addprefix --lib ,$(EQ_LIBS)) \
	  --remove-port scan_out --three-state --findings $(EQ_DIR)/in/reference.findings \
	  -o $(EQ_DIR)/in/reference.v $(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1
	cd $(LAUDERDALE_ROOT) && STAGE_DB=$(RESULTS)/3_place.odb NETLIST=$(EQ_DIR)/in/placed.v \
	  $(LAYOUT) -exit flow/export_equivalence.tcl > $(EQ_DIR)/export.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'lauderdale_chip'"; \
	  echo "verilog_design2_top: 'lauderdale_chip'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(EQ_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "three_state: logic"; \
	  echo "clock: ['clk', 'smp_clk', 'spi_sclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 1800"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIVALENCE) --config job.yaml

# SIGN-OFF CONSTRAINT CHECK ON THE PLACED DESIGN
early: $(RESULTS)/3_place.def
	cd $(LAUDERDALE_ROOT) && signoff run signoff/lauderdale.toml --early $(RESULTS)/3_place.def

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(RESULTS)/3_place.def
	cd $(LAUDERDALE_ROOT) && python3 scripts/check_floorplan.py $(RESULTS)/3_place.def \
	  --config flow/config.mk

# LAYOUT PICTURE
layout-image: $(RESULTS)/3_place.def
	cd $(LAUDERDALE_ROOT) && QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/3_place.def \
	  IMAGE=$(FLOW_BUILD)/3_place.png $(PICTURES) -exit flow/layout_image.tcl > $(FLOW_BUILD)/logs/image.log 2>&1
