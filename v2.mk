# Release 2.0: both levels laid out again from synthesis, from release 1.3's shipping sources (the isolated-pixel lane
# and the top with the deframer fix), with the shorter clock tree and the spare cells
#
# The stage rules of the main make file run unchanged in build/v2, which links the project's scripts and make files,
# takes the fixed copy of the sources as its rtl, model and tb, and calls itself build, as build/eco and build/fix do.
# The stage scripts read LAYOUT_RELEASE for what release 2.0 does differently, and the top's stages take the SRAM
# corner factors from the floorplan on.

V2 := build/v2
V2_LINKS := Makefile ci.mk sims.mk eco.mk fix.mk v2.mk dump.mk mark.mk blocks.mk step.mk flow constraints tools scripts signoff designs tests doc
V2_SOURCES := rtl model tb
V2_ENV := LAYOUT_RELEASE=2 SRAM_CORNER_FACTORS=1 EQUIVALENCE_RELEASE=_v2
V2_MAKE = $(V2_ENV) $(MAKE) -C $(V2) -f Makefile $(V2_PINS)

.PHONY: v2-links v2-flow v2-lane v2-top v2-checks v2-timing v2-clocks v2-flat-timing v2-floorplan v2-layout \
	v2-equivalence v2-sims v2-views v2-spares v2-clock-stages v2-sram-margins

v2-links: $(FIX_SRC)/patched eco-lane fix-top
	mkdir -p $(V2)
	for link in $(V2_LINKS); do ln -sfn $(CURDIR)/$$link $(V2)/$$link; done
	for link in $(V2_SOURCES); do ln -sfn $(CURDIR)/$(FIX_SRC)/$$link $(V2)/$$link; done
	ln -sfn $(CURDIR)/$(V2) $(V2)/build

v2-flow: v2-lane v2-top

# The pins of each level are release 1.3's: the ECO lane's and the fixed top's
V2_PINS := FROZEN_PINS_pic_lane=$(CURDIR)/$(ECO_LANE)/final.def FROZEN_PINS_pic_top=$(CURDIR)/$(FIX_TOP)/final.def

v2-lane: v2-links
	$(V2_MAKE) lane

v2-top: v2-lane
	$(V2_MAKE) top

v2-timing: v2-links
	$(V2_MAKE) timing

v2-clocks: v2-links
	$(V2_MAKE) clocks

v2-flat-timing: v2-links
	$(V2_MAKE) flat-timing

v2-floorplan: v2-links
	$(V2_MAKE) ci-floorplan

v2-layout: v2-timing
	$(V2_MAKE) ci-layout

v2-equivalence: v2-links
	$(V2_MAKE) equivalence

v2-sims: v2-links
	$(V2_MAKE) scan-shift reset-x

v2-views: v2-links
	$(V2_MAKE) views-levels

v2-clock-stages: v2-links
	$(V2_MAKE) clock-stages

# Spare cells of each level from its final layout: the table of groups, and the checks that every group is whole,
# tied and in reach of every register. The tables in the integration notes are copies of these.
V2_SPARE_TABLES := $(foreach level,$(LEVELS),$(V2)/reports/spares_$(level).rst)

v2-spares: $(V2_SPARE_TABLES)

$(V2)/reports/spares_%.rst: $(V2)/%/final.def scripts/spare_table.py flow/settings.tcl FORCE
	mkdir -p $(@D)
	python3 scripts/spare_table.py $< --lef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef --mix-file flow/settings.tcl \
		--reach 150 --output $@
	tail -3 $@

# The frozen floorplan against release 1.3: every macro in its place and the same supply grid at both levels. Pins,
# their order and the outline are the sign-off command's frozen check.
.PHONY: v2-frozen
v2-frozen: eco-lane fix-top
	python3 scripts/compare_floorplan.py $(V2)/pic_lane/final.def $(ECO_LANE)/final.def
	python3 scripts/compare_floorplan.py $(V2)/pic_top/final.def $(FIX_TOP)/final.def

# Sign-off command on the sources of release 2.0 and on its placed layouts
V2_CONFIGURATIONS := pic_lane_v2 pic_top_v2
.PHONY: v2-function v2-early $(foreach configuration,$(V2_CONFIGURATIONS),v2-function-$(configuration))

v2-function: $(foreach configuration,$(V2_CONFIGURATIONS),v2-function-$(configuration))

$(foreach configuration,$(V2_CONFIGURATIONS),v2-function-$(configuration)): v2-function-%: $(FIX_SRC)/patched
	$(PINNED) $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only $(CI_CHECKS) --out $(V2)/signoff_function/$*

v2-early:
	$(PINNED) $(SIGNOFF) run signoff/pic_lane_v2.toml -j $(SIGNOFF_CORES) --early $(V2)/pic_lane/5_dplace.def \
		--out $(V2)/signoff_early/pic_lane_v2
	$(PINNED) $(SIGNOFF) run signoff/pic_top_v2.toml -j $(SIGNOFF_CORES) --early $(V2)/pic_top/5_dplace.def \
		--out $(V2)/signoff_early/pic_top_v2

# SRAM margins of release 2.0's top by macro and pin group: setup at ss and tt, hold at ff, in function mode
V2_MARGINS := $(foreach corner,$(FLAT_CORNERS),$(V2)/pic_top/reports/sram_margins_func_$(corner).txt) \
	$(V2)/pic_top/reports/sram_margins_func_tt_025C_1v80_setup.txt

v2-sram-margins: sram-factors $(V2_MARGINS)

$(foreach corner,$(FLAT_CORNERS),$(V2)/pic_top/reports/sram_margins_func_$(corner).txt): \
		$(V2)/pic_top/reports/sram_margins_func_%.txt: $(V2)/pic_top/final.odb flow/sram_margins.tcl \
		constraints/pic_top.func.sdc $(SRAM_CORNER_SDC) $(FLOW_COMMON) FORCE | v2-links
	$(call hashed,v2/pic_top,sram_margins_func_$*,cd $(V2) && \
		$(call check,pic_top,flow/sram_margins.tcl,sram_margins_func_$*,$(SRAM_CORNERS) MODE=func CORNER=$*))

$(V2)/pic_top/reports/sram_margins_func_tt_025C_1v80_setup.txt: $(V2)/pic_top/final.odb flow/sram_margins.tcl \
		constraints/pic_top.func.sdc $(SRAM_CORNER_SDC) $(FLOW_COMMON) FORCE | v2-links
	$(call hashed,v2/pic_top,sram_margins_func_tt_setup,cd $(V2) && \
		$(call check,pic_top,flow/sram_margins.tcl,sram_margins_func_tt_setup,$(SRAM_CORNERS) CHECK=setup MODE=func \
		CORNER=tt_025C_1v80))

# The project's own checks of release 2.0's layouts
.PHONY: v2-own-checks
v2-own-checks: v2-layout v2-floorplan v2-clocks v2-clock-stages v2-flat-timing v2-frozen v2-spares v2-sram-margins \
	v2-equivalence v2-sims

# Pictures of release 2.0's levels, placed and routed
.PHONY: v2-pictures
v2-pictures: v2-links
	$(V2_MAKE) $(foreach level,$(LEVELS),build/$(level)/5_dplace.png build/$(level)/final.png)
