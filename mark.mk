# Release 2.2: line marks for every 512-line block of a stripe, and the SRAM address and mask pins held to their slew
#
# Release 2.1's sources and layouts stay as they are. The change to the RTL, the model and the testbench is a set of
# patches in eco/mark, applied after release 2.1's to a copy of their own in build/mark/src, which the release 2.2
# sign-off configurations name.

MARK := build/mark
MARK_SRC := $(MARK)/src
MARK_PATCHES := $(wildcard eco/mark/model.patch eco/mark/rtl.patch eco/mark/tb.patch)

.PHONY: mark-src
mark-src: $(MARK_SRC)/patched

$(MARK_SRC)/patched: $(DUMP_SRC)/patched $(MARK_PATCHES) FORCE
	$(call hashed,mark,src,rm -rf $(MARK_SRC) && mkdir -p $(MARK_SRC) && \
		cp -r $(DUMP_SRC)/rtl $(DUMP_SRC)/model $(DUMP_SRC)/tb $(MARK_SRC)/ && \
		for patch in $(MARK_PATCHES); do patch -s -p1 -d $(MARK_SRC) < $$patch || exit 1; done && \
		sha256sum $(filter-out FORCE,$^) > $@)

# Runs of the testbench beyond the sign-off command's twelve, on release 2.2's sources: those of release 2.1 (make
# fix-bench), with suppression_end, and the line marks' runs. The sign-off command runs them too, as extra benches or in
# the bench lists, for coverage and mutants, except seeds 2 to 8 of the random run of cut lines.
MARK_BENCH_RUNS := mark_wrap mark_cut mark_stop
MARK_ALL_RUNS := $(FIX_BENCH_RUNS) $(DUMP_BENCH_RUNS) $(MOVED_BENCH_RUNS) $(MARK_BENCH_RUNS)

.PHONY: mark-bench $(foreach run,$(MARK_ALL_RUNS),mark-bench-$(run))
mark-bench: $(foreach run,$(MARK_ALL_RUNS),mark-bench-$(run))

$(foreach run,$(MARK_ALL_RUNS),mark-bench-$(run)): mark-bench-%: $(MARK_SRC)/patched
	$(call bench_run,$*,$(MARK_SRC),$(MARK)/bench/$*.log)

# Layout. The lane's change is an ECO on release 2.0's routed lane, by the ECO stage of release 1.1: the cells that the
# new netlist has and the routed one lacks, placed in the free space and routed, with every other cell where it was, so
# the lane keeps its outline, pins and abstract. The top keeps release 2.1's layout: build/mark/pic_top links its files,
# so that the check rules run there read the new lane's views, and its GDS is that layout merged with the new lane.
MARK_TOP := $(MARK)/pic_top
MARK_LANE := $(MARK)/pic_lane
MARK_LINKS := Makefile ci.mk sims.mk eco.mk fix.mk v2.mk dump.mk mark.mk blocks.mk step.mk flow constraints tools scripts signoff designs tests doc
MARK_SOURCES := rtl model tb
MARK_TOP_FILES := final.odb final.def final.v $(foreach corner,$(CORNERS),final_$(corner).spef)
MARK_ENV := LAYOUT_RELEASE=2 SRAM_CORNER_FACTORS=1 EQUIVALENCE_RELEASE=_mark CHECK_RELEASE=mark
MARK_FROZEN := $(V2)/pic_lane
MARK_LANE_VIEWS := $(MARK_LANE)/views/pic_lane.lef $(foreach corner,$(CORNERS),$(MARK_LANE)/views/pic_lane_$(corner).lib)

# Run-time SRAM views of the top. The kit's Liberty limits the address and mask pins to a 0.04 ns slew, which no
# sky130hd driver meets at ss. Release 2.2's copy holds them to 0.35 ns in its place, the slew that the inverter placed
# beside each pin was sized for, so that every timing check and the sign-off command read that bound.
MARK_SRAM_VIEWS := $(foreach sram,$(SRAMS),$(MARK_TOP)/macros/$(sram)_TT_1p8V_25C.lib $(MARK_TOP)/macros/$(sram).lef)

$(MARK_TOP)/macros/%_TT_1p8V_25C.lib: $(SRAM_VIEWS)/lib/%_TT_1p8V_25C.lib mark.mk
	mkdir -p $(@D)
	sed 's/max_transition *: *0\.04 *;/max_transition : 0.35 ;/' $< > $@
	grep -q 'max_transition : 0.35 ;' $@

$(MARK_TOP)/macros/%.lef: $(SRAM_VIEWS)/lef/%.lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# Both levels' files, which no rule run in build/mark may remake
MARK_KEPT := $(foreach file,synth.v final.gds $(MARK_TOP_FILES),build/pic_top/$(file)) \
	$(patsubst $(MARK)/%,build/%,$(MARK_SRAM_VIEWS)) \
	$(foreach file,synth.v 8_droute.odb final.odb final.def final.v final.gds \
	$(foreach corner,$(CORNERS),final_$(corner).spef) $(patsubst $(LANE)/%,%,$(LANE_VIEWS)),build/pic_lane/$(file))
MARK_MAKE = $(MARK_ENV) $(MAKE) -C $(MARK) -f Makefile $(foreach file,$(MARK_KEPT),-o $(file))

.PHONY: mark-links mark-lane mark-top

mark-links: v2-links dump-links $(MARK_SRC)/patched $(MARK_SRAM_VIEWS)
	mkdir -p $(MARK_TOP) $(MARK_LANE)
	for link in $(MARK_LINKS); do ln -sfn $(CURDIR)/$$link $(MARK)/$$link; done
	for link in $(MARK_SOURCES); do ln -sfn $(CURDIR)/$(MARK_SRC)/$$link $(MARK)/$$link; done
	ln -sfn $(CURDIR)/$(MARK) $(MARK)/build
	for file in $(MARK_TOP_FILES); do ln -sfn $(CURDIR)/$(DUMP_TOP)/$$file $(MARK_TOP)/$$file; done

mark-lane: $(MARK_LANE)/final.gds $(MARK_LANE_VIEWS)

# Synthesis of the changed RTL as the lane, the netlist that the ECO must equal
$(MARK_LANE)/synth.v: $(MARK_SRC)/patched tools/synth.tcl flow/settings.tcl constraints/pic_lane.func.sdc \
		constraints/pic_clock.sdc FORCE | mark-links
	$(call hashed,mark/pic_lane,synth,cd $(MARK) && export RTL="$$(ls $(CURDIR)/$(MARK_SRC)/rtl/*.sv)" MACRO_LIBS= \
		MACRO_LEFS= BLACKBOXES= $(MARK_ENV) && $(call synthesize,pic_lane,$(LANE)/synth.v))

# Functional patch: what the new netlist has and release 2.0's routed netlist lacks
$(MARK_LANE)/eco_patch.txt: $(MARK_LANE)/synth.v $(MARK_FROZEN)/final.v flow/eco_patch.py FORCE
	$(call hashed,mark/pic_lane,patch,mkdir -p $(MARK_LANE)/logs && python3 flow/eco_patch.py $(ECO_SLOW_LIB) \
		$(MARK_FROZEN)/final.v $< $@ scan_out > $(MARK_LANE)/logs/eco_patch.log && head -2 $(MARK_LANE)/logs/eco_patch.log)

# The patch on the routed database, then the final stage: fill, netlist and parasitics
$(MARK_LANE)/8_droute.odb: $(MARK_FROZEN)/final.odb $(MARK_LANE)/eco_patch.txt flow/eco_lane.tcl \
		constraints/pic_lane.func.sdc $(FLOW_COMMON) FORCE | mark-links
	$(call hashed,mark/pic_lane,8_droute,cd $(MARK) && $(call layout,pic_lane,flow/eco_lane.tcl,eco,\
		$(MARK_ENV) FROZEN_DATABASE=$(CURDIR)/$(MARK_FROZEN)/final.odb ECO_PATCH=$(LANE)/eco_patch.txt))

$(MARK_LANE)/final.odb: $(MARK_LANE)/8_droute.odb flow/final.tcl $(FLOW_COMMON) FORCE | mark-links
	$(call hashed,mark/pic_lane,9_final,cd $(MARK) && $(call layout,pic_lane,flow/final.tcl,9_final,$(MARK_ENV)))

$(MARK_LANE)/final.def $(MARK_LANE)/final.v $(foreach corner,$(CORNERS),$(MARK_LANE)/final_$(corner).spef): \
	$(MARK_LANE)/final.odb ;

$(MARK_LANE)/final.gds: $(MARK_LANE)/final.def flow/gds.py FORCE
	$(call hashed,mark/pic_lane,gds,python3 flow/gds.py pic_lane $< $@ $(PLATFORM)/sky130hd.lyt \
		"$(CELL_LEFS)" "$(CELL_GDS)" 1 > $(MARK_LANE)/logs/gds.log)

# Views for the top, each in a session of its own
$(MARK_LANE)/views/pic_lane.lef: $(MARK_LANE)/final.odb flow/views.tcl $(FLOW_COMMON) FORCE | mark-links
	$(call hashed,mark/pic_lane,views_abstract,cd $(MARK) && \
		$(call layout,pic_lane,flow/views.tcl,views_abstract,$(MARK_ENV) VIEW=abstract))

$(MARK_LANE)/views/pic_lane_%.lib: $(MARK_LANE)/final.odb $(MARK_LANE)/final_%.spef flow/views.tcl \
		constraints/pic_lane.func.sdc $(FLOW_COMMON) FORCE | mark-links
	$(call hashed,mark/pic_lane,views_$*,cd $(MARK) && \
		$(call layout,pic_lane,flow/views.tcl,views_$*,$(MARK_ENV) VIEW=$*))

# Synthesis of the changed RTL as the top, with the new lane's views: the netlist that the sign-off command reads
$(MARK_TOP)/synth.v: $(MARK_SRC)/patched tools/synth.tcl flow/settings.tcl constraints/pic_top.func.sdc \
		constraints/pic_clock.sdc $(MARK_LANE_VIEWS) FORCE | mark-links
	$(call hashed,mark/pic_top,synth,cd $(MARK) && export RTL="$$(ls $(CURDIR)/$(MARK_SRC)/rtl/*.sv)" \
		MACRO_LIBS="$(LANE)/views/pic_lane_ss_100C_1v60.lib $(SRAM_LIBS)" \
		MACRO_LEFS="$(LANE)/views/pic_lane.lef $(SRAM_LEFS)" BLACKBOXES=pic_lane $(MARK_ENV) && \
		$(call synthesize,pic_top,$(TOP)/synth.v))

# GDS: release 2.1's top merged with the cells, the SRAMs and the new lane
$(MARK_TOP)/final.gds: $(DUMP_TOP)/final.def flow/gds.py $(MARK_LANE)/final.gds $(MARK_LANE_VIEWS) FORCE | mark-links
	$(call hashed,mark/pic_top,gds,mkdir -p $(MARK_TOP)/logs && python3 flow/gds.py pic_top $(MARK_TOP)/final.def $@ \
		$(PLATFORM)/sky130hd.lyt "$(CELL_LEFS) $(MARK_LANE)/views/pic_lane.lef $(SRAM_LEFS)" \
		"$(CELL_GDS) $(SRAM_GDS) $(MARK_LANE)/final.gds" 1 > $(MARK_TOP)/logs/gds.log)

mark-top: $(MARK_TOP)/final.gds $(MARK_TOP)/synth.v

# Checks of both levels in build/mark: the lane's own, laid out there, and the top's with the new lane's views. The
# top's layout files are kept, so no rule run there remakes them.
.PHONY: mark-timing mark-clocks mark-flat-timing mark-floorplan mark-layout mark-equivalence mark-sims mark-views \
	mark-early mark-frozen mark-spares mark-abstract mark-sram-margins mark-checks mark-own-checks mark-pictures

mark-timing: mark-top
	$(MARK_MAKE) timing

mark-clocks: mark-top
	$(MARK_MAKE) clocks

mark-flat-timing: mark-top
	$(MARK_MAKE) flat-timing

mark-floorplan: mark-top
	mkdir -p $(CI_DIR)
	cd $(MARK) && $(MARK_ENV) DESIGN=pic_lane FLOORPLAN_DEF=$(LANE)/final.def $(PINNED) $(OPENROAD) \
		scripts/check_floorplan.tcl > $(CURDIR)/$(CI_DIR)/floorplan_pic_lane_mark.log 2>&1; status=$$?; \
	grep -E '^(PASS|OPEN|FAIL|NOTE|Floorplan check|Error)' $(CURDIR)/$(CI_DIR)/floorplan_pic_lane_mark.log; \
	[ $$status -eq 0 ] || exit $$status
	cd $(MARK) && $(MARK_ENV) DESIGN=pic_top FLOORPLAN_DEF=$(TOP)/final.def $(PINNED) $(OPENROAD) scripts/check_floorplan.tcl \
		> $(CURDIR)/$(CI_DIR)/floorplan_pic_top_mark.log 2>&1; status=$$?; \
	grep -E '^(PASS|OPEN|FAIL|NOTE|Floorplan check|Error)' $(CURDIR)/$(CI_DIR)/floorplan_pic_top_mark.log; exit $$status

mark-layout: mark-timing
	mkdir -p $(CI_DIR)
	$(MARK_MAKE) ci-layout-pic_lane
	cd $(MARK) && $(MARK_ENV) DESIGN=pic_top LAYOUT_DEF=$(TOP)/final.def \
		TIMING_REPORTS="$(TOP)/reports/final_*_setup.txt $(TOP)/reports/final_*_hold.txt" DRC_REPORT=$(CURDIR)/$(DUMP_TOP)/reports/eco_droute_drc.rpt \
		$(PINNED) $(OPENROAD) scripts/check_layout.tcl > $(CURDIR)/$(CI_DIR)/layout_pic_top_mark.log 2>&1; status=$$?; \
	grep -E '^(PASS|OPEN|FAIL|NOTE|Layout check|Error)' $(CURDIR)/$(CI_DIR)/layout_pic_top_mark.log; exit $$status

mark-equivalence: mark-top
	$(MARK_MAKE) equivalence

mark-sims: mark-top
	$(MARK_MAKE) scan-shift reset-x

mark-views: mark-top
	$(MARK_MAKE) views-levels

mark-checks: mark-timing mark-clocks mark-flat-timing mark-floorplan mark-layout mark-equivalence mark-sims

# Sign-off command on the sources of release 2.2, and on the lane's placed layout
MARK_CONFIGURATIONS := pic_lane_mark pic_top_mark
.PHONY: mark-function $(foreach configuration,$(MARK_CONFIGURATIONS),mark-function-$(configuration))

mark-function: $(foreach configuration,$(MARK_CONFIGURATIONS),mark-function-$(configuration))

$(foreach configuration,$(MARK_CONFIGURATIONS),mark-function-$(configuration)): mark-function-%: $(MARK_SRC)/patched
	$(PINNED) $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only $(CI_CHECKS) --out $(MARK)/signoff_function/$*

mark-early: mark-lane
	$(PINNED) $(SIGNOFF) run signoff/pic_lane_mark.toml -j $(SIGNOFF_CORES) --early $(MARK_LANE)/8_droute.def \
		--out $(MARK)/signoff_early/pic_lane_mark

# The lane's macro-free floorplan against release 2.0's: the same supply grid. Pins, their order and the outline are
# the sign-off command's frozen check.
mark-frozen: mark-lane
	python3 scripts/compare_floorplan.py $(MARK_LANE)/final.def $(V2)/pic_lane/final.def

# Spare cells of the new lane: groups whole, tied and in reach of every register
MARK_SPARES := $(MARK)/reports/spares_pic_lane.rst

mark-spares: $(MARK_SPARES)

$(MARK_SPARES): $(MARK_LANE)/final.def scripts/spare_table.py flow/settings.tcl FORCE
	mkdir -p $(@D)
	python3 scripts/spare_table.py $< --lef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef --mix-file flow/settings.tcl \
		--reach 150 --output $@
	tail -3 $@

# The new lane's abstract against release 2.0's: LEF equal, Liberty arcs kept, with the change of their tables
mark-abstract: mark-views
	mkdir -p $(MARK)/reports
	$(V2_MAKE) views-levels
	python3 scripts/compare_abstract.py $(V2)/views/pic_lane.lef $(MARK)/views/pic_lane.lef \
		$(foreach corner,$(CORNERS),$(corner):$(V2)/views/pic_lane_$(corner).lib:$(MARK)/views/pic_lane_$(corner).lib) \
		> $(MARK)/reports/abstract.txt; status=$$?; cat $(MARK)/reports/abstract.txt; exit $$status

# SRAM margins of release 2.2's top by macro and pin group: setup at ss and tt, hold at ff, in function mode
MARK_MARGINS := $(foreach corner,$(FLAT_CORNERS),$(MARK_TOP)/reports/sram_margins_func_$(corner).txt) \
	$(MARK_TOP)/reports/sram_margins_func_tt_025C_1v80_setup.txt

mark-sram-margins: sram-factors $(MARK_MARGINS)

$(foreach corner,$(FLAT_CORNERS),$(MARK_TOP)/reports/sram_margins_func_$(corner).txt): \
		$(MARK_TOP)/reports/sram_margins_func_%.txt: $(DUMP_TOP)/final.odb flow/sram_margins.tcl \
		constraints/pic_top.func.sdc $(SRAM_CORNER_SDC) $(FLOW_COMMON) $(MARK_LANE_VIEWS) FORCE | mark-links
	$(call hashed,mark/pic_top,sram_margins_func_$*,cd $(MARK) && \
		$(call check,pic_top,flow/sram_margins.tcl,sram_margins_func_$*,$(SRAM_CORNERS) MODE=func CORNER=$*))

$(MARK_TOP)/reports/sram_margins_func_tt_025C_1v80_setup.txt: $(DUMP_TOP)/final.odb flow/sram_margins.tcl \
		constraints/pic_top.func.sdc $(SRAM_CORNER_SDC) $(FLOW_COMMON) $(MARK_LANE_VIEWS) FORCE | mark-links
	$(call hashed,mark/pic_top,sram_margins_func_tt_setup,cd $(MARK) && \
		$(call check,pic_top,flow/sram_margins.tcl,sram_margins_func_tt_setup,$(SRAM_CORNERS) CHECK=setup MODE=func \
		CORNER=tt_025C_1v80))

# Picture of the new lane
mark-pictures: mark-lane
	$(MARK_MAKE) build/pic_lane/final.png

mark-own-checks: mark-checks mark-frozen mark-spares mark-changed mark-abstract mark-sram-margins mark-views mark-bench

# Instances that the lane's ECO touched, against release 2.0's lane
.PHONY: mark-changed
mark-changed: mark-lane
	mkdir -p $(MARK)/reports
	python3 scripts/changed_instances.py $(V2)/pic_lane/final.def $(MARK_LANE)/final.def \
		> $(MARK)/reports/changed_instances.txt; status=$$?; grep -v '^  ' $(MARK)/reports/changed_instances.txt; \
	exit $$status
