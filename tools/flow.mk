LAUDERDALE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# TOOLS
SYNTHESIS := gatesyn
LAYOUT := $(shell command -v laypnr)
EQUIVALENCE := eqcheck
PICTURES := openroad
# OpenROAD times the routed stages from DEF, since laypnr's extraction counts the pad pins' metal as
# wire on every port net.
ROUTED_TIMING := openroad
FLOW_THREADS ?= 8

# FOLDERS
# Stage results go where the sign-off configuration looks for them.
FLOW_BUILD ?= $(LAUDERDALE_ROOT)/build/flow/lauderdale
RESULTS := $(FLOW_BUILD)/results
SYNTH_DIR := $(FLOW_BUILD)/synth
RTL_FILES ?= $(sort $(wildcard $(LAUDERDALE_ROOT)/rtl/*.sv))
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# laypnr builds the latency set on a clock pin into its tree as skew only with this option of its
# own, which the clock tree hook passes on. The SRAMs' lead rests on it. Without a bound on skew the
# tree spends skew on timing: -max_skew 0.12 brought clk_core skew at placement estimates from 0.186
# to 0.156 ns at slow (run 038). Below the tree's own skew the bound is paid in delay buffers: on
# run 044's placement 0.12 padded the leaves with 613 of them, 1,093 core tree buffers and
# 14.9 mW of clock power at 133 MHz for 0.113 ns between talking registers, where 0.16 built 501
# buffers for 0.117 ns. Release 1.3's tree stood at 0.157 ns under the bound of 0.12.
TREE_SKEW_ARGS := -latency_as_skew -max_skew 0.16

# laypnr's tree builder takes the slew to aim at (CTS_MAX_SLEW) by an option of its own.
TREE_SLEW_OPTION := -max_slew

# laypnr estimates wires as taut routes and prices clock trunks by their routing layers unless told
# to estimate as OpenROAD does. The test clock taps are chosen on OpenROAD's estimate, since
# sign-off extracts and times the routed layout with OpenROAD; laypnr's own returns for the repair.
TAP_ESTIMATE := set_global_route_estimate centers
LAYOUT_ESTIMATE := set_global_route_estimate taut

# laypnr warns with STA-3438 where an output's -min delay lies above its -max, as for irq, bist_done
# and bist_fail: the host reads them asynchronously, so they have no hold requirement (-min 0) while
# their 12 ns clock-to-out gives a -max of one core period less 12 ns.
ALLOWED_WARNINGS := STA-3438

ORFS := $(MAKE) --no-print-directory -C $(LAUDERDALE_ROOT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LAUDERDALE_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_BUILD) RESULTS_DIR=$(RESULTS) LOG_DIR=$(FLOW_BUILD)/logs \
  REPORTS_DIR=$(FLOW_BUILD)/reports OBJECTS_DIR=$(FLOW_BUILD)/objects \
  OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(FLOW_THREADS) \
  SYNTH_NETLIST_FILES=$(RESULTS)/1_synth.v ALLOWED_WARNINGS="$(ALLOWED_WARNINGS)" \
  TREE_SKEW_ARGS="$(TREE_SKEW_ARGS)" TREE_SLEW_OPTION="$(TREE_SLEW_OPTION)" \
  TAP_ESTIMATE="$(TAP_ESTIMATE)" LAYOUT_ESTIMATE="$(LAYOUT_ESTIMATE)" \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts grt route eco final equivalence early check-floorplan layout-image

# SYNTHESIS
# The netlist is flat, with each cell named after its unit; the reference and the stages serve the
# equivalence check.
synth: $(RESULTS)/1_synth.v

$(RESULTS)/1_synth.v: $(RTL_FILES) $(LAUDERDALE_ROOT)/constraints/func.sdc $(LAUDERDALE_ROOT)/tools/synth.tcl \
    $(LAUDERDALE_ROOT)/flow/views.mk
	mkdir -p $(SYNTH_DIR) $(RESULTS)
	cd $(LAUDERDALE_ROOT) && NUM_CORES=$(FLOW_THREADS) $(SYNTHESIS) tools/synth.tcl $(SYNTH_DIR) \
	  constraints/func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
	cp $(SYNTH_DIR)/lauderdale_chip.v $@

# LAYOUT THROUGH PLACEMENT
# Each stage saves its database, and most are also written as DEF for the open tools. The
# flow is told that its own synthesis outputs are old, so it takes the netlist as given.
floorplan: $(RESULTS)/2_floorplan.def

# The layout is rebuilt when a hook changes, not when a report or export script does.
FLOW_HOOKS := $(filter-out %/report_stage.tcl %/report_placed.tcl %/report_clocks.tcl \
  %/export_stage.tcl %/export_equivalence.tcl %/congestion_image.tcl %/layout_image.tcl \
  %/handoff_views.tcl %/report_margins.tcl %/report_corner.tcl %/eco_hold.tcl %/eco_hold_pins.tcl \
  %/eco_hold_round.tcl %/eco_extract.tcl %/extract_routed.tcl %/views.tcl \
  %/image_note.tcl %/report_paths.tcl,$(wildcard $(LAUDERDALE_ROOT)/flow/*.tcl))

$(RESULTS)/2_floorplan.def: $(RESULTS)/1_synth.v $(FLOW_HOOKS) \
    $(LAUDERDALE_ROOT)/flow/config.mk $(LAUDERDALE_ROOT)/flow/views.mk $(LAUDERDALE_ROOT)/constraints/flow.sdc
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

# STAGE REPORTS
# Timing in every mode against the tree, and the clock arrivals at registers and SRAMs. The second
# argument names the stage's database or DEF, the third the tool that reads it.
define stage_reports
	rm -f $(FLOW_BUILD)/reports/$(1)_timing.rpt
	for mode in flow func shift bist; do \
	  cd $(LAUDERDALE_ROOT) && MODE=$$mode $(2) REPORT=$(FLOW_BUILD)/reports/$(1)_timing.rpt \
	    $(3) -exit flow/report_stage.tcl > $(FLOW_BUILD)/logs/$(1)_report_$$mode.log 2>&1 || exit 1; \
	done
	cd $(LAUDERDALE_ROOT) && $(2) REPORT=$(FLOW_BUILD)/reports/$(1)_clocks.rpt \
	  $(3) -exit flow/report_clocks.tcl > $(FLOW_BUILD)/logs/$(1)_report_clocks.log 2>&1
	cat $(FLOW_BUILD)/reports/$(1)_timing.rpt $(FLOW_BUILD)/reports/$(1)_clocks.rpt
endef

# CLOCK TREE
cts: $(RESULTS)/4_cts.def

$(RESULTS)/4_cts.def: $(RESULTS)/3_place.def
	$(ORFS) cts
	cd $(LAUDERDALE_ROOT) && STAGE_DB=$(RESULTS)/4_cts.odb STAGE_OUT=$(RESULTS)/4_cts \
	  $(LAYOUT) -exit flow/export_stage.tcl > $(FLOW_BUILD)/logs/4_cts_export.log 2>&1
	$(call stage_reports,4_cts,STAGE_DB=$(RESULTS)/4_cts.odb,$(LAYOUT))

# ROUTING
# Global routing is judged on its congestion report before the detailed route is started. The
# overflow of record is that of the report that the stage hook writes after its last incremental
# route.
grt: $(RESULTS)/5_1_grt.def

$(RESULTS)/5_1_grt.def: $(RESULTS)/4_cts.def
	$(ORFS) grt
	cd $(LAUDERDALE_ROOT) && STAGE_DB=$(RESULTS)/5_1_grt.odb STAGE_OUT=$(RESULTS)/5_1_grt \
	  $(LAYOUT) -exit flow/export_stage.tcl > $(FLOW_BUILD)/logs/5_1_grt_export.log 2>&1
	cd $(LAUDERDALE_ROOT) && QT_QPA_PLATFORM=offscreen DEF=$(RESULTS)/5_1_grt.def IMAGE=$(FLOW_BUILD)/5_1_grt_congestion.png \
	  $(PICTURES) -gui -no_splash flow/congestion_image.tcl > $(FLOW_BUILD)/logs/5_1_grt_congestion.log 2>&1
	cat $(FLOW_BUILD)/reports/5_1_grt_summary.rpt
	set -o pipefail; python3 $(LAUDERDALE_ROOT)/scripts/grt_overflow.py \
	  $(FLOW_BUILD)/reports/5_1_grt_congestion.rpt | tee $(FLOW_BUILD)/reports/5_1_grt_overflow.rpt

route: $(RESULTS)/5_route.def

$(RESULTS)/5_route.def: $(RESULTS)/5_1_grt.def
	$(ORFS) route
	cd $(LAUDERDALE_ROOT) && STAGE_DB=$(RESULTS)/5_route.odb STAGE_OUT=$(RESULTS)/5_route \
	  $(LAYOUT) -exit flow/export_stage.tcl > $(FLOW_BUILD)/logs/5_route_export.log 2>&1
	$(call stage_reports,5_route,STAGE_DEF=$(RESULTS)/5_route.def,$(ROUTED_TIMING))
	echo "router DRC markers: $$(grep -c 'violation type' $(FLOW_BUILD)/reports/5_route_drc.rpt)"

# HOLD ECO
# OpenROAD times every SRAM input on the extraction of a routed DEF, one mode and corner a session,
# and laypnr puts a delay cell in front of each input under the margin and routes the split nets
# again. Each round's DEF is extracted and timed in turn, from the routed layout on, until every
# input meets the margin or the round limit of flow/eco.mk is reached. The last round's database is
# the finish stage's start, 6_1_fill.odb, which the flow would otherwise copy from 5_route.odb.
include $(LAUDERDALE_ROOT)/flow/eco.mk
ECO_DIR := $(FLOW_BUILD)/eco
ECO_SCRIPTS := $(addprefix $(LAUDERDALE_ROOT)/flow/,eco.mk eco_extract.tcl extract_routed.tcl \
  eco_hold_pins.tcl eco_hold_round.tcl eco_hold.tcl)
export ECO_DIR ECO_HOLD_MARGIN ECO_SETUP_ROOM ECO_HOLD_CELL ECO_MODES ECO_CORNERS ECO_ROUNDS ECO_HOLD_LISTED

eco: $(RESULTS)/6_1_fill.odb

$(RESULTS)/6_1_fill.odb: $(RESULTS)/5_route.def $(ECO_SCRIPTS)
	rm -rf $(ECO_DIR) $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc && mkdir -p $(ECO_DIR)
	cd $(LAUDERDALE_ROOT) && round=0 && layout=$(RESULTS)/5_route && \
	while :; do \
	  STAGE_DEF=$$layout.def $(ROUTED_TIMING) -threads $(FLOW_THREADS) -exit flow/eco_extract.tcl \
	    > $(ECO_DIR)/round_$${round}_extract.log 2>&1 || { tail -n 5 $(ECO_DIR)/round_$${round}_extract.log; exit 1; }; \
	  for corner in $(ECO_CORNERS); do for mode in $(ECO_MODES); do \
	    STAGE_DEF=$$layout.def CORNER=$$corner MODE=$$mode PINS_OUT=$(ECO_DIR)/round_$${round}_$${corner}_$$mode.tsv \
	      $(ROUTED_TIMING) -threads 1 -exit flow/eco_hold_pins.tcl > $(ECO_DIR)/round_$${round}_$${corner}_$$mode.log 2>&1 & \
	  done; done; \
	  failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	  test $$failed = 0 || { tail -n 3 $(ECO_DIR)/round_$${round}_*.log; exit 1; }; \
	  ECO_ROUND=$$round ECO_LAYOUT=$$(basename $$layout) tclsh flow/eco_hold_round.tcl || exit 1; \
	  test -s $(ECO_DIR)/round_$$round.buffer || break; \
	  next=$$((round + 1)); \
	  ECO_DB_IN=$$layout.odb ECO_OUT=$(ECO_DIR)/round_$$next ECO_BUFFER=$(ECO_DIR)/round_$$round.buffer \
	    FILL_CELLS="$$(sed -n 's/^export FILL_CELLS = //p' flow/config.mk)" \
	    $(LAYOUT) -threads $(FLOW_THREADS) -exit flow/eco_hold.tcl > $(ECO_DIR)/round_$$next.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/round_$$next.log; exit 1; }; \
	  echo "round $$next router DRC markers: $$(grep -c 'violation type' $(ECO_DIR)/round_$${next}_drc.rpt)"; \
	  round=$$next; layout=$(ECO_DIR)/round_$$round; \
	done; \
	cp $$layout.odb $(RESULTS)/6_1_fill.odb
	cat $(ECO_DIR)/rounds.rpt
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc

# FINISH
# The finish stage writes the final database, DEF and netlist, and KLayout merges the stream into
# 6_1_merged.gds. Seal ring and fill are added to the stream alone, by the finish-gds target.
final: $(RESULTS)/6_final.def

$(RESULTS)/6_final.def: $(RESULTS)/6_1_fill.odb
	$(ORFS) finish
	test -s $(RESULTS)/6_1_merged.gds
	$(MAKE) --no-print-directory merge-check
	$(call stage_reports,6_final,STAGE_DEF=$(RESULTS)/6_final.def,$(ROUTED_TIMING))

$(RESULTS)/6_final.v $(RESULTS)/6_1_merged.gds: $(RESULTS)/6_final.def

# KLayout finds the cells' LEF through paths relative to the objects folder, written when that
# folder is made. In a copy of the folder at another depth it misses them, warns and places every
# cell as an empty box at the DEF location, so flipped rows land one row off (run 045).
.PHONY: merge-check

merge-check:
	test -s $(FLOW_BUILD)/logs/6_1_merge.log
	if grep -m 3 'Macro not found in LEF file' $(FLOW_BUILD)/logs/6_1_merge.log; then \
	  echo "MERGE CHECK FAIL: the stream merge placed cells without their LEF"; exit 1; fi

# EQUIVALENCE
# EQ_STAGE names the netlist to prove against the RTL: the placed one in CI, the final one at
# sign-off. Scan shift is held off, and scan_out, which only the layout drives, is taken off both
# sides. The checker refuses links and inputs in its own folder, so it
# runs in the real build folder with its inputs one level down.
EQ_DIR = $(realpath $(FLOW_BUILD))/eqcheck
EQ_LIBS = $(VIEW_LIBS_SLOW)

EQ_STAGE ?= 3_place

# Further synthesis stage folders to guide the search, such as those of the release that an ECO's
# layout keeps its cells from; the checker believes nothing in them.
EQ_HINT_STAGES ?=

equivalence: $(RESULTS)/$(EQ_STAGE).def
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	cd $(LAUDERDALE_ROOT) && $(SYNTHESIS) ref --top lauderdale_chip $(addprefix --lib ,$(EQ_LIBS)) \
	  --remove-port scan_out --three-state --findings $(EQ_DIR)/in/reference.findings \
	  -o $(EQ_DIR)/in/reference.v $(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1
	cd $(LAUDERDALE_ROOT) && STAGE_DB=$(RESULTS)/$(EQ_STAGE).odb NETLIST=$(EQ_DIR)/in/placed.v \
	  $(LAYOUT) -exit flow/export_equivalence.tcl > $(EQ_DIR)/export.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	index=0; for dir in $(EQ_HINT_STAGES); do index=$$((index + 1)); cp -r $$dir $(EQ_DIR)/in/hints_$$index || exit 1; done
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
	  echo "hints: [$$(index=0; printf "'in/stages'"; for dir in $(EQ_HINT_STAGES); do index=$$((index + 1)); printf ", 'in/hints_%s'" $$index; done)]"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: 1800"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIVALENCE) --config job.yaml

# SIGN-OFF CONSTRAINT CHECK ON THE PLACED DESIGN
early: $(RESULTS)/3_place.def
	cd $(LAUDERDALE_ROOT) && for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early $(RESULTS)/3_place.def --out $(LAUDERDALE_ROOT)/build/signoff/early_$$level \
	  || exit 1; done

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(RESULTS)/3_place.def
	cd $(LAUDERDALE_ROOT) && python3 scripts/check_floorplan.py $(RESULTS)/3_place.def \
	  --config flow/config.mk

# LAYOUT PICTURES
# The floorplan and the power grid of one DEF: the stage that IMAGE_STAGE names, the placement
# unless told otherwise, or any DEF given as IMAGE_DEF. The pictures are named after the DEF.
IMAGE_STAGE ?= 3_place
IMAGE_DEF ?= $(RESULTS)/$(IMAGE_STAGE).def
IMAGE_DIR ?= $(FLOW_BUILD)
IMAGE_WIDTH ?= 800
IMAGE_NAME = $(IMAGE_DIR)/$(basename $(notdir $(IMAGE_DEF)))

# openroad's GUI exits with status 0 after a failed script, so the rule looks for both pictures.
layout-image: $(IMAGE_DEF)
	mkdir -p $(IMAGE_DIR)
	rm -f $(IMAGE_NAME).png $(IMAGE_NAME)_power_grid.png
	cd $(LAUDERDALE_ROOT) && QT_QPA_PLATFORM=offscreen DEF=$(abspath $(IMAGE_DEF)) IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  IMAGE=$(abspath $(IMAGE_NAME)).png GRID_IMAGE=$(abspath $(IMAGE_NAME))_power_grid.png \
	  $(PICTURES) -gui -no_splash flow/layout_image.tcl > $(IMAGE_NAME)_image.log 2>&1
	test -s $(IMAGE_NAME).png && test -s $(IMAGE_NAME)_power_grid.png || (tail -5 $(IMAGE_NAME)_image.log; exit 1)
	ls -l $(IMAGE_NAME).png $(IMAGE_NAME)_power_grid.png

# CLOCK TREE STRUCTURE AND POWER
# Tree cells by part and role and the sinks' levels, of the stage that CLOCK_STAGE names (the final
# layout unless told otherwise); with a sign-off run's power folder, the power of each part, and
# the typical-corner estimate of the stage's clock power on placement wires with its activity.
CLOCK_STAGE ?= 6_final
CLOCK_SIGNOFF ?= $(LAUDERDALE_ROOT)/build/signoff/lauderdale
CLOCK_OUT ?= $(FLOW_BUILD)/reports/$(CLOCK_STAGE)_clock_structure
.PHONY: clock-structure clock-power

# Both read a finished stage as it is, and never rebuild it.
clock-structure:
	test -s $(RESULTS)/$(CLOCK_STAGE).odb
	cd $(LAUDERDALE_ROOT) && STAGE_DB=$(RESULTS)/$(CLOCK_STAGE).odb REPORT=$(CLOCK_OUT).tsv \
	  $(LAYOUT) -exit flow/report_clock_structure.tcl > $(CLOCK_OUT).log 2>&1 || (tail -5 $(CLOCK_OUT).log; exit 1)
	python3 $(LAUDERDALE_ROOT)/scripts/clock_structure.py $(CLOCK_OUT).tsv \
	  $(if $(wildcard $(CLOCK_SIGNOFF)/power/instances.tsv),--power $(CLOCK_SIGNOFF)/power/instances.tsv) | tee $(CLOCK_OUT).rpt

# The activity is set by commands that only OpenROAD has, so the stage is read from its DEF.
clock-power:
	test -s $(RESULTS)/$(CLOCK_STAGE).def && test -s $(CLOCK_SIGNOFF)/activity/activity.tcl
	cd $(LAUDERDALE_ROOT) && STAGE_DEF=$(RESULTS)/$(CLOCK_STAGE).def ACTIVITY=$(CLOCK_SIGNOFF)/activity/activity.tcl \
	  REPORT=$(FLOW_BUILD)/reports/$(CLOCK_STAGE)_power.rpt CELL_REPORT=$(FLOW_BUILD)/reports/$(CLOCK_STAGE)_power_cells.tsv \
	  $(ROUTED_TIMING) -exit flow/report_clock_power.tcl > $(FLOW_BUILD)/logs/$(CLOCK_STAGE)_power.log 2>&1 \
	  || (tail -5 $(FLOW_BUILD)/logs/$(CLOCK_STAGE)_power.log; exit 1)
	cat $(FLOW_BUILD)/reports/$(CLOCK_STAGE)_power.rpt
