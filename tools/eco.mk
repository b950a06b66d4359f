# RELEASE 1.2: FUNCTIONAL ECO ON THE RELEASE 1.1 DATABASE
# The patches in eco/ are applied to a copy of the committed sources, the copy's RTL is synthesized
# by the release's own script, and the ECO edits the routed release 1.1 database from the frozen
# build. The ECO has a build folder of its own, with the usual stage names, so that the hold rounds,
# the finish stage, the reports and the hand-off views run on it unchanged.
ECO_BUILD ?= $(LAUDERDALE_ROOT)/build/eco
ECO_SOURCE := $(ECO_BUILD)/src
ECO_FLOW := $(ECO_BUILD)/flow
ECO_RESULTS := $(ECO_FLOW)/results
ECO_PATCHES := $(sort $(wildcard $(LAUDERDALE_ROOT)/eco/*.patch))
ECO_CONFIG := signoff/lauderdale_eco.toml

# The edit's targets, found by name in the patched netlist and the database.
ECO_REGISTERS := u_core.u_register_file.pass_cycles_hold*
ECO_GATES := u_core.u_register_file.u_pass_cycles_hold_gate.*
export ECO_CLOCK_PEER := u_core.u_register_file.u_read_gate.u_gate
export ECO_SOURCE_REGISTER := u_core.u_packet_decoder.u_control.pass_cycles\[%d\]$$_DFF_PN0_
export ECO_SOURCE_OFFSET := 16
export ECO_MUX_SCOPE := u_core.u_register_file.*

.PHONY: eco-source eco-synth eco-patch eco-edit eco-release eco-final eco-gds

# PATCHED SOURCES
eco-source: $(ECO_SOURCE)/.patched

$(ECO_SOURCE)/.patched: $(ECO_PATCHES) $(shell git -C $(LAUDERDALE_ROOT) ls-files 2>/dev/null | sed 's|^|$(LAUDERDALE_ROOT)/|' | grep -v ' ')
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	git -C $(LAUDERDALE_ROOT) ls-files | rsync -a --files-from=- $(LAUDERDALE_ROOT)/ $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	$(MAKE) --no-print-directory eco-source-unchanged
	touch $@

# The copy has no lock beside it, so sign-off's lock check finds nothing to compare there. The
# limits, the bench files and the test cases that the release's own lock check compares must then
# be the release's, byte for byte, in the copy too: the patches may only change the RTL and add
# bench files.
.PHONY: eco-source-unchanged
eco-source-unchanged:
	changed=0; for file in $$(git -C $(LAUDERDALE_ROOT) ls-files signoff tb tests); do \
	  cmp -s $(LAUDERDALE_ROOT)/$$file $(ECO_SOURCE)/$$file || { echo "changed in the patched copy: $$file"; changed=1; }; \
	done; exit $$changed

# RESYNTHESIS
# The ECO's build holds the netlist under the flow's own name, which the synthesis rule makes there.
eco-synth: $(ECO_BUILD)/synth.done

$(ECO_BUILD)/synth.done: $(ECO_SOURCE)/.patched
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_FLOW) RTL_FILES="$$(ls $(ECO_SOURCE)/rtl/*.sv | tr '\n' ' ')"
	touch $@

# PATCH
# The cells to add and the frozen nets that carry each of their inputs.
eco-patch: $(ECO_BUILD)/patch.tsv

$(ECO_BUILD)/patch.tsv: $(ECO_BUILD)/synth.done $(RESULTS)/6_final.v $(LAUDERDALE_ROOT)/scripts/eco_patch.py
	python3 $(LAUDERDALE_ROOT)/scripts/eco_patch.py --frozen $(RESULTS)/6_final.v --patched $(ECO_RESULTS)/1_synth.v \
	  $(addprefix --liberty ,$(filter %stdcell_slow_1p08V_125C.lib,$(VIEW_LIBS_SLOW))) \
	  --register '$(ECO_REGISTERS)' --gate '$(ECO_GATES)' --out $@

# EDIT AND INCREMENTAL ROUTE
# The release's stages up to global routing are copied into the ECO's build, in order, so that its
# later stages stand on them. The routed ECO database is copied under the routed stage's name in the ECO's build, with the
# release's constraints, so that the hold rounds start from it.
eco-edit: $(ECO_RESULTS)/eco_route.def

$(ECO_RESULTS)/eco_route.def: $(ECO_BUILD)/patch.tsv $(RESULTS)/6_final.odb $(LAUDERDALE_ROOT)/flow/eco_edit.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	for stage in 2_floorplan 3_place 4_cts 5_1_grt; do cp $(RESULTS)/$$stage.def $(ECO_RESULTS)/$$stage.def; done
	cd $(LAUDERDALE_ROOT) && ECO_DB_IN=$(RESULTS)/6_final.odb ECO_PATCH=$(ECO_BUILD)/patch.tsv \
	  ECO_OUT=$(ECO_RESULTS)/eco_route FILL_CELLS="$$(sed -n 's/^export FILL_CELLS = //p' flow/config.mk)" \
	  $(LAYOUT) -threads $(FLOW_THREADS) -exit flow/eco_edit.tcl > $(ECO_FLOW)/logs/eco_edit.log 2>&1 \
	  || { tail -n 20 $(ECO_FLOW)/logs/eco_edit.log; exit 1; }
	grep -E 'FLW-094[1-3]' $(ECO_FLOW)/logs/eco_edit.log
	echo "router DRC markers: $$(grep -c 'violation type' $(ECO_RESULTS)/eco_route_drc.rpt)"
	cp $(ECO_RESULTS)/eco_route.odb $(ECO_RESULTS)/5_route.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_RESULTS)/eco_route.def $(ECO_RESULTS)/5_route.def

# Timing in every mode and the clock arrivals of the edited layout, in the ECO's reports folder.
eco-route-reports:
	$(MAKE) --no-print-directory eco-stage-reports FLOW_BUILD=$(ECO_FLOW) ECO_STAGE=eco_route

.PHONY: eco-route-reports eco-stage-reports eco-finish-stage eco-checks eco-compare eco-signoff
eco-stage-reports:
	$(call stage_reports,$(ECO_STAGE),STAGE_DEF=$(RESULTS)/$(ECO_STAGE).def,$(ROUTED_TIMING))

# HOLD ROUNDS, FILL AND FINISH
# The release's hold rounds run on the edited layout in the ECO's build, then the finish stage, the
# stream merge, seal ring and fill.
eco-final: $(ECO_BUILD)/final.done

$(ECO_BUILD)/final.done: $(ECO_RESULTS)/eco_route.def
	rm -f $(ECO_RESULTS)/6_1_fill.odb
	$(MAKE) --no-print-directory eco FLOW_BUILD=$(ECO_FLOW) -o $(ECO_RESULTS)/5_route.def
	$(MAKE) --no-print-directory eco-finish-stage FLOW_BUILD=$(ECO_FLOW)
	touch $@

eco-finish-stage:
	$(ORFS) do-6_report do-6_final.sdc do-gds
	test -s $(RESULTS)/6_final.def && test -s $(RESULTS)/6_1_merged.gds
	$(MAKE) --no-print-directory finish-gds -o $(RESULTS)/6_final.def -o $(RESULTS)/6_1_merged.gds
	$(call stage_reports,6_final,STAGE_DEF=$(RESULTS)/6_final.def,$(ROUTED_TIMING))

# SIGN-OFF OF THE ECO
# Sign-off and every own check run from the patched copy, on the ECO's final layout, against the
# resynthesized patched netlist, with the release 1.1 final layout as the frozen start. The
# equivalence check of the final netlist with the patched RTL also takes the release's synthesis
# stages as hints, since the layout keeps the release's cells wherever the RTL did not change. Then the
# ECO's figures are compared with release 1.1's.
# The copy's build/flow/lauderdale is a link to the ECO's build, so that sign-off reads the ECO's
# layout by the release's own relative paths and records the final DEF among its inputs, which the
# hand-off's constraints check holds to the DEF that it reads.
ECO_SIGNOFF_ARGS := -D frozen=$(RESULTS)

eco-checks: $(ECO_BUILD)/final.done
	mkdir -p $(ECO_SOURCE)/build/flow && ln -sfn $(ECO_FLOW) $(ECO_SOURCE)/build/flow/lauderdale
	$(MAKE) --no-print-directory -C $(ECO_SOURCE) signoff-checks CONFIG=$(ECO_CONFIG) SIGNOFF_NAME=lauderdale_eco \
	  SIGNOFF_ARGS="$(ECO_SIGNOFF_ARGS)" FLOW_BUILD=$(ECO_FLOW) FLOW_THREADS=$(FLOW_THREADS) \
	  EQ_HINT_STAGES=$(SYNTH_DIR)/stages

eco-compare:
	python3 $(LAUDERDALE_ROOT)/scripts/compare_releases.py \
	  --before $(LAUDERDALE_ROOT)/build/signoff --after $(ECO_SOURCE)/build/signoff \
	  --before-name lauderdale --after-name lauderdale_eco | tee $(ECO_BUILD)/compare.rpt

eco-signoff:
	failed=""; $(MAKE) --no-print-directory eco-checks || failed="$$failed eco-checks"; \
	$(MAKE) --no-print-directory eco-compare || failed="$$failed eco-compare"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# PATCHED BENCH IN CI
# The test of the holding register on the patched copy's RTL, in the simulator. The simulator exits
# 0 after a failed bench, so the last line decides.
ECO_TEST_BENCH := tb/bench_if.sv tb/bench_pkg.sv tb/bench_host_pkg.sv tb/pass_hold_pkg.sv tb/pass_hold_tb.sv

.PHONY: eco-test
eco-test: $(ECO_SOURCE)/.patched
	mkdir -p $(ECO_BUILD)/test
	cd $(ECO_SOURCE) && $(SIMULATOR) sim --timescale 1ns/1ps -DFUNCTIONAL --top pass_hold_tb --seed 1 \
	  --threads 4 --build-threads 4 $(MUTANT_MODELS) $$(ls rtl/*.sv) $(ECO_TEST_BENCH) +test=pass_hold \
	  > $(ECO_BUILD)/test/pass_hold.log 2>&1 || { tail -n 20 $(ECO_BUILD)/test/pass_hold.log; exit 1; }
	tail -n 3 $(ECO_BUILD)/test/pass_hold.log
	test "$$(tail -n 1 $(ECO_BUILD)/test/pass_hold.log)" = "BENCH PASS"

# CLOSE-UP OF THE ECO
# The added cells and the multiplexer cells whose pins moved, on the ECO's final layout. The GUI
# exits with status 0 after a failed script, so the rule looks for the picture.
ECO_IMAGE ?= $(ECO_BUILD)/eco_closeup.png

.PHONY: eco-image
eco-image: $(ECO_BUILD)/final.done
	rm -f $(ECO_IMAGE)
	cd $(LAUDERDALE_ROOT) && QT_QPA_PLATFORM=offscreen DEF=$(ECO_RESULTS)/6_final.def PATCH=$(ECO_BUILD)/patch.tsv \
	  IMAGE=$(abspath $(ECO_IMAGE)) $(PICTURES) -gui -no_splash flow/eco_image.tcl > $(ECO_BUILD)/eco_image.log 2>&1
	grep -E '^added cells' $(ECO_BUILD)/eco_image.log || { tail -5 $(ECO_BUILD)/eco_image.log; exit 1; }
	test -s $(ECO_IMAGE)
