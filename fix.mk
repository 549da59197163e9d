# Functional ECO of the top: the deframer when cut lines meet the flush
#
# The released top's sources and scripts stay as they are. The fix's changes to the model, the RTL and the
# testbench are patches in eco/fix, applied after the isolated-pixel patches to a copy of their own in
# build/fix/src, which the fix's sign-off configurations name.

FIX := build/fix
FIX_SRC := $(FIX)/src
FIX_PATCHES := $(wildcard eco/fix/model.patch eco/fix/rtl.patch eco/fix/tb.patch eco/fix/formal.patch)

.PHONY: fix-src fix-function fix-function-pic_lane_eco fix-function-pic_top_fix
fix-src: $(FIX_SRC)/patched

$(FIX_SRC)/patched: $(ECO_SRC)/patched $(FIX_PATCHES) FORCE
	$(call hashed,fix,src,rm -rf $(FIX_SRC) && mkdir -p $(FIX_SRC) && \
		cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(FIX_SRC)/ && \
		for patch in $(FIX_PATCHES); do patch -s -p1 -d $(FIX_SRC) < $$patch || exit 1; done && \
		sha256sum $(filter-out FORCE,$^) > $@)

# Sign-off command on the fixed sources: the top after the fix, and the ECO lane, which is tested in place by the
# same testbench
fix-function: fix-function-pic_lane_eco fix-function-pic_top_fix

fix-function-pic_lane_eco fix-function-pic_top_fix: fix-function-%: $(FIX_SRC)/patched
	$(PINNED) $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only $(CI_CHECKS) --out $(FIX)/signoff_function/$*

# Layout of the fix, on the top as signed off with the isolated-pixel lane. The frozen stage scripts run in
# build/fix, which links the project's scripts and constraints and calls itself build, as build/eco does: there
# build/pic_lane holds links to the ECO lane's layout and views, and build/pic_top is the fixed top's own folder.
FIX_TOP := $(FIX)/pic_top
FIX_LANE := $(FIX)/pic_lane
FIX_LINKS := flow constraints tools scripts signoff
FIX_LANE_FILES := final.odb final.def final.v final.gds $(foreach corner,$(CORNERS),final_$(corner).spef) views
FIX_FORM := $(FIX)/layout

.PHONY: fix-links

fix-links:
	mkdir -p $(FIX_TOP) $(FIX_LANE) $(FIX_FORM)/pic_top
	for link in $(FIX_LINKS); do ln -sfn $(CURDIR)/$$link $(FIX)/$$link; ln -sfn $(CURDIR)/$$link $(FIX_FORM)/$$link; done
	ln -sfn $(CURDIR)/$(FIX) $(FIX)/build
	ln -sfn $(CURDIR)/$(FIX_FORM) $(FIX_FORM)/build
	for file in $(FIX_LANE_FILES); do ln -sfn $(CURDIR)/$(ECO_LANE)/$$file $(FIX_LANE)/$$file; done
	ln -sfn $(CURDIR)/$(FIX_LANE) $(FIX_FORM)/pic_lane
	ln -sfn $(CURDIR)/$(TOP)/macros $(FIX_TOP)/macros
	ln -sfn $(CURDIR)/$(TOP)/macros $(FIX_FORM)/pic_top/macros

# Synthesis of the fixed RTL as the frozen top's, with the ECO lane's views, the netlist that the layout must equal
$(FIX_TOP)/synth.v: $(FIX_SRC)/patched tools/synth.tcl flow/settings.tcl constraints/pic_top.func.sdc \
		constraints/pic_clock.sdc $(ECO_LANE_VIEWS) $(SRAM_LIBS) $(SRAM_LEFS) FORCE | fix-links
	$(call hashed,fix/pic_top,synth,cd $(FIX) && export RTL="$$(ls $(CURDIR)/$(FIX_SRC)/rtl/*.sv)" \
		MACRO_LIBS="$(LANE)/views/pic_lane_ss_100C_1v60.lib $(SRAM_LIBS)" \
		MACRO_LEFS="$(LANE)/views/pic_lane.lef $(SRAM_LEFS)" BLACKBOXES=pic_lane && \
		$(call synthesize,pic_top,$(TOP)/synth.v))

# The fix in the form that guides the patch, patched in a copy of its own and synthesized in build/fix/layout for a
# period of 6.0 ns rather than the top's 9.09, so that the patch's new logic comes as fast adders and short trees. At
# the top's period the stopped flush's sums were ripple adders that missed by 2.2 ns at global route, and the layout
# closed by 0.015 ns with 716 instances changed, against 0.171 ns and 596 at 6.0 ns.
FIX_GUIDE_PERIOD := 6.0

$(FIX_FORM)/src/patched: $(FIX_SRC)/patched eco/fix/layout.patch FORCE
	$(call hashed,fix/layout,src,rm -rf $(FIX_FORM)/src && mkdir -p $(FIX_FORM)/src && \
		cp -r $(FIX_SRC)/rtl $(FIX_FORM)/src/ && patch -s -p1 -d $(FIX_FORM)/src < eco/fix/layout.patch && \
		sha256sum $(filter-out FORCE,$^) > $@)

$(FIX_FORM)/pic_top/synth.v: $(FIX_FORM)/src/patched tools/synth.tcl tools/synth_guide.tcl fix.mk flow/settings.tcl \
		constraints/pic_top.func.sdc constraints/pic_clock.sdc $(ECO_LANE_VIEWS) $(SRAM_LIBS) $(SRAM_LEFS) FORCE \
		| fix-links
	$(call hashed,fix/layout/pic_top,synth,cd $(FIX_FORM) && \
		export RTL="$$(ls $(CURDIR)/$(FIX_FORM)/src/rtl/*.sv)" \
		MACRO_LIBS="$(LANE)/views/pic_lane_ss_100C_1v60.lib $(SRAM_LIBS)" \
		MACRO_LEFS="$(LANE)/views/pic_lane.lef $(SRAM_LEFS)" BLACKBOXES=pic_lane GUIDE_PERIOD=$(FIX_GUIDE_PERIOD) && \
		$(call synthesize,pic_top,$(TOP)/synth.v,tools/synth_guide.tcl))

# Functional patch: the update of a copy of the frozen database to the netlist of the guiding form, cut down to what
# the function needs, and checked by simulation against the fixed RTL's netlist
FIX_FROM := $(TOP)/final.odb
FIX_VIEWS := $(ECO_LANE_VIEWS) $(SRAM_LIBS) $(SRAM_LEFS)

$(FIX_TOP)/eco_patch.txt: $(FIX_TOP)/synth.v $(FIX_FORM)/pic_top/synth.v $(FIX_FROM) tools/eco_netlist.tcl \
		flow/eco_connections.py flow/eco_patch.py $(FLOW_COMMON) $(FIX_VIEWS) FORCE | fix-links
	$(call hashed,fix/pic_top,patch,cd $(FIX) && $(call layout,pic_top,tools/eco_netlist.tcl,eco_netlist,\
		FROZEN_DATABASE=$(CURDIR)/$(FIX_FROM) NEW_NETLIST=$(CURDIR)/$(FIX_FORM)/pic_top/synth.v \
		ECO_BEFORE=$(TOP)/eco_before.txt ECO_AFTER=$(TOP)/eco_after.txt) && cd $(CURDIR) && \
		python3 flow/eco_connections.py $(ECO_SLOW_LIB) $(FIX_TOP)/eco_before.txt $(FIX_TOP)/eco_after.txt \
		$(FIX_TOP)/synth.v $@ scan_out > $(FIX_TOP)/logs/eco_connections.log; status=$$?; \
		cat $(FIX_TOP)/logs/eco_connections.log; exit $$status)

# The patch on the frozen routed database, then the frozen final stage: fill, netlist and parasitics
$(FIX_TOP)/8_droute.odb: $(FIX_FROM) $(FIX_TOP)/eco_patch.txt flow/eco_top.tcl constraints/pic_top.func.sdc \
		$(FLOW_COMMON) $(FIX_VIEWS) FORCE | fix-links
	$(call hashed,fix/pic_top,8_droute,cd $(FIX) && $(call layout,pic_top,flow/eco_top.tcl,eco,\
		FROZEN_DATABASE=$(CURDIR)/$(FIX_FROM) ECO_PATCH=$(TOP)/eco_patch.txt))

$(FIX_TOP)/final.odb: $(FIX_TOP)/8_droute.odb flow/final.tcl $(FLOW_COMMON) $(FIX_VIEWS) FORCE | fix-links
	$(call hashed,fix/pic_top,9_final,cd $(FIX) && $(call layout,pic_top,flow/final.tcl,9_final))

$(FIX_TOP)/final.def $(FIX_TOP)/final.v $(foreach corner,$(CORNERS),$(FIX_TOP)/final_$(corner).spef): \
	$(FIX_TOP)/final.odb ;

# GDS: the fixed top's DEF merged with the cells, the SRAMs and the ECO lane's GDS
$(FIX_TOP)/final.gds: $(FIX_TOP)/final.def flow/gds.py $(ECO_LANE)/final.gds $(FIX_VIEWS) FORCE | fix-links
	$(call hashed,fix/pic_top,gds,python3 flow/gds.py pic_top $< $@ $(PLATFORM)/sky130hd.lyt \
		"$(CELL_LEFS) $(ECO_LANE)/views/pic_lane.lef $(SRAM_LEFS)" "$(CELL_GDS) $(SRAM_GDS) $(ECO_LANE)/final.gds" 1 \
		> $(FIX_TOP)/logs/gds.log)

.PHONY: fix-top fix-timing fix-clocks fix-sram-pins fix-flat-timing fix-floorplan fix-layout fix-sims fix-checks

fix-top: $(FIX_TOP)/final.gds

# Timing and clock checks of the fixed top by mode and corner, with the ECO lane's views, as for the frozen top. From
# release 1.3 the shipping top's checks, views and flat timing take the SRAM corner factors; its layout stages above
# keep the constraints that it was laid out with.
SRAM_CORNERS := SRAM_CORNER_FACTORS=1
SRAM_CORNER_SDC := constraints/pic_sram_corners.sdc

define fix_checks
$(FIX_TOP)/reports/clock_$(1)_$(2).txt: $(FIX_TOP)/final.odb $(FIX_TOP)/final_$(2).spef flow/clock_check.tcl \
		flow/clock_tree.tcl constraints/pic_top.$(1).sdc $(SRAM_CORNER_SDC) $(FLOW_COMMON) $(FIX_VIEWS) FORCE \
		| fix-links
	$$(call hashed,fix/pic_top,clock_$(1)_$(2),cd $(FIX) && \
		$$(call check,pic_top,flow/clock_check.tcl,clock_$(1)_$(2),$(SRAM_CORNERS) MODE=$(1) CORNER=$(2)))

$(FIX_TOP)/reports/timing_$(1)_$(2).txt: $(FIX_TOP)/final.odb $(FIX_TOP)/final_$(2).spef flow/timing.tcl \
		constraints/pic_top.$(1).sdc $(SRAM_CORNER_SDC) $(FLOW_COMMON) $(FIX_VIEWS) FORCE | fix-links
	$$(call hashed,fix/pic_top,timing_$(1)_$(2),cd $(FIX) && \
		$$(call check,pic_top,flow/timing.tcl,timing_$(1)_$(2),$(SRAM_CORNERS) MODE=$(1) CORNER=$(2)))

$(FIX_TOP)/reports/sram_margins_$(1)_$(2).txt: $(FIX_TOP)/final.odb $(FIX_TOP)/final_$(2).spef \
		flow/sram_margins.tcl constraints/pic_top.$(1).sdc $(SRAM_CORNER_SDC) $(FLOW_COMMON) $(FIX_VIEWS) FORCE \
		| fix-links
	$$(call hashed,fix/pic_top,sram_margins_$(1)_$(2),cd $(FIX) && \
		$$(call check,pic_top,flow/sram_margins.tcl,sram_margins_$(1)_$(2),$(SRAM_CORNERS) MODE=$(1) CORNER=$(2)))
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call fix_checks,$(mode),$(corner)))))

fix-clocks: $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(FIX_TOP)/reports/clock_$(mode)_$(corner).txt))
fix-timing: $(foreach mode,$(MODES),$(foreach corner,$(FLAT_CORNERS),$(FIX_TOP)/reports/timing_$(mode)_$(corner).txt))

# SRAM margins by macro and pin group, setup at ss and hold at ff, and the corner factors against the cell library.
.PHONY: fix-sram-margins sram-factors
# Function mode only, as shift mode deselects every SRAM. Setup at tt gives the longest clock to read data that the
# layout captures at the typical corner, against which the macro's simulation model is read.
fix-sram-margins: sram-factors $(foreach corner,$(FLAT_CORNERS),$(FIX_TOP)/reports/sram_margins_func_$(corner).txt) \
	$(FIX_TOP)/reports/sram_margins_func_tt_025C_1v80_setup.txt

$(FIX_TOP)/reports/sram_margins_func_tt_025C_1v80_setup.txt: $(FIX_TOP)/final.odb $(FIX_TOP)/final_tt_025C_1v80.spef \
		flow/sram_margins.tcl constraints/pic_top.func.sdc $(SRAM_CORNER_SDC) $(FLOW_COMMON) $(FIX_VIEWS) FORCE \
		| fix-links
	$(call hashed,fix/pic_top,sram_margins_func_tt_setup,cd $(FIX) && \
		$(call check,pic_top,flow/sram_margins.tcl,sram_margins_func_tt_setup,$(SRAM_CORNERS) CHECK=setup MODE=func \
		CORNER=tt_025C_1v80))

sram-factors:
	python3 scripts/sram_factors.py --sdc $(SRAM_CORNER_SDC)

# Slew at the SRAMs' address and mask pins at the slow corner
FIX_SRAM_PINS := $(FIX_TOP)/reports/sram_pins_ss_100C_1v60.txt
$(FIX_SRAM_PINS): $(FIX_TOP)/final.odb $(FIX_TOP)/final_ss_100C_1v60.spef flow/sram_pins.tcl flow/sram_drivers.tcl \
		constraints/pic_top.func.sdc $(SRAM_CORNER_SDC) $(FLOW_COMMON) $(FIX_VIEWS) FORCE | fix-links
	$(call hashed,fix/pic_top,sram_pins,cd $(FIX) && $(call check,pic_top,flow/sram_pins.tcl,sram_pins,$(SRAM_CORNERS)))

fix-sram-pins: $(FIX_SRAM_PINS)

# Flat timing across both levels: the fixed top with the ECO lane in all four placements, on the wiring tables of
# both levels and one extraction of them together, as for the frozen levels
FIX_FLAT_WIRING := $(FIX)/flat/crossings_pic_top.txt $(FIX)/flat/crossings_pic_lane.txt

$(FIX)/flat/crossings_pic_lane.txt: $(ECO)/flat/crossings_pic_lane.txt
	mkdir -p $(@D) && cp $< $@

$(FIX)/flat/crossings_pic_top.txt: $(FIX_TOP)/final.odb flow/crossings.tcl flow/settings.tcl $(FIX_VIEWS) FORCE \
		| fix-links
	$(call hashed,fix/flat,crossings_pic_top,cd $(FIX) && $(call layout,pic_top,flow/crossings.tcl,crossings))

$(FIX)/flat/extracted.def: $(FIX_TOP)/final.def $(ECO_LANE)/final.def flow/flat_layout.py FORCE
	$(call hashed,fix/flat,extracted_def,mkdir -p $(FIX)/flat && \
		python3 flow/flat_layout.py $(FIX_TOP)/final.def $(ECO_LANE)/final.def $@)

$(FIX)/flat/extracted_%.spef: $(FIX)/flat/extracted.def flow/flat_extraction.tcl flow/settings.tcl $(FIX_VIEWS) \
		FORCE | fix-links
	$(call hashed,fix/flat,extracted_$*,cd $(FIX) && \
		$(call layout,pic_top,flow/flat_extraction.tcl,flat_extraction_$*,CORNER=$*))

define fix_flat
$(FIX)/flat/$(1)_$(2)/status.txt: $(FIX_TOP)/final.v $(FIX_TOP)/final_$(2).spef $(ECO_LANE)/final.v \
		$(ECO_LANE)/final_$(2).spef flow/flat_timing.tcl flow/settings.tcl constraints/pic_top.$(1).sdc \
		constraints/pic_lane.$(1).sdc constraints/pic_clock.sdc $(SRAM_CORNER_SDC) $(SRAM_LIBS) $(FIX_FLAT_WIRING) \
		$(FIX)/flat/extracted_$(2).spef scripts/checks.tcl signoff/pending FORCE | fix-links
	$$(call hashed,fix/flat,timing_$(1)_$(2),cd $(FIX) && \
		$$(call check,flat,flow/flat_timing.tcl,$(1)_$(2),$(SRAM_CORNERS) MODE=$(1) CORNER=$(2)))
endef
$(foreach mode,$(MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call fix_flat,$(mode),$(corner)))))

fix-flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FIX)/flat/$(session)/status.txt)
	@cat $(^:status.txt=summary.txt)

# The floorplan and layout checks of the frozen top, run in build/fix so that they read the ECO lane's abstract
fix-floorplan: $(FIX_TOP)/final.def | fix-links
	mkdir -p $(CI_DIR)
	cd $(FIX) && DESIGN=pic_top FLOORPLAN_DEF=$(TOP)/final.def $(PINNED) $(OPENROAD) scripts/check_floorplan.tcl \
		> $(CURDIR)/$(CI_DIR)/floorplan_pic_top_fix.log 2>&1; status=$$?; \
	grep -E '^(PASS|OPEN|FAIL|NOTE|Floorplan check|Error)' $(CURDIR)/$(CI_DIR)/floorplan_pic_top_fix.log; exit $$status

fix-layout: $(FIX_TOP)/final.def fix-timing | fix-links
	mkdir -p $(CI_DIR)
	cd $(FIX) && DESIGN=pic_top LAYOUT_DEF=$(TOP)/final.def \
		TIMING_REPORTS="$(TOP)/reports/final_*_setup.txt $(TOP)/reports/final_*_hold.txt" \
		DRC_REPORT=$(TOP)/reports/eco_droute_drc.rpt $(PINNED) $(OPENROAD) scripts/check_layout.tcl \
		> $(CURDIR)/$(CI_DIR)/layout_pic_top_fix.log 2>&1; status=$$?; \
	grep -E '^(PASS|OPEN|FAIL|NOTE|Layout check|Error)' $(CURDIR)/$(CI_DIR)/layout_pic_top_fix.log; exit $$status

# Scan shift and the reset simulation on the fixed top's netlist with the ECO lane's, and the fixed RTL as the
# reset's reference
fix-sims: $(FIX_TOP)/final.odb $(ECO_LANE)/final.odb $(FIX_SRC)/patched
	$(MAKE) scan-shift reset-x LANE_DATABASE=$(ECO_LANE)/final.odb TOP_DATABASE=$(FIX_TOP)/final.odb \
		SIMS=$(FIX)/sims RESET_RTL="$$(echo $(FIX_SRC)/rtl/*.sv)"

fix-checks: fix-timing fix-clocks fix-sram-pins fix-sram-margins fix-flat-timing fix-floorplan fix-layout

# Pictures of the shipping layouts: the fixed top and the ECO lane
.PHONY: fix-pictures
fix-pictures: $(FIX_TOP)/final.png $(ECO_LANE)/final.png
pictures: fix-pictures

$(FIX_TOP)/final.png: $(FIX_TOP)/final.def flow/picture.tcl FORCE | fix-links
	$(call hashed,fix/pic_top,final_picture,cd $(FIX) && $(call picture,pic_top,$(TOP)/final.def,$(TOP)/final.png))

$(ECO_LANE)/final.png: $(ECO_LANE)/final.def flow/picture.tcl FORCE | eco-links
	$(call hashed,eco/pic_lane,final_picture,cd $(ECO) && \
		$(call picture,pic_lane,$(LANE)/final.def,$(LANE)/final.png))

include tools/equivalence/fix.mk

# Hand-off views after the fix, in build/views/fix: the fixed top's own, each Liberty file from a session of its own
# corner, with the ECO lane's views, which the fix leaves as they are, and the flat timing report across both levels
HANDOFF_FIX := $(HANDOFF)/fix
FIX_TOP_VIEWS := $(FIX_TOP)/views/pic_top.lef $(foreach corner,$(CORNERS),$(FIX_TOP)/views/pic_top_$(corner).lib) \
	$(foreach mode,$(MODES),$(FIX_TOP)/views/pic_top.$(mode).sdc)
FIX_HANDOFF_VIEWS := $(foreach level,pic_lane pic_top,$(HANDOFF_FIX)/$(level).gds $(HANDOFF_FIX)/$(level).lef \
	$(HANDOFF_FIX)/$(level).v $(foreach corner,$(CORNERS),$(HANDOFF_FIX)/$(level)_$(corner).lib \
	$(HANDOFF_FIX)/$(level)_$(corner).spef) $(foreach mode,$(MODES),$(HANDOFF_FIX)/$(level).$(mode).sdc)) \
	$(HANDOFF_FIX)/pic_flat_timing.txt

.PHONY: views-fix
views-fix: $(FIX_HANDOFF_VIEWS)
views: views-fix

$(FIX_TOP)/views/pic_top.lef: $(FIX_TOP)/final.odb flow/views.tcl $(FLOW_COMMON) $(FIX_VIEWS) FORCE | fix-links
	$(call hashed,fix/pic_top,views_abstract,cd $(FIX) && \
		$(call layout,pic_top,flow/views.tcl,views_abstract,VIEW=abstract))

$(foreach corner,$(CORNERS),$(FIX_TOP)/views/pic_top_$(corner).lib): $(FIX_TOP)/views/pic_top_%.lib: \
		$(FIX_TOP)/final.odb $(FIX_TOP)/final_%.spef flow/views.tcl constraints/pic_top.func.sdc $(SRAM_CORNER_SDC) \
		$(FLOW_COMMON) $(FIX_VIEWS) FORCE | fix-links
	$(call hashed,fix/pic_top,views_$*,cd $(FIX) && \
		$(call layout,pic_top,flow/views.tcl,views_$*,$(SRAM_CORNERS) VIEW=$*))

$(foreach mode,$(MODES),$(FIX_TOP)/views/pic_top.$(mode).sdc): $(FIX_TOP)/views/pic_top.%.sdc: $(FIX_TOP)/final.odb \
		$(FIX_TOP)/final_ss_100C_1v60.spef constraints/pic_top.%.sdc $(SRAM_CORNER_SDC) flow/sdc.tcl $(FLOW_COMMON) \
		$(FIX_VIEWS) FORCE | fix-links
	$(call hashed,fix/pic_top,sdc_$*,cd $(FIX) && $(call layout,pic_top,flow/sdc.tcl,sdc_$*,$(SRAM_CORNERS) MODE=$*))

$(HANDOFF_FIX)/pic_lane.gds: $(ECO_LANE)/final.gds
$(HANDOFF_FIX)/pic_lane.v: $(ECO_LANE)/final.v
$(HANDOFF_FIX)/pic_lane.lef: $(ECO_LANE)/views/pic_lane.lef
$(foreach corner,$(CORNERS),$(HANDOFF_FIX)/pic_lane_$(corner).lib): $(HANDOFF_FIX)/%: $(ECO_LANE)/views/%
$(foreach corner,$(CORNERS),$(HANDOFF_FIX)/pic_lane_$(corner).spef): $(HANDOFF_FIX)/pic_lane_%.spef: \
	$(ECO_LANE)/final_%.spef
$(foreach mode,$(MODES),$(HANDOFF_FIX)/pic_lane.$(mode).sdc): $(HANDOFF_FIX)/%: $(ECO_LANE)/views/%
$(HANDOFF_FIX)/pic_top.gds: $(FIX_TOP)/final.gds
$(HANDOFF_FIX)/pic_top.v: $(FIX_TOP)/final.v
$(HANDOFF_FIX)/pic_top.lef: $(FIX_TOP)/views/pic_top.lef
$(foreach corner,$(CORNERS),$(HANDOFF_FIX)/pic_top_$(corner).lib): $(HANDOFF_FIX)/%: $(FIX_TOP)/views/%
$(foreach corner,$(CORNERS),$(HANDOFF_FIX)/pic_top_$(corner).spef): $(HANDOFF_FIX)/pic_top_%.spef: \
	$(FIX_TOP)/final_%.spef
$(foreach mode,$(MODES),$(HANDOFF_FIX)/pic_top.$(mode).sdc): $(HANDOFF_FIX)/%: $(FIX_TOP)/views/%

$(filter-out %/pic_flat_timing.txt,$(FIX_HANDOFF_VIEWS)):
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_FIX)/pic_flat_timing.txt: $(foreach session,$(FLAT_SESSIONS),$(FIX)/flat/$(session)/status.txt)
	mkdir -p $(@D)
	{ for session in $(FLAT_SESSIONS); do cat $(FIX)/flat/$$session/summary.txt; echo; done; \
	for session in $(FLAT_SESSIONS); do \
		for file in $(addprefix $(FIX)/flat/$$session/,budgets.txt setup.txt hold.txt) $(FIX)/flat/$$session/u_lane*.txt \
				$(FIX)/flat/$$session/annotation.txt; do \
			[ -f $$file ] || continue; \
			echo "==== $${file#$(FIX)/}"; cat $$file; echo; \
		done; \
	done; } > $@
