# Bowenite-PIC: synthesis and layout of the lane partition and the top level

include tools/tools.mk

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

RTL := $(sort $(wildcard rtl/*.sv))
LANE := build/pic_lane
TOP := build/pic_top
LEVELS := pic_lane pic_top
CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
MODES := func shift

PLATFORM := $(FLOW_HOME)/platforms/sky130hd
CELL_LEFS := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
CELL_GDS := $(PLATFORM)/gds/sky130_fd_sc_hd.gds

SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIBS := $(foreach sram,$(SRAMS),$(TOP)/macros/$(sram)_TT_1p8V_25C.lib)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(TOP)/macros/$(sram).lef)
SRAM_GDS := $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds)

LANE_VIEWS := $(LANE)/views/pic_lane.lef $(foreach corner,$(CORNERS),$(LANE)/views/pic_lane_$(corner).lib)

FLOW_COMMON := flow/settings.tcl flow/read_views.tcl constraints/pic_clock.sdc $(LAYOUT_HOOK)

.PHONY: all flow lane top synth pictures timing clocks flat-timing sram-pins views clean clean-lane clean-top FORCE
.SECONDARY:
.DELETE_ON_ERROR:

all: flow
flow: lane top
lane: $(LANE)/final.gds $(LANE_VIEWS)
top: $(TOP)/final.gds
synth: $(LANE)/synth.v $(TOP)/synth.v
pictures: $(foreach level,$(LEVELS),build/$(level)/5_dplace.png build/$(level)/final.png)

# Content stamps. Every stage target is remade on each call, and its recipe runs the tool only when the hash of its
# inputs (scripts, constraints, RTL and the database before it) differs from the one that its last good run left in
# build/LEVEL/stamps, so file dates from a checkout or a restored build folder play no part.
# $(1) level, $(2) stamp, $(3) command
hashed = @mkdir -p build/$(1)/stamps; \
	hash=$$(sha256sum $(filter-out FORCE,$^) | sha256sum | cut -c1-64); \
	stamp=build/$(1)/stamps/$(2); \
	if [ -f $@ ] && [ "$$hash" = "$$(cat $$stamp 2>/dev/null)" ]; then echo "$(1) $(2): inputs unchanged"; \
	else start=$$(date +%s); ( $(3) ) && echo $$hash > $$stamp && echo "$(1) $(2): $$(( $$(date +%s) - start )) s"; fi

# Synthesis
$(LANE)/synth.v: export RTL := $(RTL)
$(LANE)/synth.v: export MACRO_LIBS :=
$(LANE)/synth.v: export MACRO_LEFS :=
$(LANE)/synth.v: export BLACKBOXES :=
$(LANE)/synth.v: $(RTL) tools/synth.tcl flow/settings.tcl constraints/pic_lane.func.sdc constraints/pic_clock.sdc FORCE
	$(call hashed,pic_lane,synth,$(call synthesize,pic_lane,$@))

$(TOP)/synth.v: export RTL := $(RTL)
$(TOP)/synth.v: export MACRO_LIBS := $(LANE)/views/pic_lane_ss_100C_1v60.lib $(SRAM_LIBS)
$(TOP)/synth.v: export MACRO_LEFS := $(LANE)/views/pic_lane.lef $(SRAM_LEFS)
$(TOP)/synth.v: export BLACKBOXES := pic_lane
$(TOP)/synth.v: $(RTL) tools/synth.tcl flow/settings.tcl constraints/pic_top.func.sdc constraints/pic_clock.sdc \
		$(LANE_VIEWS) $(SRAM_LIBS) $(SRAM_LEFS) FORCE
	$(call hashed,pic_top,synth,$(call synthesize,pic_top,$@))

# Run-time SRAM views. The Liberty loses the 0.04 ns slew limit of the address and mask pins, which no cell meets and
# which stops repair at the slow corner; the SDC's limit holds those pins instead. The LEF gains a gate area on each
# input, which it lacks, so that antenna repair sees the nets into the macro.
$(TOP)/macros/%_TT_1p8V_25C.lib: $(SRAM_VIEWS)/lib/%_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(TOP)/macros/%.lef: $(SRAM_VIEWS)/lef/%.lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# Layout stages, the same at both levels
build/%/1_floorplan.odb: build/%/synth.v flow/floorplan_%.tcl flow/sram_drivers.tcl flow/frozen_pins.tcl \
		constraints/%.func.sdc $(FLOW_COMMON) FORCE
	$(call hashed,$*,1_floorplan,$(call layout,$*,flow/floorplan_$*.tcl,1_floorplan))

build/%/2_pdn.odb: build/%/1_floorplan.odb flow/pdn_%.tcl $(FLOW_COMMON) FORCE
	$(call hashed,$*,2_pdn,$(call layout,$*,flow/pdn_$*.tcl,2_pdn))

build/%/3_scan.odb: build/%/2_pdn.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(call hashed,$*,3_scan,$(call layout,$*,flow/scan_swap.tcl,3_scan))

build/%/4_gplace.odb: build/%/3_scan.odb flow/gplace.tcl flow/channel_sides.tcl flow/sram_drivers.tcl flow/spare_cells.tcl \
		constraints/%.func.sdc $(FLOW_COMMON) FORCE
	$(call hashed,$*,4_gplace,$(call layout,$*,flow/gplace.tcl,4_gplace))

build/%/5_dplace.odb: build/%/4_gplace.odb flow/dplace.tcl constraints/%.func.sdc $(FLOW_COMMON) FORCE
	$(call hashed,$*,5_dplace,$(call layout,$*,flow/dplace.tcl,5_dplace))

build/%/6_cts.odb: build/%/5_dplace.odb flow/cts.tcl flow/clock_tree.tcl flow/clock_trunk.tcl flow/clock_regions.tcl \
		flow/spare_cells.tcl constraints/%.func.sdc $(FLOW_COMMON) FORCE
	$(call hashed,$*,6_cts,$(call layout,$*,flow/cts.tcl,6_cts))

build/%/7_groute.odb: build/%/6_cts.odb flow/groute.tcl flow/clock_tree.tcl flow/sram_drivers.tcl constraints/%.func.sdc \
		$(FLOW_COMMON) FORCE
	$(call hashed,$*,7_groute,$(call layout,$*,flow/groute.tcl,7_groute))

build/%/8_droute.odb: build/%/7_groute.odb flow/droute.tcl constraints/%.func.sdc $(FLOW_COMMON) FORCE
	$(call hashed,$*,8_droute,$(call layout,$*,flow/droute.tcl,8_droute))

build/%/final.odb: build/%/8_droute.odb flow/final.tcl $(FLOW_COMMON) FORCE
	$(call hashed,$*,9_final,$(call layout,$*,flow/final.tcl,9_final))

# A level laid out again with frozen pins reads them from the earlier layout's DEF
ifdef FROZEN_PINS_pic_lane
$(LANE)/1_floorplan.odb: export FROZEN_PINS := $(FROZEN_PINS_pic_lane)
$(LANE)/1_floorplan.odb: $(FROZEN_PINS_pic_lane)
endif
ifdef FROZEN_PINS_pic_top
$(TOP)/1_floorplan.odb: export FROZEN_PINS := $(FROZEN_PINS_pic_top)
$(TOP)/1_floorplan.odb: $(FROZEN_PINS_pic_top)
endif

# Each stage writes its DEF beside its database; the final stage writes the netlist and the parasitics too
build/%/5_dplace.def: build/%/5_dplace.odb ;
build/%/final.def build/%/final.v $(foreach corner,$(CORNERS),build/%/final_$(corner).spef): build/%/final.odb ;

# GDS, from the final DEF and the layouts of the kit's cells, the SRAMs and the routed lane
build/pic_lane/final.gds: build/pic_lane/final.def flow/gds.py FORCE
	$(call hashed,pic_lane,gds,python3 flow/gds.py pic_lane $< $@ $(PLATFORM)/sky130hd.lyt \
		"$(CELL_LEFS)" "$(CELL_GDS)" 1 > $(LANE)/logs/gds.log)

build/pic_top/final.gds: build/pic_top/final.def flow/gds.py $(LANE)/final.gds $(LANE_VIEWS) $(SRAM_LEFS) FORCE
	$(call hashed,pic_top,gds,python3 flow/gds.py pic_top $< $@ $(PLATFORM)/sky130hd.lyt \
		"$(CELL_LEFS) $(LANE)/views/pic_lane.lef $(SRAM_LEFS)" "$(CELL_GDS) $(SRAM_GDS) $(LANE)/final.gds" 1 \
		> $(TOP)/logs/gds.log)

# Pictures
build/%.png: build/%.def flow/picture.tcl FORCE
	$(call hashed,$(*D),$(*F)_picture,$(call picture,$(*D),$<,$@))

# The top reads the lane as a macro, and its SRAMs by the run-time views
$(foreach stage,1_floorplan 2_pdn 3_scan 4_gplace 5_dplace 6_cts 7_groute 8_droute final,$(TOP)/$(stage).odb): \
	$(LANE_VIEWS) $(SRAM_LIBS) $(SRAM_LEFS)

# Views of each level, from its routed layout: the abstract, each Liberty file from a session with its corner alone,
# and the constraints of each mode. The lane's abstract and Liberty serve the top as well as the hand-off.
define level_views
build/$(1)/views/$(1).lef: build/$(1)/final.odb flow/views.tcl $(FLOW_COMMON) \
		$(if $(filter pic_top,$(1)),$(LANE_VIEWS) $(SRAM_LEFS)) FORCE
	$$(call hashed,$(1),views_abstract,$$(call layout,$(1),flow/views.tcl,views_abstract,VIEW=abstract))

$(foreach corner,$(CORNERS),build/$(1)/views/$(1)_$(corner).lib): build/$(1)/views/$(1)_%.lib: build/$(1)/final.odb \
		build/$(1)/final_%.spef flow/views.tcl constraints/$(1).func.sdc $(FLOW_COMMON) \
		$(if $(filter pic_top,$(1)),$(LANE_VIEWS) $(SRAM_LIBS) $(SRAM_LEFS)) FORCE
	$$(call hashed,$(1),views_$$*,$$(call layout,$(1),flow/views.tcl,views_$$*,VIEW=$$*))

$(foreach mode,$(MODES),build/$(1)/views/$(1).$(mode).sdc): build/$(1)/views/$(1).%.sdc: build/$(1)/final.odb \
		build/$(1)/final_ss_100C_1v60.spef constraints/$(1).%.sdc flow/sdc.tcl $(FLOW_COMMON) \
		$(if $(filter pic_top,$(1)),$(LANE_VIEWS) $(SRAM_LIBS) $(SRAM_LEFS)) FORCE
	$$(call hashed,$(1),sdc_$$*,$$(call layout,$(1),flow/sdc.tcl,sdc_$$*,MODE=$$*))
endef
$(foreach level,$(LEVELS),$(eval $(call level_views,$(level))))

# Checks and timing of the final layout, by mode and corner: the clock tree at every corner, setup and hold at the
# slow corner and hold at the fast one
define final_checks
build/$(1)/reports/clock_$(2)_$(3).txt: build/$(1)/final.odb build/$(1)/final_$(3).spef flow/clock_check.tcl \
		flow/clock_tree.tcl constraints/$(1).$(2).sdc $(FLOW_COMMON) $(if $(filter pic_top,$(1)),$(LANE_VIEWS)) FORCE
	$$(call hashed,$(1),clock_$(2)_$(3),$$(call check,$(1),flow/clock_check.tcl,clock_$(2)_$(3),MODE=$(2) CORNER=$(3)))

build/$(1)/reports/timing_$(2)_$(3).txt: build/$(1)/final.odb build/$(1)/final_$(3).spef flow/timing.tcl \
		constraints/$(1).$(2).sdc $(FLOW_COMMON) $(if $(filter pic_top,$(1)),$(LANE_VIEWS)) FORCE
	$$(call hashed,$(1),timing_$(2)_$(3),$$(call check,$(1),flow/timing.tcl,timing_$(2)_$(3),MODE=$(2) CORNER=$(3)))
endef
$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
	$(eval $(call final_checks,$(level),$(mode),$(corner))))))

# Insertion delay by stage of the tree at each corner, function mode
define clock_stages
build/$(1)/reports/clock_stages_$(2).txt: build/$(1)/final.odb build/$(1)/final_$(2).spef flow/clock_stages.tcl \
		flow/clock_tree.tcl constraints/$(1).func.sdc $(FLOW_COMMON) $(if $(filter pic_top,$(1)),$(LANE_VIEWS)) FORCE
	$$(call hashed,$(1),clock_stages_$(2),$$(call check,$(1),flow/clock_stages.tcl,clock_stages_$(2),CORNER=$(2)))
endef
$(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),$(eval $(call clock_stages,$(level),$(corner)))))

.PHONY: clock-stages
clock-stages: $(foreach level,$(LEVELS),$(foreach corner,$(CORNERS),build/$(level)/reports/clock_stages_$(corner).txt))

# Slew at the SRAMs' address and mask pins at the slow corner, with each pin's driver
SRAM_PINS := $(TOP)/reports/sram_pins_ss_100C_1v60.txt
$(SRAM_PINS): $(TOP)/final.odb $(TOP)/final_ss_100C_1v60.spef flow/sram_pins.tcl flow/sram_drivers.tcl \
		constraints/pic_top.func.sdc $(FLOW_COMMON) $(LANE_VIEWS) FORCE
	$(call hashed,pic_top,sram_pins,$(call check,pic_top,flow/sram_pins.tcl,sram_pins))

sram-pins: $(SRAM_PINS)

clocks: $(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
	build/$(level)/reports/clock_$(mode)_$(corner).txt)))
timing: $(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(foreach corner,ss_100C_1v60 ff_n40C_1v95,\
	build/$(level)/reports/timing_$(mode)_$(corner).txt))) $(SRAM_PINS)

# Flat timing of both levels on their extracted parasitics, one session for each mode and corner: setup and hold at
# the slow corner, hold at the fast one. Each session checks the lane's port budgets in all four placements too,
# bounds the coupling between the levels from the wiring that each level's database gives of the other's surroundings,
# and times the design again on one extraction of both levels.
FLAT := build/flat
FLAT_CORNERS := ss_100C_1v60 ff_n40C_1v95
FLAT_WIRING := $(FLAT)/crossings_pic_top.txt $(FLAT)/crossings_pic_lane.txt

$(FLAT)/crossings_pic_lane.txt: $(LANE)/final.odb flow/crossings.tcl flow/settings.tcl FORCE
	$(call hashed,flat,crossings_pic_lane,$(call layout,pic_lane,flow/crossings.tcl,crossings))

$(FLAT)/crossings_pic_top.txt: $(TOP)/final.odb flow/crossings.tcl flow/settings.tcl $(LANE_VIEWS) $(SRAM_LEFS) FORCE
	$(call hashed,flat,crossings_pic_top,$(call layout,pic_top,flow/crossings.tcl,crossings))

# One layout of the top with every lane's cells and routing in place, and its extraction by corner, which measures
# what the bound estimates
$(FLAT)/extracted.def: $(TOP)/final.def $(LANE)/final.def flow/flat_layout.py FORCE
	$(call hashed,flat,extracted_def,mkdir -p $(FLAT) && python3 flow/flat_layout.py $(TOP)/final.def $(LANE)/final.def $@)

$(FLAT)/extracted_%.spef: $(FLAT)/extracted.def flow/flat_extraction.tcl flow/settings.tcl $(LANE_VIEWS) $(SRAM_LEFS) \
		FORCE
	$(call hashed,flat,extracted_$*,$(call layout,pic_top,flow/flat_extraction.tcl,flat_extraction_$*,CORNER=$*))

define flat_check
$(FLAT)/$(1)_$(2)/status.txt: $(TOP)/final.v $(TOP)/final_$(2).spef $(LANE)/final.v $(LANE)/final_$(2).spef \
		flow/flat_timing.tcl flow/settings.tcl constraints/pic_top.$(1).sdc constraints/pic_lane.$(1).sdc \
		constraints/pic_clock.sdc $(SRAM_LIBS) $(FLAT_WIRING) $(FLAT)/extracted_$(2).spef scripts/checks.tcl \
		signoff/pending FORCE
	$$(call hashed,flat,timing_$(1)_$(2),$$(call check,flat,flow/flat_timing.tcl,$(1)_$(2),MODE=$(1) CORNER=$(2)))
endef
$(foreach mode,$(MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_check,$(mode),$(corner)))))

flat-timing: $(foreach mode,$(MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner)/status.txt))
	@cat $(^:status.txt=summary.txt)

# Hand-off views in build/views: for each level its GDS, abstract, Liberty and parasitics by corner, netlist and
# constraints by mode, all taken from build/LEVEL, and the flat timing report across both levels. A level joins the
# hand-off by its name in HANDOFF_LEVELS, once build/LEVEL holds these files under the names that the lane's have.
HANDOFF := build/views
HANDOFF_LEVELS := $(LEVELS)
HANDOFF_FLAT := $(HANDOFF)/pic_flat_timing.txt

level_handoff = $(HANDOFF)/$(1).gds $(HANDOFF)/$(1).lef $(HANDOFF)/$(1).v \
	$(foreach corner,$(CORNERS),$(HANDOFF)/$(1)_$(corner).lib $(HANDOFF)/$(1)_$(corner).spef) \
	$(foreach mode,$(MODES),$(HANDOFF)/$(1).$(mode).sdc)

.PHONY: views-levels
views: views-levels
views-levels: $(foreach level,$(HANDOFF_LEVELS),$(call level_handoff,$(level))) $(HANDOFF_FLAT)

define handoff
$(HANDOFF)/$(1).gds: build/$(1)/final.gds
$(HANDOFF)/$(1).v: build/$(1)/final.v
$(HANDOFF)/$(1).lef: build/$(1)/views/$(1).lef
$(foreach corner,$(CORNERS),$(HANDOFF)/$(1)_$(corner).lib): $(HANDOFF)/%: build/$(1)/views/%
$(foreach corner,$(CORNERS),$(HANDOFF)/$(1)_$(corner).spef): $(HANDOFF)/$(1)_%.spef: build/$(1)/final_%.spef
$(foreach mode,$(MODES),$(HANDOFF)/$(1).$(mode).sdc): $(HANDOFF)/%: build/$(1)/views/%
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff,$(level))))

$(foreach level,$(HANDOFF_LEVELS),$(call level_handoff,$(level))):
	mkdir -p $(@D) && cp $< $@

# Flat timing as one file: each session's summary first, then its reports
FLAT_SESSIONS := $(foreach mode,$(MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
$(HANDOFF_FLAT): $(foreach session,$(FLAT_SESSIONS),$(FLAT)/$(session)/status.txt)
	mkdir -p $(@D)
	{ for session in $(FLAT_SESSIONS); do cat $(FLAT)/$$session/summary.txt; echo; done; \
	for session in $(FLAT_SESSIONS); do \
		for file in $(addprefix $(FLAT)/$$session/,budgets.txt setup.txt hold.txt) $(FLAT)/$$session/u_lane*.txt \
				$(FLAT)/$$session/annotation.txt; do \
			[ -f $$file ] || continue; \
			echo "==== $${file#$(FLAT)/}"; cat $$file; echo; \
		done; \
	done; } > $@

clean-lane:
	rm -rf $(LANE)

clean-top:
	rm -rf $(TOP)

clean: clean-lane clean-top
	rm -rf $(HANDOFF)
include ci.mk
include sims.mk
include eco.mk
include fix.mk
include v2.mk
include dump.mk
include mark.mk
include blocks.mk
include step.mk
