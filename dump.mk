# Release 2.1: held counter dumps, a metal-only ECO of release 2.0's top
#
# Release 2.0's sources and layouts stay as they are. The change to the model, the RTL and the testbench is a set of
# patches in eco/dump, applied after the fix's patches to a copy of their own in build/dump/src, which the release 2.1
# sign-off configuration names.

DUMP := build/dump
DUMP_SRC := $(DUMP)/src
DUMP_PATCHES := $(wildcard eco/dump/model.patch eco/dump/rtl.patch eco/dump/tb.patch)

.PHONY: dump-src
dump-src: $(DUMP_SRC)/patched

$(DUMP_SRC)/patched: $(FIX_SRC)/patched $(DUMP_PATCHES) FORCE
	$(call hashed,dump,src,rm -rf $(DUMP_SRC) && mkdir -p $(DUMP_SRC) && \
		cp -r $(FIX_SRC)/rtl $(FIX_SRC)/model $(FIX_SRC)/tb $(DUMP_SRC)/ && \
		for patch in $(DUMP_PATCHES); do patch -s -p1 -d $(DUMP_SRC) < $$patch || exit 1; done && \
		sha256sum $(filter-out FORCE,$^) > $@)

# Runs of the testbench beyond the sign-off command's twelve, on release 2.1's sources: the fix's flush cases, resets
# around the flush, the line writer's buffer against the flush's reads, a held write that the flush's first line reads,
# a reset that cuts a packet before a stripe start, and the random run of cut lines against the flush on seeds 1 to 8,
# each of whose case counts must reach its minimum; then the held dumps' runs, and suppression_end, which release
# 2.1's bench list gives up for dump_flight. The sign-off command also runs the first five, seed 1 and the held dumps'
# runs as extra benches or in its bench list, for coverage and mutants. make history-bench runs the fix's runs on
# release 1.3's sources.
FIX_BENCH_RUNS := flush_cases flush_reset write_buffer held_write reset_packet \
	$(foreach seed,1 2 3 4 5 6 7 8,flush_random$(seed))
DUMP_BENCH_RUNS := dump_flight dump_burst dump_edge dump_full dump_reset
# Release 2.0's bench-list run that release 2.1's bench list gives up for dump_flight
MOVED_BENCH_RUNS := suppression_end
bench_sources = $(1)/tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v $(1)/tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v \
	$(1)/rtl/*.sv $(1)/model/pic_model_pkg.sv $(1)/tb/pic_check_pkg.sv $(1)/tb/pic_stim_pkg.sv $(1)/tb/pic_tb.sv
bench_args = $(if $(filter flush_random%,$(1)),+test=flush_random +seed=$(patsubst flush_random%,%,$(1)),+test=$(1))

# $(1) run, $(2) sources, $(3) log
define bench_run
$(call simulate,pic_tb,$(call bench_sources,$(2)) $(call bench_args,$(1)),$(3))
@grep -q '^BENCH PASS' $(3) && ! grep -q 'BENCH FAIL' $(3) || { grep -m5 'BENCH FAIL' $(3); echo "$(1): no pass"; exit 1; }
@echo "$(1): BENCH PASS $$(grep -c '^CASE' $(3)) cases counted"
endef

.PHONY: fix-bench dump-bench history-bench
fix-bench: $(foreach run,$(FIX_BENCH_RUNS) $(DUMP_BENCH_RUNS) $(MOVED_BENCH_RUNS),bench-$(run))
dump-bench: $(foreach run,$(DUMP_BENCH_RUNS),bench-$(run))
history-bench: $(foreach run,$(FIX_BENCH_RUNS),history-bench-$(run))

$(foreach run,$(FIX_BENCH_RUNS) $(DUMP_BENCH_RUNS) $(MOVED_BENCH_RUNS),bench-$(run)): bench-%: $(DUMP_SRC)/patched
	$(call bench_run,$*,$(DUMP_SRC),$(DUMP)/bench/$*.log)

$(foreach run,$(FIX_BENCH_RUNS),history-bench-$(run)): history-bench-%: $(FIX_SRC)/patched
	$(call bench_run,$*,$(FIX_SRC),$(FIX)/bench/$*.log)

# Sign-off command on release 2.1's sources
.PHONY: dump-function
dump-function: $(DUMP_SRC)/patched
	$(PINNED) $(SIGNOFF) run signoff/pic_top_dump.toml -j $(SIGNOFF_CORES) --only $(CI_CHECKS) \
		--out $(DUMP)/signoff_function/pic_top_dump

# Layout: the ECO on release 2.0's routed top. The stage scripts run in build/dump, which links the project's scripts
# and constraints and calls itself build, as build/fix does: build/dump/pic_lane holds links to release 2.0's lane and
# its views, and build/dump/pic_top is the changed top's own folder.
DUMP_TOP := $(DUMP)/pic_top
DUMP_LANE := $(DUMP)/pic_lane
DUMP_LINKS := Makefile ci.mk sims.mk eco.mk fix.mk v2.mk dump.mk mark.mk blocks.mk step.mk flow constraints tools scripts signoff designs tests doc
DUMP_SOURCES := rtl model tb
DUMP_LANE_FILES := final.odb final.def final.v final.gds $(foreach corner,$(CORNERS),final_$(corner).spef) views
DUMP_FROM := $(V2)/pic_top
DUMP_ENV := LAYOUT_RELEASE=2 SRAM_CORNER_FACTORS=1 EQUIVALENCE_RELEASE=_dump CHECK_RELEASE=dump
DUMP_VIEWS := $(foreach corner,$(CORNERS),$(V2)/pic_lane/views/pic_lane_$(corner).lib) $(V2)/pic_lane/views/pic_lane.lef \
	$(SRAM_LIBS) $(SRAM_LEFS)

.PHONY: dump-links dump-top

dump-links: v2-links $(DUMP_SRC)/patched
	mkdir -p $(DUMP_TOP) $(DUMP_LANE)
	for link in $(DUMP_LINKS); do ln -sfn $(CURDIR)/$$link $(DUMP)/$$link; done
	for link in $(DUMP_SOURCES); do ln -sfn $(CURDIR)/$(DUMP_SRC)/$$link $(DUMP)/$$link; done
	ln -sfn $(CURDIR)/$(DUMP) $(DUMP)/build
	for file in $(DUMP_LANE_FILES); do ln -sfn $(CURDIR)/$(V2)/pic_lane/$$file $(DUMP_LANE)/$$file; done
	ln -sfn $(CURDIR)/$(DUMP_FROM)/macros $(DUMP_TOP)/macros

# Synthesis of the changed RTL as release 2.0's top, with release 2.0's lane views: the netlist that the layout must
# equal, which the sign-off command reads, so make dump-top builds it with the layout
$(DUMP_TOP)/synth.v: $(DUMP_SRC)/patched tools/synth.tcl flow/settings.tcl constraints/pic_top.func.sdc \
		constraints/pic_clock.sdc $(DUMP_VIEWS) FORCE | dump-links
	$(call hashed,dump/pic_top,synth,cd $(DUMP) && export RTL="$$(ls $(CURDIR)/$(DUMP_SRC)/rtl/*.sv)" \
		MACRO_LIBS="$(LANE)/views/pic_lane_ss_100C_1v60.lib $(SRAM_LIBS)" \
		MACRO_LEFS="$(LANE)/views/pic_lane.lef $(SRAM_LEFS)" BLACKBOXES=pic_lane $(DUMP_ENV) && \
		$(call synthesize,pic_top,$(TOP)/synth.v))

# The patch on the spare cells of release 2.0's routed top, the changed nets routed with every other net held, their
# wiring put into the patched DEF, and that as the routed database; then the final stage: netlist and parasitics
$(DUMP_TOP)/8_eco.def: $(DUMP_FROM)/final.odb flow/eco_dump.tcl constraints/pic_top.func.sdc $(FLOW_COMMON) \
		$(DUMP_VIEWS) FORCE | dump-links
	$(call hashed,dump/pic_top,8_eco,cd $(DUMP) && $(call layout,pic_top,flow/eco_dump.tcl,eco_dump,\
		$(DUMP_ENV) FROZEN_DATABASE=$(CURDIR)/$(DUMP_FROM)/final.odb))

$(DUMP_TOP)/8_eco_routed.def: $(DUMP_TOP)/8_eco.def flow/eco_route.tcl $(FLOW_COMMON) $(DUMP_VIEWS) FORCE | dump-links
	$(call hashed,dump/pic_top,8_eco_routed,cd $(DUMP) && $(call layout,pic_top,flow/eco_route.tcl,eco_route,\
		$(DUMP_ENV)))

$(DUMP_TOP)/8_droute.def: $(DUMP_TOP)/8_eco.def $(DUMP_TOP)/8_eco_routed.def flow/eco_splice.py FORCE
	$(call hashed,dump/pic_top,8_splice,python3 flow/eco_splice.py $(DUMP_TOP)/8_eco.def $(DUMP_TOP)/8_eco_routed.def \
		$@ $(DUMP_TOP)/reports/eco_nets_changed.txt $(DUMP_TOP)/reports/eco_nets_released.txt)

$(DUMP_TOP)/8_droute.odb: $(DUMP_TOP)/8_droute.def flow/eco_load.tcl constraints/pic_top.func.sdc $(FLOW_COMMON) \
		$(DUMP_VIEWS) FORCE | dump-links
	$(call hashed,dump/pic_top,8_droute,cd $(DUMP) && $(call layout,pic_top,flow/eco_load.tcl,eco_load,$(DUMP_ENV)))

$(DUMP_TOP)/final.odb: $(DUMP_TOP)/8_droute.odb flow/final.tcl $(FLOW_COMMON) $(DUMP_VIEWS) FORCE | dump-links
	$(call hashed,dump/pic_top,9_final,cd $(DUMP) && $(call layout,pic_top,flow/final.tcl,9_final,$(DUMP_ENV)))

$(DUMP_TOP)/final.def $(DUMP_TOP)/final.v $(foreach corner,$(CORNERS),$(DUMP_TOP)/final_$(corner).spef): \
	$(DUMP_TOP)/final.odb ;

# GDS: the changed top's DEF merged with the cells, the SRAMs and release 2.0's lane
$(DUMP_TOP)/final.gds: $(DUMP_TOP)/final.def flow/gds.py $(DUMP_VIEWS) FORCE | dump-links
	$(call hashed,dump/pic_top,gds,python3 flow/gds.py pic_top $< $@ $(PLATFORM)/sky130hd.lyt \
		"$(CELL_LEFS) $(V2)/pic_lane/views/pic_lane.lef $(SRAM_LEFS)" \
		"$(CELL_GDS) $(SRAM_GDS) $(V2)/pic_lane/final.gds" 1 > $(DUMP_TOP)/logs/gds.log)

dump-top: $(DUMP_TOP)/final.gds $(DUMP_TOP)/synth.v

# Checks of the changed top: the main make file's check rules run in build/dump on its layout and on release 2.0's
# lane, which they may read but never build, since neither level is laid out there
DUMP_KEPT := $(foreach file,synth.v 8_eco.def 8_eco_routed.def 8_droute.def 8_droute.odb final.odb final.def final.v final.gds \
	$(foreach corner,$(CORNERS),final_$(corner).spef),build/pic_top/$(file)) \
	$(foreach file,synth.v final.odb final.def final.v final.gds $(foreach corner,$(CORNERS),final_$(corner).spef) \
	$(patsubst $(LANE)/%,%,$(LANE_VIEWS)),build/pic_lane/$(file))
DUMP_MAKE = $(DUMP_ENV) $(MAKE) -C $(DUMP) -f Makefile $(foreach file,$(DUMP_KEPT),-o $(file))

.PHONY: dump-timing dump-clocks dump-flat-timing dump-floorplan dump-layout dump-equivalence dump-sims dump-views \
	dump-checks

dump-timing: dump-top
	$(DUMP_MAKE) $(foreach mode,$(MODES),$(foreach corner,ss_100C_1v60 ff_n40C_1v95,\
		build/pic_top/reports/timing_$(mode)_$(corner).txt))

dump-clocks: dump-top
	$(DUMP_MAKE) $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),build/pic_top/reports/clock_$(mode)_$(corner).txt))

dump-flat-timing: dump-top
	$(DUMP_MAKE) flat-timing

dump-floorplan: dump-top
	mkdir -p $(CI_DIR)
	cd $(DUMP) && $(DUMP_ENV) DESIGN=pic_top FLOORPLAN_DEF=$(TOP)/final.def $(PINNED) $(OPENROAD) scripts/check_floorplan.tcl \
		> $(CURDIR)/$(CI_DIR)/floorplan_pic_top_dump.log 2>&1; status=$$?; \
	grep -E '^(PASS|OPEN|FAIL|NOTE|Floorplan check|Error)' $(CURDIR)/$(CI_DIR)/floorplan_pic_top_dump.log; exit $$status

dump-layout: dump-timing
	mkdir -p $(CI_DIR)
	cd $(DUMP) && $(DUMP_ENV) DESIGN=pic_top LAYOUT_DEF=$(TOP)/final.def \
		TIMING_REPORTS="$(TOP)/reports/final_*_setup.txt $(TOP)/reports/final_*_hold.txt" \
		DRC_REPORT=$(TOP)/reports/eco_droute_drc.rpt $(PINNED) $(OPENROAD) scripts/check_layout.tcl \
		> $(CURDIR)/$(CI_DIR)/layout_pic_top_dump.log 2>&1; status=$$?; \
	grep -E '^(PASS|OPEN|FAIL|NOTE|Layout check|Error)' $(CURDIR)/$(CI_DIR)/layout_pic_top_dump.log; exit $$status

dump-equivalence: dump-top $(DUMP_TOP)/synth.v
	$(DUMP_MAKE) equivalence-pic_top

dump-sims: dump-top
	$(DUMP_MAKE) scan-shift reset-x

dump-views: dump-top
	$(DUMP_MAKE) views-levels

dump-checks: dump-timing dump-clocks dump-flat-timing dump-floorplan dump-layout dump-equivalence dump-sims

# Spares used by the change and left by group, with the reach of the groups left whole; the integration notes include
# the table
DUMP_SPARES := $(DUMP)/reports/spares_pic_top_dump.rst

.PHONY: dump-spares dump-masks dump-sram-margins dump-own-checks dump-pictures
dump-spares: $(DUMP_SPARES)

$(DUMP_SPARES): $(DUMP_TOP)/final.def scripts/spare_table.py flow/settings.tcl FORCE
	mkdir -p $(@D)
	python3 scripts/spare_table.py $< --lef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef --mix-file flow/settings.tcl \
		--reach 150 --changed --output $@
	tail -3 $@

# The base layers of release 2.0's GDS and 2.1's alike, and the metal and cut masks that the change touches
dump-masks: $(DUMP_TOP)/final.gds
	mkdir -p $(DUMP)/reports
	python3 scripts/gds_base_layers.py $(V2)/pic_top/final.gds $(DUMP_TOP)/final.gds --metal --threads $(THREADS) \
		> $(DUMP)/reports/masks.txt; status=$$?; tail -4 $(DUMP)/reports/masks.txt; exit $$status

# SRAM margins of release 2.1's top by macro and pin group: setup at ss and tt, hold at ff, in function mode
DUMP_MARGINS := $(foreach corner,$(FLAT_CORNERS),$(DUMP_TOP)/reports/sram_margins_func_$(corner).txt) \
	$(DUMP_TOP)/reports/sram_margins_func_tt_025C_1v80_setup.txt

dump-sram-margins: sram-factors $(DUMP_MARGINS)

$(foreach corner,$(FLAT_CORNERS),$(DUMP_TOP)/reports/sram_margins_func_$(corner).txt): \
		$(DUMP_TOP)/reports/sram_margins_func_%.txt: $(DUMP_TOP)/final.odb flow/sram_margins.tcl \
		constraints/pic_top.func.sdc $(SRAM_CORNER_SDC) $(FLOW_COMMON) FORCE | dump-links
	$(call hashed,dump/pic_top,sram_margins_func_$*,cd $(DUMP) && \
		$(call check,pic_top,flow/sram_margins.tcl,sram_margins_func_$*,$(SRAM_CORNERS) MODE=func CORNER=$*))

$(DUMP_TOP)/reports/sram_margins_func_tt_025C_1v80_setup.txt: $(DUMP_TOP)/final.odb flow/sram_margins.tcl \
		constraints/pic_top.func.sdc $(SRAM_CORNER_SDC) $(FLOW_COMMON) FORCE | dump-links
	$(call hashed,dump/pic_top,sram_margins_func_tt_setup,cd $(DUMP) && \
		$(call check,pic_top,flow/sram_margins.tcl,sram_margins_func_tt_setup,$(SRAM_CORNERS) CHECK=setup MODE=func \
		CORNER=tt_025C_1v80))

dump-pictures: $(DUMP_TOP)/final.png $(DUMP_TOP)/final_small.png

$(DUMP_TOP)/final.png: $(DUMP_TOP)/final.def flow/picture.tcl FORCE | dump-links
	$(call hashed,dump/pic_top,final_picture,cd $(DUMP) && $(call picture,pic_top,$(TOP)/final.def,$(TOP)/final.png))

$(DUMP_TOP)/final_small.png: $(DUMP_TOP)/final.def flow/picture.tcl FORCE | dump-links
	$(call hashed,dump/pic_top,small_picture,cd $(DUMP) && export PICTURE_PIXELS=900 && \
		$(call picture,pic_top,$(TOP)/final.def,$(TOP)/final_small.png))

dump-own-checks: dump-checks dump-spares dump-masks dump-changed dump-sram-margins dump-views dump-abstract

# Instances that the change touched, against release 2.0's top
.PHONY: dump-changed
dump-changed: $(DUMP_TOP)/final.def
	mkdir -p $(DUMP)/reports
	python3 scripts/changed_instances.py $(V2)/pic_top/final.def $< --metal-only > $(DUMP)/reports/changed_instances.txt; \
	status=$$?; grep -v '^  ' $(DUMP)/reports/changed_instances.txt; exit $$status

# Release 2.1's top abstract against release 2.0's: LEF equal, Liberty arcs kept, with the change of their tables
.PHONY: dump-abstract
dump-abstract: dump-views
	mkdir -p $(DUMP)/reports
	$(V2_MAKE) views-levels
	python3 scripts/compare_abstract.py $(V2)/views/pic_top.lef $(DUMP)/views/pic_top.lef \
		$(foreach corner,$(CORNERS),$(corner):$(V2)/views/pic_top_$(corner).lib:$(DUMP)/views/pic_top_$(corner).lib) \
		> $(DUMP)/reports/abstract.txt; status=$$?; cat $(DUMP)/reports/abstract.txt; exit $$status
