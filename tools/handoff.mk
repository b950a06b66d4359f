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
# Each sign-off level gets its own constraints: the mode files with the level's core period written
# in, and the functional constraints as timed. The mode files as sign-off reads them, which take the
# period from CORE_PERIOD, stand beside them.
HANDOFF_LEVELS := $(LEVELS)
HANDOFF_LEVEL_SDCS := $(foreach level,$(HANDOFF_LEVELS),lauderdale_chip_func_$(level).sdc \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(level)/$(mode).sdc))
HANDOFF_VIEWS := lauderdale_chip.gds lauderdale_chip.lef lauderdale_chip.v lauderdale_chip_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),lauderdale_chip_$(corner).spef lauderdale_chip_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc) $(HANDOFF_LEVEL_SDCS)
HANDOFF_MODEL_DIR := $(HANDOFF)/logs/model

.PHONY: handoff handoff-views

# Writes the mode constraints of level $(1) with its core period $(2) in place of CORE_PERIOD, and
# bist.sdc sourcing the level's own func.sdc. Each file must come out with the period written in and
# no reference to CORE_PERIOD or to another level's file left.
define level_constraints
	mkdir -p $(HANDOFF)/constraints/$(1)
	for mode in $(HANDOFF_MODES); do \
	  { echo "# Written by the hand-off from constraints/$$mode.sdc for the level $(1), with the core period of $(2) ns."; \
	    sed -e 's|^set core_period \$$::env(CORE_PERIOD)$$|set core_period $(2)|' \
	        -e 's|^source constraints/func.sdc$$|source constraints/$(1)/func.sdc|' \
	        $(LAUDERDALE_ROOT)/constraints/$$mode.sdc; } > $(HANDOFF)/constraints/$(1)/$$mode.sdc || exit 1; \
	  ! grep -n -e '::env(CORE_PERIOD)' -e '^source constraints/[a-z]*\.sdc' $(HANDOFF)/constraints/$(1)/$$mode.sdc \
	    || { echo "constraints/$(1)/$$mode.sdc still takes its period or a file from elsewhere"; exit 1; }; \
	done
	grep -q '^set core_period $(2)$$' $(HANDOFF)/constraints/$(1)/func.sdc \
	  || { echo "constraints/$(1)/func.sdc has no core period of $(2) ns"; exit 1; }

endef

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
	$(foreach level,$(HANDOFF_LEVELS),$(call level_constraints,$(level),$(PERIOD_$(level))))
	cd $(LAUDERDALE_ROOT) && HANDOFF_DIR=$(HANDOFF) STAGE_DB=$(HANDOFF_RESULTS)/6_final.odb \
	  $(LAYOUT) -exit flow/handoff_views.tcl > $(HANDOFF)/logs/abstract.log 2>&1 \
	  || (tail -20 $(HANDOFF)/logs/abstract.log; exit 1)
	for corner in $(HANDOFF_CORNERS); do \
	  cd $(LAUDERDALE_ROOT) && HANDOFF_DIR=$(HANDOFF) MODEL_DIR=$(HANDOFF_MODEL_DIR) \
	    STAGE_DEF=$(HANDOFF_RESULTS)/6_final.def CORNER=$$corner \
	    HANDOFF_LEVEL_PERIODS="$(foreach level,$(HANDOFF_LEVELS),$(level) $(PERIOD_$(level)))" \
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
	failed=""; for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory handoff-check-constraints-level LEVEL=$$level || failed="$$failed $$level"; done; \
	if [ -n "$$failed" ]; then echo "HANDOFF CHECK FAIL: constraints of$$failed"; exit 1; fi

# One level's constraints at every corner, each mode file of the level and its timed functional file
# in a timer session of its own, against the level's sign-off report. The four files of a corner run
# side by side.
LEVEL_REPORT = $(BUILD)/signoff/$(LEVEL)/report.json
LEVEL_CHECK_DIR = $(HANDOFF_CHECK_DIR)/$(LEVEL)
LEVEL_SDC_FILES = $(foreach mode,$(HANDOFF_MODES),$(mode):constraints/$(LEVEL)/$(mode).sdc) \
  lauderdale_chip_func:lauderdale_chip_func_$(LEVEL).sdc

.PHONY: handoff-check-constraints-level

handoff-check-constraints-level:
	test -n "$(PERIOD_$(LEVEL))" || { echo "HANDOFF CHECK FAIL: constraints: no level $(LEVEL)"; exit 1; }
	test -s $(LEVEL_REPORT) || { echo "HANDOFF CHECK FAIL: constraints: no sign-off report $(LEVEL_REPORT)"; exit 1; }
	mkdir -p $(LEVEL_CHECK_DIR)
	cd $(LAUDERDALE_ROOT) && for corner in $(HANDOFF_CORNERS); do \
	  for entry in $(LEVEL_SDC_FILES); do \
	    name=$${entry%%:*}; sdc=$${entry#*:}; \
	    HANDOFF_DIR=$(HANDOFF) FACTS=$(LEVEL_CHECK_DIR)/$${name}_$$corner.tsv CORNER=$$corner SDC=$$sdc \
	      $(ROUTED_TIMING) -threads 1 -exit scripts/handoff_check_constraints.tcl \
	      > $(LEVEL_CHECK_DIR)/$${name}_$$corner.log 2>&1 & \
	  done; \
	  failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	  test $$failed = 0 || { tail -n 5 $(LEVEL_CHECK_DIR)/*_$$corner.log; exit 1; }; \
	done
	$(HANDOFF_CHECK) constraints --report $(LEVEL_REPORT) --def $(HANDOFF_RESULTS)/6_final.def \
	  --constraints $(HANDOFF)/constraints $(foreach corner,$(HANDOFF_CORNERS),$(foreach sdc,$(HANDOFF_SDCS), \
	    --run $(corner) $(sdc) $(LEVEL_CHECK_DIR)/$(sdc)_$(corner).tsv $(LEVEL_CHECK_DIR)/$(sdc)_$(corner).log))
