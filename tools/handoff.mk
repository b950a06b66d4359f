# HAND-OFF VIEWS
# The abstract and the netlists come from laypnr's final database, the parasitics and timing models
# from OpenROAD on the final DEF, one session a corner. laypnr's extraction puts the pad pins' metal on
# every port net as 1.62 pF of wire, where OpenROAD has none ("Wire capacitance: 1.62" in report_net
# for irq and clk, "*D_NET *71 1.61992" for spi_cs_n in the finish stage's SPEF), and keeps it after
# read_spef, so its timing models would carry it too.
HANDOFF_DIR ?= $(LAUDERDALE_ROOT)/build/handoff
HANDOFF := $(abspath $(HANDOFF_DIR))
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift bist
HANDOFF_VIEWS := lauderdale_chip.gds lauderdale_chip.lef lauderdale_chip.v lauderdale_chip_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),lauderdale_chip_$(corner).spef lauderdale_chip_$(corner).lib) \
  lauderdale_chip_func.sdc $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc)

.PHONY: handoff

# The flow's finish stage first writes 6_final.gds as a copy of the merged stream, so a stream that
# still equals 6_1_merged.gds has no seal ring or fill yet.
handoff: $(RESULTS)/6_final.def $(RESULTS)/6_final.gds
	! cmp -s $(RESULTS)/6_final.gds $(RESULTS)/6_1_merged.gds \
	  || { echo "6_final.gds is the merged stream without seal ring and fill"; exit 1; }
	mkdir -p $(HANDOFF)/constraints $(HANDOFF)/logs
	rm -f $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	cp $(RESULTS)/6_final.gds $(HANDOFF)/lauderdale_chip.gds
	cp $(foreach mode,$(HANDOFF_MODES),$(LAUDERDALE_ROOT)/constraints/$(mode).sdc) $(HANDOFF)/constraints/
	cd $(LAUDERDALE_ROOT) && HANDOFF_DIR=$(HANDOFF) STAGE_DB=$(RESULTS)/6_final.odb \
	  $(LAYOUT) -exit flow/handoff_views.tcl > $(HANDOFF)/logs/abstract.log 2>&1 \
	  || (tail -20 $(HANDOFF)/logs/abstract.log; exit 1)
	for corner in $(HANDOFF_CORNERS); do \
	  cd $(LAUDERDALE_ROOT) && HANDOFF_DIR=$(HANDOFF) STAGE_DEF=$(RESULTS)/6_final.def CORNER=$$corner \
	    $(ROUTED_TIMING) -threads $(FLOW_THREADS) -exit flow/handoff_views.tcl > $(HANDOFF)/logs/$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF)/logs/$$corner.log; exit 1; }; \
	done
	cd $(HANDOFF) && for view in $(HANDOFF_VIEWS); do \
	  test -s $$view || { echo "hand-off view missing or empty: $$view"; exit 1; }; \
	done
	cd $(HANDOFF) && ls -l $(HANDOFF_VIEWS)
