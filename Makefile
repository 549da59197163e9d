# Bowenite-PIC: synthesis and layout of the lane partition and the top level

include tools/tools.mk

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

RTL := $(sort $(wildcard rtl/*.sv))
LANE := build/pic_lane
TOP := build/pic_top
CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80

SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LIBS := $(foreach sram,$(SRAMS),$(TOP)/macros/$(sram)_TT_1p8V_25C.lib)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(TOP)/macros/$(sram).lef)

LANE_VIEWS := $(LANE)/views/pic_lane.lef $(foreach corner,$(CORNERS),$(LANE)/views/pic_lane_$(corner).lib)

FLOW_COMMON := flow/settings.tcl flow/read_views.tcl constraints/pic_clock.sdc

.PHONY: all flow lane top synth pictures clean clean-lane clean-top
.SECONDARY:
.DELETE_ON_ERROR:

all: flow
flow: lane top
lane: $(LANE)/5_dplace.def $(LANE_VIEWS)
top: $(TOP)/5_dplace.def
synth: $(LANE)/synth.v $(TOP)/synth.v
pictures: $(LANE)/5_dplace.png $(TOP)/5_dplace.png

# Synthesis
$(LANE)/synth.v: export RTL := $(RTL)
$(LANE)/synth.v: export MACRO_LIBS :=
$(LANE)/synth.v: export MACRO_LEFS :=
$(LANE)/synth.v: export BLACKBOXES :=
$(LANE)/synth.v: $(RTL) tools/synth.tcl flow/settings.tcl constraints/pic_lane.func.sdc constraints/pic_clock.sdc
	$(call synthesize,pic_lane,$@)

$(TOP)/synth.v: export RTL := $(RTL)
$(TOP)/synth.v: export MACRO_LIBS := $(LANE)/views/pic_lane_ss_100C_1v60.lib $(SRAM_LIBS)
$(TOP)/synth.v: export MACRO_LEFS := $(LANE)/views/pic_lane.lef $(SRAM_LEFS)
$(TOP)/synth.v: export BLACKBOXES := pic_lane
$(TOP)/synth.v: $(RTL) tools/synth.tcl flow/settings.tcl constraints/pic_top.func.sdc constraints/pic_clock.sdc \
		$(LANE_VIEWS) $(SRAM_LIBS) $(SRAM_LEFS)
	$(call synthesize,pic_top,$@)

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
build/%/1_floorplan.odb: build/%/synth.v flow/floorplan_%.tcl constraints/%.func.sdc $(FLOW_COMMON)
	$(call layout,$*,flow/floorplan_$*.tcl,1_floorplan)

build/%/2_pdn.odb: build/%/1_floorplan.odb flow/pdn_%.tcl $(FLOW_COMMON)
	$(call layout,$*,flow/pdn_$*.tcl,2_pdn)

build/%/3_scan.odb: build/%/2_pdn.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call layout,$*,flow/scan_swap.tcl,3_scan)

build/%/4_gplace.odb: build/%/3_scan.odb flow/gplace.tcl constraints/%.func.sdc $(FLOW_COMMON)
	$(call layout,$*,flow/gplace.tcl,4_gplace)

build/%/5_dplace.odb build/%/5_dplace.def: build/%/4_gplace.odb flow/dplace.tcl constraints/%.func.sdc $(FLOW_COMMON)
	$(call layout,$*,flow/dplace.tcl,5_dplace)

build/%/5_dplace.png: build/%/5_dplace.def flow/picture.tcl
	$(call picture,$*,$<,$@)

# The top reads the lane as a macro, and its SRAMs by the run-time views
$(TOP)/1_floorplan.odb $(TOP)/2_pdn.odb $(TOP)/3_scan.odb $(TOP)/4_gplace.odb $(TOP)/5_dplace.odb: \
	$(LANE_VIEWS) $(SRAM_LIBS) $(SRAM_LEFS)

# Lane views for the top, each Liberty file from a session with its corner alone
$(LANE)/views/pic_lane.lef: $(LANE)/5_dplace.odb flow/views.tcl $(FLOW_COMMON)
	$(call layout,pic_lane,flow/views.tcl,views_abstract,VIEW=abstract)

$(LANE)/views/pic_lane_%.lib: $(LANE)/5_dplace.odb flow/views.tcl constraints/pic_lane.func.sdc $(FLOW_COMMON)
	$(call layout,pic_lane,flow/views.tcl,views_$*,VIEW=$*)

clean-lane:
	rm -rf $(LANE)

clean-top:
	rm -rf $(TOP)

clean: clean-lane clean-top
