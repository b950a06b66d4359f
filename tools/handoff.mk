# HAND-OFF VIEWS
# The abstract and the netlists come from laypnr's final database, the parasitics and timing models
# from OpenROAD on the final DEF, one session a corner. laypnr's extraction puts the pad pins' metal on
# every port net as 1.62 pF of wire, where OpenROAD has none ("Wire capacitance: 1.62" in report_net
# for irq and clk, "*D_NET *71 1.61992" for spi_cs_n in the finish stage's SPEF), and keeps it after
# read_spef, so its timing models would carry it too.
HANDOFF_DIR ?= $(LAUDERDALE_ROOT)/build/handoff
HANDOFF := $(abspath $(HANDOFF_DIR))
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift bist
HANDOFF_VIEWS := lauderdale_chip.gds lauderdale_chip.lef lauderdale_chip.v lauderdale_chip_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),lauderdale_chip_$(corner).spef lauderdale_chip_$(corner).lib) \
  lauderdale_chip_func.sdc $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc)
HANDOFF_MODEL_DIR := $(HANDOFF)/logs/model

.PHONY: handoff handoff-views

handoff: handoff-views
	$(MAKE) --no-print-directory handoff-check

# The flow's finish stage first writes 6_final.gds as a copy of the merged stream, so a stream that
# still equals 6_1_merged.gds has no seal ring or fill yet. The timer writes each corner's model with
# plain arcs into spi_miso, which handoff_model.py replaces with three-state arcs timed in the same
# session.
handoff-views: $(HANDOFF_RESULTS)/6_final.def $(HANDOFF_RESULTS)/6_final.gds
	! cmp -s $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_RESULTS)/6_1_merged.gds \
	  || { echo "6_final.gds is the merged stream without seal ring and fill"; exit 1; }
	mkdir -p $(HANDOFF)/constraints $(HANDOFF)/logs $(HANDOFF_MODEL_DIR)
	rm -f $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/lauderdale_chip.gds
	cp $(foreach mode,$(HANDOFF_MODES),$(LAUDERDALE_ROOT)/constraints/$(mode).sdc) $(HANDOFF)/constraints/
	cd $(LAUDERDALE_ROOT) && HANDOFF_DIR=$(HANDOFF) STAGE_DB=$(HANDOFF_RESULTS)/6_final.odb \
	  $(LAYOUT) -exit flow/handoff_views.tcl > $(HANDOFF)/logs/abstract.log 2>&1 \
	  || (tail -20 $(HANDOFF)/logs/abstract.log; exit 1)
	for corner in $(HANDOFF_CORNERS); do \
	  cd $(LAUDERDALE_ROOT) && HANDOFF_DIR=$(HANDOFF) MODEL_DIR=$(HANDOFF_MODEL_DIR) \
	    STAGE_DEF=$(HANDOFF_RESULTS)/6_final.def CORNER=$$corner \
	    $(ROUTED_TIMING) -threads $(HANDOFF_THREADS) -exit flow/handoff_views.tcl > $(HANDOFF)/logs/$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF)/logs/$$corner.log; exit 1; }; \
	  python3 scripts/handoff_model.py $(HANDOFF_MODEL_DIR)/lauderdale_chip_$$corner.written.lib \
	    $(HANDOFF_MODEL_DIR)/spi_miso_$$corner.tsv --corner $$corner --out $(HANDOFF)/lauderdale_chip_$$corner.lib \
	    || exit 1; \
	done
	cd $(HANDOFF) && for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "hand-off view missing or empty: $$view"; exit 1; }; \
	done
	cd $(HANDOFF) && ls -l $(HANDOFF_VIEWS)

# HAND-OFF CHECKS
# Each view is read back and held to the final layout, the pad table and sign-off's report. Every
# check runs even when an earlier one fails, and the target fails if any did. The timer's sessions
# leave their facts and logs in logs/check.
SIGNOFF_REPORT ?= $(LAUDERDALE_ROOT)/build/signoff/$(or $(SIGNOFF_NAME),lauderdale)/report.json
HANDOFF_CHECK_DIR := $(HANDOFF)/logs/check
HANDOFF_CHECKS := handoff-check-abstract handoff-check-netlists handoff-check-parasitics handoff-check-model \
  handoff-check-constraints
HANDOFF_SDCS := $(HANDOFF_MODES) lauderdale_chip_func
HANDOFF_PAD_LIBERTY := $(VIEW_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
HANDOFF_CHECK := cd $(LAUDERDALE_ROOT) && python3 scripts/handoff_check.py

# Runs one timer session of the checks: $(1) the script, $(2) the log and facts name, $(3) settings.
define handoff_session
	cd $(LAUDERDALE_ROOT) && HANDOFF_DIR=$(HANDOFF) FACTS=$(HANDOFF_CHECK_DIR)/$(2).tsv $(3) \
	  $(ROUTED_TIMING) -threads $(HANDOFF_THREADS) -exit scripts/$(1).tcl > $(HANDOFF_CHECK_DIR)/$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECK_DIR)/$(2).log; exit 1; }
endef

.PHONY: handoff-check $(HANDOFF_CHECKS)

handoff-check:
	failed=""; for check in $(HANDOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "HANDOFF CHECK FAILED:$$failed"; exit 1; fi; \
	echo "HANDOFF CHECK PASSED: $(HANDOFF)"

handoff-check-abstract:
	mkdir -p $(HANDOFF_CHECK_DIR)
	cd $(LAUDERDALE_ROOT) && $(PAD_TABLE) $(HANDOFF_RESULTS)/6_final.def --out $(HANDOFF_CHECK_DIR)/pad_table.rst
	$(HANDOFF_CHECK) abstract --lef $(HANDOFF)/lauderdale_chip.lef --def $(HANDOFF_RESULTS)/6_final.def \
	  --pad-table $(HANDOFF_CHECK_DIR)/pad_table.rst --netlist $(HANDOFF)/lauderdale_chip.v \
	  --pg-netlist $(HANDOFF)/lauderdale_chip_pg.v --bond-lef $(VIEW_PLATFORM)/lef/bondpad_70x70.lef \
	  --tech-lef $(VIEW_TECH_LEF)

handoff-check-netlists:
	status=0; \
	$(HANDOFF_CHECK) netlist --netlist $(HANDOFF)/lauderdale_chip.v --final $(HANDOFF_RESULTS)/6_final.v || status=1; \
	$(HANDOFF_CHECK) supplies --pg-netlist $(HANDOFF)/lauderdale_chip_pg.v $(addprefix --lef ,$(VIEW_LEFS)) \
	  --liberty $(HANDOFF_PAD_LIBERTY) || status=1; \
	exit $$status

handoff-check-parasitics:
	mkdir -p $(HANDOFF_CHECK_DIR)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,handoff_check_parasitics,parasitics_$$corner,CORNER=$$corner); \
	done
	$(HANDOFF_CHECK) parasitics --def $(HANDOFF_RESULTS)/6_final.def --netlist $(HANDOFF)/lauderdale_chip.v \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_CHECK_DIR)/parasitics_$(corner).tsv \
	    $(HANDOFF_CHECK_DIR)/parasitics_$(corner).log)

handoff-check-model:
	mkdir -p $(HANDOFF_CHECK_DIR)
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_session,handoff_check_model,model_$$corner,CORNER=$$corner STAGE_DEF=$(HANDOFF_RESULTS)/6_final.def); \
	done
	$(HANDOFF_CHECK) model $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) \
	  $(HANDOFF)/lauderdale_chip_$(corner).lib $(HANDOFF_CHECK_DIR)/model_$(corner).tsv \
	  $(HANDOFF_CHECK_DIR)/model_$(corner).log)

handoff-check-constraints:
	mkdir -p $(HANDOFF_CHECK_DIR)
	test -s $(SIGNOFF_REPORT) || { echo "HANDOFF CHECK FAIL: constraints: no sign-off report $(SIGNOFF_REPORT)"; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	  for sdc in $(HANDOFF_MODES); do \
	    $(call handoff_session,handoff_check_constraints,constraints_$${sdc}_$$corner,CORNER=$$corner SDC=constraints/$$sdc.sdc); \
	  done; \
	  $(call handoff_session,handoff_check_constraints,constraints_lauderdale_chip_func_$$corner,CORNER=$$corner SDC=lauderdale_chip_func.sdc); \
	done
	$(HANDOFF_CHECK) constraints --report $(SIGNOFF_REPORT) --def $(HANDOFF_RESULTS)/6_final.def \
	  --constraints $(HANDOFF)/constraints $(foreach corner,$(HANDOFF_CORNERS),$(foreach sdc,$(HANDOFF_SDCS), \
	    --run $(corner) $(sdc) $(HANDOFF_CHECK_DIR)/constraints_$(sdc)_$(corner).tsv \
	    $(HANDOFF_CHECK_DIR)/constraints_$(sdc)_$(corner).log))
