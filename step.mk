# Release 2.4: line marks that never step 128 blocks or more past the mark before them, after a hold of the east link
# of any length
#
# Release 2.3's sources and layouts stay as they are. The change to the RTL, the model and the testbench is a set of
# patches in eco/step, applied after release 2.3's to a copy of their own in build/step/src, which the release 2.4
# sign-off configurations name.

STEP := build/step
STEP_SRC := $(STEP)/src
STEP_PATCHES := $(wildcard eco/step/model.patch eco/step/rtl.patch eco/step/tb.patch)

.PHONY: step-src
step-src: $(STEP_SRC)/patched

$(STEP_SRC)/patched: $(BLOCKS_SRC)/patched $(STEP_PATCHES) FORCE
	$(call hashed,step,src,rm -rf $(STEP_SRC) && mkdir -p $(STEP_SRC) && \
		cp -r $(BLOCKS_SRC)/rtl $(BLOCKS_SRC)/model $(BLOCKS_SRC)/tb $(STEP_SRC)/ && \
		for patch in $(STEP_PATCHES); do patch -s -p1 -d $(STEP_SRC) < $$patch || exit 1; done && \
		sha256sum $(filter-out FORCE,$^) > $@)

# Runs of the testbench beyond the sign-off command's twelve, on release 2.4's sources: those of release 2.3 (make
# blocks-bench) and the runs of the held link's marks. The sign-off command runs them too, as extra benches or in the bench lists,
# for coverage and mutants, except seeds 2 to 8 of the random run of cut lines.
STEP_BENCH_RUNS := mark_hold mark_lapse mark_drain mark_classes
STEP_ALL_RUNS := $(BLOCKS_ALL_RUNS) $(STEP_BENCH_RUNS)

.PHONY: step-bench $(foreach run,$(STEP_ALL_RUNS),step-bench-$(run))
step-bench: $(foreach run,$(STEP_ALL_RUNS),step-bench-$(run))

$(foreach run,$(STEP_ALL_RUNS),step-bench-$(run)): step-bench-%: $(STEP_SRC)/patched
	$(call bench_run,$*,$(STEP_SRC),$(STEP)/bench/$*.log)

# Layout. The lane is laid out again from synthesis by the stage rules of the main make file, run in build/step as in
# build/v2, with release 1.3's pins and release 2.0's floorplan, so it keeps the outline, pins and abstract that the
# top's layout relies on. The top keeps release 2.1's layout: build/step/pic_top links its files, so that the check
# rules run there read the new lane's views, and its GDS is that layout merged with the new lane.
STEP_TOP := $(STEP)/pic_top
STEP_LANE := $(STEP)/pic_lane
STEP_LINKS := Makefile ci.mk sims.mk eco.mk fix.mk v2.mk dump.mk mark.mk blocks.mk step.mk flow constraints tools scripts signoff designs tests doc
STEP_SOURCES := rtl model tb
STEP_TOP_FILES := final.odb final.def final.v $(foreach corner,$(CORNERS),final_$(corner).spef)
STEP_ENV := LAYOUT_RELEASE=2.4 SRAM_CORNER_FACTORS=1 EQUIVALENCE_RELEASE=_step CHECK_RELEASE=step
STEP_PINS := FROZEN_PINS_pic_lane=$(CURDIR)/$(ECO_LANE)/final.def
STEP_LANE_VIEWS := $(STEP_LANE)/views/pic_lane.lef $(foreach corner,$(CORNERS),$(STEP_LANE)/views/pic_lane_$(corner).lib)

# Run-time SRAM views of the top, as release 2.3's: the address and mask pins held to 0.35 ns
STEP_SRAM_VIEWS := $(foreach sram,$(SRAMS),$(STEP_TOP)/macros/$(sram)_TT_1p8V_25C.lib $(STEP_TOP)/macros/$(sram).lef)

$(STEP_TOP)/macros/%_TT_1p8V_25C.lib: $(SRAM_VIEWS)/lib/%_TT_1p8V_25C.lib step.mk
	mkdir -p $(@D)
	sed 's/max_transition *: *0\.04 *;/max_transition : 0.35 ;/' $< > $@
	grep -q 'max_transition : 0.35 ;' $@

$(STEP_TOP)/macros/%.lef: $(SRAM_VIEWS)/lef/%.lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# The top's files, which no rule run in build/step may remake
STEP_KEPT := $(foreach file,synth.v final.gds $(STEP_TOP_FILES),build/pic_top/$(file)) \
	$(patsubst $(STEP)/%,build/%,$(STEP_SRAM_VIEWS))
STEP_MAKE = $(STEP_ENV) $(MAKE) -C $(STEP) -f Makefile $(STEP_PINS) $(foreach file,$(STEP_KEPT),-o $(file))

.PHONY: step-links step-lane step-top

step-links: dump-links $(STEP_SRC)/patched $(STEP_SRAM_VIEWS)
	mkdir -p $(STEP_TOP) $(STEP_LANE)
	for link in $(STEP_LINKS); do ln -sfn $(CURDIR)/$$link $(STEP)/$$link; done
	for link in $(STEP_SOURCES); do ln -sfn $(CURDIR)/$(STEP_SRC)/$$link $(STEP)/$$link; done
	ln -sfn $(CURDIR)/$(STEP) $(STEP)/build
	for file in $(STEP_TOP_FILES); do ln -sfn $(CURDIR)/$(DUMP_TOP)/$$file $(STEP_TOP)/$$file; done

# The lane from synthesis to GDS and its views, each view in a session of its own
step-lane: step-links
	$(STEP_MAKE) lane

$(STEP_LANE)/final.gds $(STEP_LANE)/final.def $(STEP_LANE)/5_dplace.def $(STEP_LANE_VIEWS): step-lane ;

# Synthesis of the changed RTL as the top, with the new lane's views: the netlist that the sign-off command reads
$(STEP_TOP)/synth.v: $(STEP_SRC)/patched tools/synth.tcl flow/settings.tcl constraints/pic_top.func.sdc \
		constraints/pic_clock.sdc $(STEP_LANE_VIEWS) FORCE | step-links
	$(call hashed,step/pic_top,synth,cd $(STEP) && export RTL="$$(ls $(CURDIR)/$(STEP_SRC)/rtl/*.sv)" \
		MACRO_LIBS="$(LANE)/views/pic_lane_ss_100C_1v60.lib $(SRAM_LIBS)" \
		MACRO_LEFS="$(LANE)/views/pic_lane.lef $(SRAM_LEFS)" BLACKBOXES=pic_lane $(STEP_ENV) && \
		$(call synthesize,pic_top,$(TOP)/synth.v))

# GDS: release 2.1's top merged with the cells, the SRAMs and the new lane
$(STEP_TOP)/final.gds: $(DUMP_TOP)/final.def flow/gds.py $(STEP_LANE)/final.gds $(STEP_LANE_VIEWS) FORCE | step-links
	$(call hashed,step/pic_top,gds,mkdir -p $(STEP_TOP)/logs && python3 flow/gds.py pic_top $(STEP_TOP)/final.def $@ \
		$(PLATFORM)/sky130hd.lyt "$(CELL_LEFS) $(STEP_LANE)/views/pic_lane.lef $(SRAM_LEFS)" \
		"$(CELL_GDS) $(SRAM_GDS) $(STEP_LANE)/final.gds" 1 > $(STEP_TOP)/logs/gds.log)

step-top: $(STEP_TOP)/final.gds $(STEP_TOP)/synth.v

# Checks of both levels in build/step: the lane's own, laid out there, and the top's with the new lane's views. The
# top's layout files are kept, so no rule run there remakes them.
.PHONY: step-timing step-clocks step-flat-timing step-floorplan step-layout step-equivalence step-sims step-views \
	step-early step-frozen step-spares step-abstract step-sram-margins step-checks step-own-checks step-pictures

step-timing: step-top
	$(STEP_MAKE) timing

step-clocks: step-top
	$(STEP_MAKE) clocks

step-flat-timing: step-top
	$(STEP_MAKE) flat-timing

step-floorplan: step-top
	mkdir -p $(CI_DIR)
	cd $(STEP) && $(STEP_ENV) DESIGN=pic_lane FLOORPLAN_DEF=$(LANE)/5_dplace.def $(PINNED) $(OPENROAD) \
		scripts/check_floorplan.tcl > $(CURDIR)/$(CI_DIR)/floorplan_pic_lane_step.log 2>&1; status=$$?; \
	grep -E '^(PASS|OPEN|FAIL|NOTE|Floorplan check|Error)' $(CURDIR)/$(CI_DIR)/floorplan_pic_lane_step.log; \
	[ $$status -eq 0 ] || exit $$status
	cd $(STEP) && $(STEP_ENV) DESIGN=pic_top FLOORPLAN_DEF=$(TOP)/final.def $(PINNED) $(OPENROAD) scripts/check_floorplan.tcl \
		> $(CURDIR)/$(CI_DIR)/floorplan_pic_top_step.log 2>&1; status=$$?; \
	grep -E '^(PASS|OPEN|FAIL|NOTE|Floorplan check|Error)' $(CURDIR)/$(CI_DIR)/floorplan_pic_top_step.log; exit $$status

step-layout: step-timing
	mkdir -p $(CI_DIR)
	$(STEP_MAKE) ci-layout-pic_lane
	cd $(STEP) && $(STEP_ENV) DESIGN=pic_top LAYOUT_DEF=$(TOP)/final.def \
		TIMING_REPORTS="$(TOP)/reports/final_*_setup.txt $(TOP)/reports/final_*_hold.txt" DRC_REPORT=$(CURDIR)/$(DUMP_TOP)/reports/eco_droute_drc.rpt \
		$(PINNED) $(OPENROAD) scripts/check_layout.tcl > $(CURDIR)/$(CI_DIR)/layout_pic_top_step.log 2>&1; status=$$?; \
	grep -E '^(PASS|OPEN|FAIL|NOTE|Layout check|Error)' $(CURDIR)/$(CI_DIR)/layout_pic_top_step.log; exit $$status

step-equivalence: step-top
	$(STEP_MAKE) equivalence

step-sims: step-top
	$(STEP_MAKE) scan-shift reset-x

step-views: step-top
	$(STEP_MAKE) views-levels

step-checks: step-timing step-clocks step-flat-timing step-floorplan step-layout step-equivalence step-sims

# Sign-off command on the sources of release 2.4, and on the lane's placed layout
STEP_CONFIGURATIONS := pic_lane_step pic_top_step
.PHONY: step-function $(foreach configuration,$(STEP_CONFIGURATIONS),step-function-$(configuration))

step-function: $(foreach configuration,$(STEP_CONFIGURATIONS),step-function-$(configuration))

$(foreach configuration,$(STEP_CONFIGURATIONS),step-function-$(configuration)): step-function-%: $(STEP_SRC)/patched
	$(PINNED) $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only $(CI_CHECKS) --out $(STEP)/signoff_function/$*

step-early: step-lane
	$(PINNED) $(SIGNOFF) run signoff/pic_lane_step.toml -j $(SIGNOFF_CORES) --early $(STEP_LANE)/5_dplace.def \
		--out $(STEP)/signoff_early/pic_lane_step

# The lane's macro-free floorplan against release 2.0's: the same supply grid. Pins, their order and the outline are
# the sign-off command's frozen check, against release 2.0's lane, which releases 2.1 to 2.3 kept.
step-frozen: step-lane
	python3 scripts/compare_floorplan.py $(STEP_LANE)/final.def $(V2)/pic_lane/final.def

# Spare cells of the new lane: groups whole, tied and in reach of every register
STEP_SPARES := $(STEP)/reports/spares_pic_lane.rst

step-spares: $(STEP_SPARES)

$(STEP_SPARES): $(STEP_LANE)/final.def scripts/spare_table.py flow/settings.tcl FORCE
	mkdir -p $(@D)
	python3 scripts/spare_table.py $< --lef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef --mix-file flow/settings.tcl \
		--reach 150 --output $@
	tail -3 $@

# The new lane's abstract against release 2.0's, which the top's layout was made with: LEF equal, Liberty arcs kept,
# with the change of their tables
step-abstract: step-views
	mkdir -p $(STEP)/reports
	$(V2_MAKE) views-levels
	python3 scripts/compare_abstract.py $(V2)/views/pic_lane.lef $(STEP)/views/pic_lane.lef \
		$(foreach corner,$(CORNERS),$(corner):$(V2)/views/pic_lane_$(corner).lib:$(STEP)/views/pic_lane_$(corner).lib) \
		> $(STEP)/reports/abstract.txt; status=$$?; cat $(STEP)/reports/abstract.txt; exit $$status

# SRAM margins of release 2.4's top by macro and pin group: setup at ss and tt, hold at ff, in function mode
STEP_MARGINS := $(foreach corner,$(FLAT_CORNERS),$(STEP_TOP)/reports/sram_margins_func_$(corner).txt) \
	$(STEP_TOP)/reports/sram_margins_func_tt_025C_1v80_setup.txt

step-sram-margins: sram-factors $(STEP_MARGINS)

$(foreach corner,$(FLAT_CORNERS),$(STEP_TOP)/reports/sram_margins_func_$(corner).txt): \
		$(STEP_TOP)/reports/sram_margins_func_%.txt: $(DUMP_TOP)/final.odb flow/sram_margins.tcl \
		constraints/pic_top.func.sdc $(SRAM_CORNER_SDC) $(FLOW_COMMON) $(STEP_LANE_VIEWS) FORCE | step-links
	$(call hashed,step/pic_top,sram_margins_func_$*,cd $(STEP) && \
		$(call check,pic_top,flow/sram_margins.tcl,sram_margins_func_$*,$(SRAM_CORNERS) MODE=func CORNER=$*))

$(STEP_TOP)/reports/sram_margins_func_tt_025C_1v80_setup.txt: $(DUMP_TOP)/final.odb flow/sram_margins.tcl \
		constraints/pic_top.func.sdc $(SRAM_CORNER_SDC) $(FLOW_COMMON) $(STEP_LANE_VIEWS) FORCE | step-links
	$(call hashed,step/pic_top,sram_margins_func_tt_setup,cd $(STEP) && \
		$(call check,pic_top,flow/sram_margins.tcl,sram_margins_func_tt_setup,$(SRAM_CORNERS) CHECK=setup MODE=func \
		CORNER=tt_025C_1v80))

# Picture of the new lane
step-pictures: step-lane
	$(STEP_MAKE) build/pic_lane/final.png

step-own-checks: step-checks step-frozen step-spares step-abstract step-sram-margins step-views step-bench
