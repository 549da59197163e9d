# Release 2.3: a line mark for every 512-line block that a stripe's centre count enters, and again after a short
# stripe's end that is released behind it
#
# Release 2.2's sources and layouts stay as they are. The change to the RTL, the model and the testbench is a set of
# patches in eco/blocks, applied after release 2.2's to a copy of their own in build/blocks/src, which the release 2.3
# sign-off configurations name.

BLOCKS := build/blocks
BLOCKS_SRC := $(BLOCKS)/src
BLOCKS_PATCHES := $(wildcard eco/blocks/model.patch eco/blocks/rtl.patch eco/blocks/tb.patch)

.PHONY: blocks-src
blocks-src: $(BLOCKS_SRC)/patched

$(BLOCKS_SRC)/patched: $(MARK_SRC)/patched $(BLOCKS_PATCHES) FORCE
	$(call hashed,blocks,src,rm -rf $(BLOCKS_SRC) && mkdir -p $(BLOCKS_SRC) && \
		cp -r $(MARK_SRC)/rtl $(MARK_SRC)/model $(MARK_SRC)/tb $(BLOCKS_SRC)/ && \
		for patch in $(BLOCKS_PATCHES); do patch -s -p1 -d $(BLOCKS_SRC) < $$patch || exit 1; done && \
		sha256sum $(filter-out FORCE,$^) > $@)

# Runs of the testbench beyond the sign-off command's twelve, on release 2.3's sources: those of release 2.2 (make
# mark-bench) and the new line marks' runs. The sign-off command runs them too, as extra benches or in the bench lists,
# for coverage and mutants, except seeds 2 to 8 of the random run of cut lines.
BLOCKS_BENCH_RUNS := mark_gap mark_release mark_order mark_flush mark_held mark_close
BLOCKS_ALL_RUNS := $(MARK_ALL_RUNS) $(BLOCKS_BENCH_RUNS)

.PHONY: blocks-bench $(foreach run,$(BLOCKS_ALL_RUNS),blocks-bench-$(run))
blocks-bench: $(foreach run,$(BLOCKS_ALL_RUNS),blocks-bench-$(run))

$(foreach run,$(BLOCKS_ALL_RUNS),blocks-bench-$(run)): blocks-bench-%: $(BLOCKS_SRC)/patched
	$(call bench_run,$*,$(BLOCKS_SRC),$(BLOCKS)/bench/$*.log)

# Layout. The lane's change is an ECO on release 2.2's routed lane, by the ECO stage of release 1.1: the cells that the
# new netlist has and the routed one lacks, placed in the free space and routed, the registers that it no longer has
# taken out of their scan chains and removed, and every other cell where it was, so the lane keeps its outline, pins
# and abstract. The top keeps release 2.1's layout: build/blocks/pic_top links its files, so that the check rules run
# there read the new lane's views, and its GDS is that layout merged with the new lane.
BLOCKS_TOP := $(BLOCKS)/pic_top
BLOCKS_LANE := $(BLOCKS)/pic_lane
BLOCKS_LINKS := Makefile ci.mk sims.mk eco.mk fix.mk v2.mk dump.mk mark.mk blocks.mk step.mk flow constraints tools scripts signoff designs tests doc
BLOCKS_SOURCES := rtl model tb
BLOCKS_TOP_FILES := final.odb final.def final.v $(foreach corner,$(CORNERS),final_$(corner).spef)
BLOCKS_ENV := LAYOUT_RELEASE=2 SRAM_CORNER_FACTORS=1 EQUIVALENCE_RELEASE=_blocks CHECK_RELEASE=blocks
BLOCKS_FROZEN := $(MARK)/pic_lane
BLOCKS_LANE_VIEWS := $(BLOCKS_LANE)/views/pic_lane.lef $(foreach corner,$(CORNERS),$(BLOCKS_LANE)/views/pic_lane_$(corner).lib)

# Run-time SRAM views of the top, as release 2.2's: the address and mask pins held to 0.35 ns
BLOCKS_SRAM_VIEWS := $(foreach sram,$(SRAMS),$(BLOCKS_TOP)/macros/$(sram)_TT_1p8V_25C.lib $(BLOCKS_TOP)/macros/$(sram).lef)

$(BLOCKS_TOP)/macros/%_TT_1p8V_25C.lib: $(SRAM_VIEWS)/lib/%_TT_1p8V_25C.lib blocks.mk
	mkdir -p $(@D)
	sed 's/max_transition *: *0\.04 *;/max_transition : 0.35 ;/' $< > $@
	grep -q 'max_transition : 0.35 ;' $@

$(BLOCKS_TOP)/macros/%.lef: $(SRAM_VIEWS)/lef/%.lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# Both levels' files, which no rule run in build/blocks may remake
BLOCKS_KEPT := $(foreach file,synth.v final.gds $(BLOCKS_TOP_FILES),build/pic_top/$(file)) \
	$(patsubst $(BLOCKS)/%,build/%,$(BLOCKS_SRAM_VIEWS)) \
	$(foreach file,synth.v 8_droute.odb final.odb final.def final.v final.gds \
	$(foreach corner,$(CORNERS),final_$(corner).spef) $(patsubst $(LANE)/%,%,$(LANE_VIEWS)),build/pic_lane/$(file))
BLOCKS_MAKE = $(BLOCKS_ENV) $(MAKE) -C $(BLOCKS) -f Makefile $(foreach file,$(BLOCKS_KEPT),-o $(file))

.PHONY: blocks-links blocks-lane blocks-top

blocks-links: mark-links $(BLOCKS_SRC)/patched $(BLOCKS_SRAM_VIEWS)
	mkdir -p $(BLOCKS_TOP) $(BLOCKS_LANE)
	for link in $(BLOCKS_LINKS); do ln -sfn $(CURDIR)/$$link $(BLOCKS)/$$link; done
	for link in $(BLOCKS_SOURCES); do ln -sfn $(CURDIR)/$(BLOCKS_SRC)/$$link $(BLOCKS)/$$link; done
	ln -sfn $(CURDIR)/$(BLOCKS) $(BLOCKS)/build
	for file in $(BLOCKS_TOP_FILES); do ln -sfn $(CURDIR)/$(DUMP_TOP)/$$file $(BLOCKS_TOP)/$$file; done

blocks-lane: $(BLOCKS_LANE)/final.gds $(BLOCKS_LANE_VIEWS)

# Synthesis of the changed RTL as the lane, the netlist that the ECO must equal
$(BLOCKS_LANE)/synth.v: $(BLOCKS_SRC)/patched tools/synth.tcl flow/settings.tcl constraints/pic_lane.func.sdc \
		constraints/pic_clock.sdc FORCE | blocks-links
	$(call hashed,blocks/pic_lane,synth,cd $(BLOCKS) && export RTL="$$(ls $(CURDIR)/$(BLOCKS_SRC)/rtl/*.sv)" MACRO_LIBS= \
		MACRO_LEFS= BLACKBOXES= $(BLOCKS_ENV) && $(call synthesize,pic_lane,$(LANE)/synth.v))

# Functional patch: what the new netlist has and release 2.2's routed netlist lacks, and the registers that it lost
$(BLOCKS_LANE)/eco_patch.txt: $(BLOCKS_LANE)/synth.v $(BLOCKS_FROZEN)/final.v flow/eco_patch.py FORCE
	$(call hashed,blocks/pic_lane,patch,mkdir -p $(BLOCKS_LANE)/logs && python3 flow/eco_patch.py $(ECO_SLOW_LIB) \
		$(BLOCKS_FROZEN)/final.v $< $@ scan_out > $(BLOCKS_LANE)/logs/eco_patch.log && head -2 $(BLOCKS_LANE)/logs/eco_patch.log)

# The patch on the routed database, then the final stage: fill, netlist and parasitics
$(BLOCKS_LANE)/8_droute.odb: $(BLOCKS_FROZEN)/final.odb $(BLOCKS_LANE)/eco_patch.txt flow/eco_lane.tcl \
		constraints/pic_lane.func.sdc $(FLOW_COMMON) FORCE | blocks-links
	$(call hashed,blocks/pic_lane,8_droute,cd $(BLOCKS) && $(call layout,pic_lane,flow/eco_lane.tcl,eco,\
		$(BLOCKS_ENV) FROZEN_DATABASE=$(CURDIR)/$(BLOCKS_FROZEN)/final.odb ECO_PATCH=$(LANE)/eco_patch.txt))

$(BLOCKS_LANE)/final.odb: $(BLOCKS_LANE)/8_droute.odb flow/final.tcl $(FLOW_COMMON) FORCE | blocks-links
	$(call hashed,blocks/pic_lane,9_final,cd $(BLOCKS) && $(call layout,pic_lane,flow/final.tcl,9_final,$(BLOCKS_ENV)))

$(BLOCKS_LANE)/final.def $(BLOCKS_LANE)/final.v $(foreach corner,$(CORNERS),$(BLOCKS_LANE)/final_$(corner).spef): \
	$(BLOCKS_LANE)/final.odb ;

$(BLOCKS_LANE)/final.gds: $(BLOCKS_LANE)/final.def flow/gds.py FORCE
	$(call hashed,blocks/pic_lane,gds,python3 flow/gds.py pic_lane $< $@ $(PLATFORM)/sky130hd.lyt \
		"$(CELL_LEFS)" "$(CELL_GDS)" 1 > $(BLOCKS_LANE)/logs/gds.log)

# Views for the top, each in a session of its own
$(BLOCKS_LANE)/views/pic_lane.lef: $(BLOCKS_LANE)/final.odb flow/views.tcl $(FLOW_COMMON) FORCE | blocks-links
	$(call hashed,blocks/pic_lane,views_abstract,cd $(BLOCKS) && \
		$(call layout,pic_lane,flow/views.tcl,views_abstract,$(BLOCKS_ENV) VIEW=abstract))

$(BLOCKS_LANE)/views/pic_lane_%.lib: $(BLOCKS_LANE)/final.odb $(BLOCKS_LANE)/final_%.spef flow/views.tcl \
		constraints/pic_lane.func.sdc $(FLOW_COMMON) FORCE | blocks-links
	$(call hashed,blocks/pic_lane,views_$*,cd $(BLOCKS) && \
		$(call layout,pic_lane,flow/views.tcl,views_$*,$(BLOCKS_ENV) VIEW=$*))

# Synthesis of the changed RTL as the top, with the new lane's views: the netlist that the sign-off command reads
$(BLOCKS_TOP)/synth.v: $(BLOCKS_SRC)/patched tools/synth.tcl flow/settings.tcl constraints/pic_top.func.sdc \
		constraints/pic_clock.sdc $(BLOCKS_LANE_VIEWS) FORCE | blocks-links
	$(call hashed,blocks/pic_top,synth,cd $(BLOCKS) && export RTL="$$(ls $(CURDIR)/$(BLOCKS_SRC)/rtl/*.sv)" \
		MACRO_LIBS="$(LANE)/views/pic_lane_ss_100C_1v60.lib $(SRAM_LIBS)" \
		MACRO_LEFS="$(LANE)/views/pic_lane.lef $(SRAM_LEFS)" BLACKBOXES=pic_lane $(BLOCKS_ENV) && \
		$(call synthesize,pic_top,$(TOP)/synth.v))

# GDS: release 2.1's top merged with the cells, the SRAMs and the new lane
$(BLOCKS_TOP)/final.gds: $(DUMP_TOP)/final.def flow/gds.py $(BLOCKS_LANE)/final.gds $(BLOCKS_LANE_VIEWS) FORCE | blocks-links
	$(call hashed,blocks/pic_top,gds,mkdir -p $(BLOCKS_TOP)/logs && python3 flow/gds.py pic_top $(BLOCKS_TOP)/final.def $@ \
		$(PLATFORM)/sky130hd.lyt "$(CELL_LEFS) $(BLOCKS_LANE)/views/pic_lane.lef $(SRAM_LEFS)" \
		"$(CELL_GDS) $(SRAM_GDS) $(BLOCKS_LANE)/final.gds" 1 > $(BLOCKS_TOP)/logs/gds.log)

blocks-top: $(BLOCKS_TOP)/final.gds $(BLOCKS_TOP)/synth.v

# Checks of both levels in build/blocks: the lane's own, laid out there, and the top's with the new lane's views. The
# top's layout files are kept, so no rule run there remakes them.
.PHONY: blocks-timing blocks-clocks blocks-flat-timing blocks-floorplan blocks-layout blocks-equivalence blocks-sims blocks-views \
	blocks-early blocks-frozen blocks-spares blocks-abstract blocks-sram-margins blocks-checks blocks-own-checks blocks-pictures

blocks-timing: blocks-top
	$(BLOCKS_MAKE) timing

blocks-clocks: blocks-top
	$(BLOCKS_MAKE) clocks

blocks-flat-timing: blocks-top
	$(BLOCKS_MAKE) flat-timing

blocks-floorplan: blocks-top
	mkdir -p $(CI_DIR)
	cd $(BLOCKS) && $(BLOCKS_ENV) DESIGN=pic_lane FLOORPLAN_DEF=$(LANE)/final.def $(PINNED) $(OPENROAD) \
		scripts/check_floorplan.tcl > $(CURDIR)/$(CI_DIR)/floorplan_pic_lane_blocks.log 2>&1; status=$$?; \
	grep -E '^(PASS|OPEN|FAIL|NOTE|Floorplan check|Error)' $(CURDIR)/$(CI_DIR)/floorplan_pic_lane_blocks.log; \
	[ $$status -eq 0 ] || exit $$status
	cd $(BLOCKS) && $(BLOCKS_ENV) DESIGN=pic_top FLOORPLAN_DEF=$(TOP)/final.def $(PINNED) $(OPENROAD) scripts/check_floorplan.tcl \
		> $(CURDIR)/$(CI_DIR)/floorplan_pic_top_blocks.log 2>&1; status=$$?; \
	grep -E '^(PASS|OPEN|FAIL|NOTE|Floorplan check|Error)' $(CURDIR)/$(CI_DIR)/floorplan_pic_top_blocks.log; exit $$status

blocks-layout: blocks-timing
	mkdir -p $(CI_DIR)
	$(BLOCKS_MAKE) ci-layout-pic_lane
	cd $(BLOCKS) && $(BLOCKS_ENV) DESIGN=pic_top LAYOUT_DEF=$(TOP)/final.def \
		TIMING_REPORTS="$(TOP)/reports/final_*_setup.txt $(TOP)/reports/final_*_hold.txt" DRC_REPORT=$(CURDIR)/$(DUMP_TOP)/reports/eco_droute_drc.rpt \
		$(PINNED) $(OPENROAD) scripts/check_layout.tcl > $(CURDIR)/$(CI_DIR)/layout_pic_top_blocks.log 2>&1; status=$$?; \
	grep -E '^(PASS|OPEN|FAIL|NOTE|Layout check|Error)' $(CURDIR)/$(CI_DIR)/layout_pic_top_blocks.log; exit $$status

blocks-equivalence: blocks-top
	$(BLOCKS_MAKE) equivalence

blocks-sims: blocks-top
	$(BLOCKS_MAKE) scan-shift reset-x

blocks-views: blocks-top
	$(BLOCKS_MAKE) views-levels

blocks-checks: blocks-timing blocks-clocks blocks-flat-timing blocks-floorplan blocks-layout blocks-equivalence blocks-sims

# Sign-off command on the sources of release 2.3, and on the lane's routed layout before its final stage
BLOCKS_CONFIGURATIONS := pic_lane_blocks pic_top_blocks
.PHONY: blocks-function $(foreach configuration,$(BLOCKS_CONFIGURATIONS),blocks-function-$(configuration))

blocks-function: $(foreach configuration,$(BLOCKS_CONFIGURATIONS),blocks-function-$(configuration))

$(foreach configuration,$(BLOCKS_CONFIGURATIONS),blocks-function-$(configuration)): blocks-function-%: $(BLOCKS_SRC)/patched
	$(PINNED) $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only $(CI_CHECKS) --out $(BLOCKS)/signoff_function/$*

blocks-early: blocks-lane
	$(PINNED) $(SIGNOFF) run signoff/pic_lane_blocks.toml -j $(SIGNOFF_CORES) --early $(BLOCKS_LANE)/8_droute.def \
		--out $(BLOCKS)/signoff_early/pic_lane_blocks

# The lane's macro-free floorplan against release 2.0's: the same supply grid. Pins, their order and the outline are
# the sign-off command's frozen check, against release 2.2's lane, whose are release 2.0's.
blocks-frozen: blocks-lane
	python3 scripts/compare_floorplan.py $(BLOCKS_LANE)/final.def $(V2)/pic_lane/final.def

# Spare cells of the new lane: groups whole, tied and in reach of every register
BLOCKS_SPARES := $(BLOCKS)/reports/spares_pic_lane.rst

blocks-spares: $(BLOCKS_SPARES)

$(BLOCKS_SPARES): $(BLOCKS_LANE)/final.def scripts/spare_table.py flow/settings.tcl FORCE
	mkdir -p $(@D)
	python3 scripts/spare_table.py $< --lef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef --mix-file flow/settings.tcl \
		--reach 150 --output $@
	tail -3 $@

# The new lane's abstract against release 2.0's, which the top's layout was made with: LEF equal, Liberty arcs kept,
# with the change of their tables
blocks-abstract: blocks-views
	mkdir -p $(BLOCKS)/reports
	$(V2_MAKE) views-levels
	python3 scripts/compare_abstract.py $(V2)/views/pic_lane.lef $(BLOCKS)/views/pic_lane.lef \
		$(foreach corner,$(CORNERS),$(corner):$(V2)/views/pic_lane_$(corner).lib:$(BLOCKS)/views/pic_lane_$(corner).lib) \
		> $(BLOCKS)/reports/abstract.txt; status=$$?; cat $(BLOCKS)/reports/abstract.txt; exit $$status

# SRAM margins of release 2.3's top by macro and pin group: setup at ss and tt, hold at ff, in function mode
BLOCKS_MARGINS := $(foreach corner,$(FLAT_CORNERS),$(BLOCKS_TOP)/reports/sram_margins_func_$(corner).txt) \
	$(BLOCKS_TOP)/reports/sram_margins_func_tt_025C_1v80_setup.txt

blocks-sram-margins: sram-factors $(BLOCKS_MARGINS)

$(foreach corner,$(FLAT_CORNERS),$(BLOCKS_TOP)/reports/sram_margins_func_$(corner).txt): \
		$(BLOCKS_TOP)/reports/sram_margins_func_%.txt: $(DUMP_TOP)/final.odb flow/sram_margins.tcl \
		constraints/pic_top.func.sdc $(SRAM_CORNER_SDC) $(FLOW_COMMON) $(BLOCKS_LANE_VIEWS) FORCE | blocks-links
	$(call hashed,blocks/pic_top,sram_margins_func_$*,cd $(BLOCKS) && \
		$(call check,pic_top,flow/sram_margins.tcl,sram_margins_func_$*,$(SRAM_CORNERS) MODE=func CORNER=$*))

$(BLOCKS_TOP)/reports/sram_margins_func_tt_025C_1v80_setup.txt: $(DUMP_TOP)/final.odb flow/sram_margins.tcl \
		constraints/pic_top.func.sdc $(SRAM_CORNER_SDC) $(FLOW_COMMON) $(BLOCKS_LANE_VIEWS) FORCE | blocks-links
	$(call hashed,blocks/pic_top,sram_margins_func_tt_setup,cd $(BLOCKS) && \
		$(call check,pic_top,flow/sram_margins.tcl,sram_margins_func_tt_setup,$(SRAM_CORNERS) CHECK=setup MODE=func \
		CORNER=tt_025C_1v80))

# Picture of the new lane
blocks-pictures: blocks-lane
	$(BLOCKS_MAKE) build/pic_lane/final.png

blocks-own-checks: blocks-checks blocks-frozen blocks-spares blocks-changed blocks-abstract blocks-sram-margins blocks-views blocks-bench

# Instances that the lane's ECO touched, against release 2.2's lane
.PHONY: blocks-changed
blocks-changed: blocks-lane
	mkdir -p $(BLOCKS)/reports
	python3 scripts/changed_instances.py $(MARK_LANE)/final.def $(BLOCKS_LANE)/final.def \
		> $(BLOCKS)/reports/changed_instances.txt; status=$$?; grep -v '^  ' $(BLOCKS)/reports/changed_instances.txt; \
	exit $$status
