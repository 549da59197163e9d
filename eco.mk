# Isolated-pixel ECO of the lane partition
#
# The frozen sources and scripts stay as they are, so that the rules above still rebuild the frozen layouts. The
# ECO's changes to the RTL, the model and the testbench are patches in eco/, applied to a copy in build/eco/src,
# which the top with the ECO lane names. The deframer fix's copy builds on it (fix.mk).

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch

.PHONY: eco-src eco-function eco-function-pic_top

# Patched copy of the sources
eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(RTL) $(wildcard model/*.sv tb/*.sv tb/*/*.sv tb/*/*.v) $(ECO_PATCHES) FORCE
	$(call hashed,eco,src,rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl model tb $(ECO_SRC)/ && \
		for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done && \
		sha256sum $(filter-out FORCE,$^) > $@)

# Sign-off command on the patched sources. The top with the ECO lane keeps the released top, whose two failing runs
# leave coverage and mutants unmeasured, so it runs the source checks alone. The lane's configuration reads the
# deframer fix's copy, since the lane now ships in the fixed top, and runs with the fix's (fix.mk).
eco-function: eco-function-pic_top

eco-function-pic_top: $(ECO_SRC)/patched
	$(PINNED) $(SIGNOFF) run signoff/pic_top_eco.toml -j $(SIGNOFF_CORES) --only $(RELEASED_CHECKS) \
		--out $(ECO)/signoff_function/pic_top

# Layout of the ECO. The frozen stage scripts run unchanged in build/eco, which links the project's scripts and
# constraints and calls itself build, so that their build/pic_lane is the ECO's own. ECO_FROZEN names the frozen
# routed lane that the ECO starts from.
ECO_FROZEN ?= $(LANE)
ECO_LANE := $(ECO)/pic_lane
ECO_LINKS := flow constraints tools scripts
ECO_LANE_VIEWS := $(ECO_LANE)/views/pic_lane.lef $(foreach corner,$(CORNERS),$(ECO_LANE)/views/pic_lane_$(corner).lib)
ECO_SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

.PHONY: eco-lane eco-links

eco-lane: $(ECO_LANE)/final.gds $(ECO_LANE_VIEWS)

eco-links:
	mkdir -p $(ECO)
	for link in $(ECO_LINKS); do ln -sfn $(CURDIR)/$$link $(ECO)/$$link; done
	ln -sfn $(CURDIR)/$(ECO) $(ECO)/build

# Synthesis of the patched RTL, the netlist that the ECO must equal
$(ECO_LANE)/synth.v: $(ECO_SRC)/patched tools/synth.tcl flow/settings.tcl constraints/pic_lane.func.sdc \
		constraints/pic_clock.sdc | eco-links
	$(call hashed,eco/pic_lane,synth,cd $(ECO) && export RTL="$$(ls $(CURDIR)/$(ECO_SRC)/rtl/*.sv)" MACRO_LIBS= \
		MACRO_LEFS= BLACKBOXES= && $(call synthesize,pic_lane,build/pic_lane/synth.v))

# Functional patch: what the new netlist has and the frozen routed netlist lacks
$(ECO_LANE)/eco_patch.txt: $(ECO_LANE)/synth.v $(ECO_FROZEN)/final.v flow/eco_patch.py FORCE
	$(call hashed,eco/pic_lane,patch,python3 flow/eco_patch.py $(ECO_SLOW_LIB) $(ECO_FROZEN)/final.v $< $@ scan_out \
		> $(ECO_LANE)/logs/eco_patch.log && head -2 $(ECO_LANE)/logs/eco_patch.log)

# The patch on the frozen routed database, then the frozen final stage: fill, netlist and parasitics
$(ECO_LANE)/8_droute.odb: $(ECO_FROZEN)/final.odb $(ECO_LANE)/eco_patch.txt flow/eco_lane.tcl \
		constraints/pic_lane.func.sdc $(FLOW_COMMON) FORCE | eco-links
	$(call hashed,eco/pic_lane,8_droute,cd $(ECO) && $(call layout,pic_lane,flow/eco_lane.tcl,eco,\
		FROZEN_DATABASE=$(CURDIR)/$(ECO_FROZEN)/final.odb ECO_PATCH=build/pic_lane/eco_patch.txt))

$(ECO_LANE)/final.odb: $(ECO_LANE)/8_droute.odb flow/final.tcl $(FLOW_COMMON) FORCE | eco-links
	$(call hashed,eco/pic_lane,9_final,cd $(ECO) && $(call layout,pic_lane,flow/final.tcl,9_final))

$(ECO_LANE)/final.def $(ECO_LANE)/final.v $(foreach corner,$(CORNERS),$(ECO_LANE)/final_$(corner).spef): \
	$(ECO_LANE)/final.odb ;

$(ECO_LANE)/final.gds: $(ECO_LANE)/final.def flow/gds.py FORCE
	$(call hashed,eco/pic_lane,gds,python3 flow/gds.py pic_lane $< $@ $(PLATFORM)/sky130hd.lyt \
		"$(CELL_LEFS)" "$(CELL_GDS)" 1 > $(ECO_LANE)/logs/gds.log)

# Views for the top, each in a session of its own
$(ECO_LANE)/views/pic_lane.lef: $(ECO_LANE)/final.odb flow/views.tcl $(FLOW_COMMON) FORCE | eco-links
	$(call hashed,eco/pic_lane,views_abstract,cd $(ECO) && \
		$(call layout,pic_lane,flow/views.tcl,views_abstract,VIEW=abstract))

$(ECO_LANE)/views/pic_lane_%.lib: $(ECO_LANE)/final.odb $(ECO_LANE)/final_%.spef flow/views.tcl \
		constraints/pic_lane.func.sdc $(FLOW_COMMON) FORCE | eco-links
	$(call hashed,eco/pic_lane,views_$*,cd $(ECO) && $(call layout,pic_lane,flow/views.tcl,views_$*,VIEW=$*))

# Timing and clock checks of the ECO layout by mode and corner, as for the frozen one
define eco_checks
$(ECO_LANE)/reports/clock_$(1)_$(2).txt: $(ECO_LANE)/final.odb $(ECO_LANE)/final_$(2).spef flow/clock_check.tcl \
		flow/clock_tree.tcl constraints/pic_lane.$(1).sdc $(FLOW_COMMON) FORCE | eco-links
	$$(call hashed,eco/pic_lane,clock_$(1)_$(2),cd $(ECO) && \
		$$(call check,pic_lane,flow/clock_check.tcl,clock_$(1)_$(2),MODE=$(1) CORNER=$(2)))

$(ECO_LANE)/reports/timing_$(1)_$(2).txt: $(ECO_LANE)/final.odb $(ECO_LANE)/final_$(2).spef flow/timing.tcl \
		constraints/pic_lane.$(1).sdc $(FLOW_COMMON) FORCE | eco-links
	$$(call hashed,eco/pic_lane,timing_$(1)_$(2),cd $(ECO) && \
		$$(call check,pic_lane,flow/timing.tcl,timing_$(1)_$(2),MODE=$(1) CORNER=$(2)))
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call eco_checks,$(mode),$(corner)))))

.PHONY: eco-timing eco-clocks
eco-clocks: $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(ECO_LANE)/reports/clock_$(mode)_$(corner).txt))
eco-timing: $(foreach mode,$(MODES),$(foreach corner,ss_100C_1v60 ff_n40C_1v95,\
	$(ECO_LANE)/reports/timing_$(mode)_$(corner).txt))

# The top with the ECO lane. Its own layout is the frozen one, linked into build/eco/pic_top, so that the frozen
# timing scripts run there read the ECO lane's views and parasitics. Its GDS is the frozen top's DEF merged with the
# ECO lane's GDS.
ECO_TOP := $(ECO)/pic_top
ECO_TOP_FILES := final.odb final.def final.v $(foreach corner,$(CORNERS),final_$(corner).spef) macros

.PHONY: eco-top eco-top-gds eco-top-links eco-top-timing eco-flat-timing eco-sims

eco-top: $(ECO_TOP)/final.gds eco-top-timing eco-flat-timing
eco-top-gds: $(ECO_TOP)/final.gds

# Scan shift and the reset simulation on the ECO lane's netlist, with the patched RTL for the reset's reference
eco-sims: $(ECO_LANE)/final.odb $(ECO_SRC)/patched
	$(MAKE) scan-shift reset-x LANE_DATABASE=$(ECO_LANE)/final.odb SIMS=$(ECO)/sims \
		RESET_RTL="$$(echo $(ECO_SRC)/rtl/*.sv)"

eco-top-links: | eco-links
	mkdir -p $(ECO_TOP)
	for file in $(ECO_TOP_FILES); do ln -sfn $(CURDIR)/$(TOP)/$$file $(ECO_TOP)/$$file; done

$(ECO_TOP)/final.gds: $(TOP)/final.def flow/gds.py $(ECO_LANE)/final.gds $(ECO_LANE_VIEWS) $(SRAM_LEFS) FORCE \
		| eco-top-links
	$(call hashed,eco/pic_top,gds,mkdir -p $(ECO)/logs && python3 flow/gds.py pic_top $< $@ $(PLATFORM)/sky130hd.lyt \
		"$(CELL_LEFS) $(ECO_LANE)/views/pic_lane.lef $(SRAM_LEFS)" "$(CELL_GDS) $(SRAM_GDS) $(ECO_LANE)/final.gds" 1 \
		> $(ECO)/logs/gds_pic_top.log)

# The wiring tables and the one extraction of both levels that flat timing reads, with the ECO lane
ECO_FLAT_WIRING := $(ECO)/flat/crossings_pic_top.txt $(ECO)/flat/crossings_pic_lane.txt

$(ECO)/flat/crossings_pic_lane.txt: $(ECO_LANE)/final.odb flow/crossings.tcl flow/settings.tcl FORCE | eco-links
	$(call hashed,eco/flat,crossings_pic_lane,cd $(ECO) && $(call layout,pic_lane,flow/crossings.tcl,crossings))

$(ECO)/flat/crossings_pic_top.txt: $(TOP)/final.odb flow/crossings.tcl flow/settings.tcl $(ECO_LANE_VIEWS) FORCE \
		| eco-top-links
	$(call hashed,eco/flat,crossings_pic_top,cd $(ECO) && $(call layout,pic_top,flow/crossings.tcl,crossings))

$(ECO)/flat/extracted.def: $(TOP)/final.def $(ECO_LANE)/final.def flow/flat_layout.py FORCE
	$(call hashed,eco/flat,extracted_def,mkdir -p $(ECO)/flat && \
		python3 flow/flat_layout.py $(TOP)/final.def $(ECO_LANE)/final.def $@)

$(ECO)/flat/extracted_%.spef: $(ECO)/flat/extracted.def flow/flat_extraction.tcl flow/settings.tcl $(ECO_LANE_VIEWS) \
		FORCE | eco-top-links
	$(call hashed,eco/flat,extracted_$*,cd $(ECO) && \
		$(call layout,pic_top,flow/flat_extraction.tcl,flat_extraction_$*,CORNER=$*))

define eco_top_timing
$(ECO_TOP)/reports/timing_$(1)_$(2).txt: $(TOP)/final.odb $(TOP)/final_$(2).spef flow/timing.tcl \
		constraints/pic_top.$(1).sdc $(FLOW_COMMON) $(ECO_LANE_VIEWS) FORCE | eco-top-links
	$$(call hashed,eco/pic_top,timing_$(1)_$(2),cd $(ECO) && \
		$$(call check,pic_top,flow/timing.tcl,timing_$(1)_$(2),MODE=$(1) CORNER=$(2)))

$(ECO)/flat/$(1)_$(2)/status.txt: $(TOP)/final.v $(TOP)/final_$(2).spef $(ECO_LANE)/final.v $(ECO_LANE)/final_$(2).spef \
		flow/flat_timing.tcl flow/settings.tcl constraints/pic_top.$(1).sdc constraints/pic_lane.$(1).sdc \
		constraints/pic_clock.sdc $(SRAM_LIBS) $(ECO_FLAT_WIRING) $(ECO)/flat/extracted_$(2).spef scripts/checks.tcl \
		signoff/pending FORCE | eco-top-links
	$$(call hashed,eco/flat,timing_$(1)_$(2),cd $(ECO) && \
		$$(call check,flat,flow/flat_timing.tcl,$(1)_$(2),MODE=$(1) CORNER=$(2)))
endef
$(foreach mode,$(MODES),$(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(eval $(call eco_top_timing,$(mode),$(corner)))))

eco-top-timing: $(foreach mode,$(MODES),$(foreach corner,ss_100C_1v60 ff_n40C_1v95,\
	$(ECO_TOP)/reports/timing_$(mode)_$(corner).txt))

eco-flat-timing: $(foreach mode,$(MODES),$(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(ECO)/flat/$(mode)_$(corner)/status.txt))
	@cat $(^:status.txt=summary.txt)

include tools/equivalence/eco.mk

# Hand-off views after the ECO, in build/views/eco. The lane's are the ECO lane's own. The top keeps its frozen
# layout, netlist, abstract, parasitics and constraints; its GDS holds the ECO lane, and its Liberty is written again
# with the ECO lane's views.
HANDOFF_ECO := $(HANDOFF)/eco
ECO_HANDOFF_VIEWS := $(foreach level,pic_lane pic_top,$(HANDOFF_ECO)/$(level).gds $(HANDOFF_ECO)/$(level).lef \
	$(HANDOFF_ECO)/$(level).v $(foreach corner,$(CORNERS),$(HANDOFF_ECO)/$(level)_$(corner).lib \
	$(HANDOFF_ECO)/$(level)_$(corner).spef) $(foreach mode,$(MODES),$(HANDOFF_ECO)/$(level).$(mode).sdc)) \
	$(HANDOFF_ECO)/pic_flat_timing.txt

.PHONY: views-eco
views-eco: $(ECO_HANDOFF_VIEWS)
views: views-eco

$(foreach mode,$(MODES),$(ECO_LANE)/views/pic_lane.$(mode).sdc): $(ECO_LANE)/views/pic_lane.%.sdc: \
		$(ECO_LANE)/final.odb $(ECO_LANE)/final_ss_100C_1v60.spef constraints/pic_lane.%.sdc flow/sdc.tcl \
		$(FLOW_COMMON) FORCE | eco-links
	$(call hashed,eco/pic_lane,sdc_$*,cd $(ECO) && $(call layout,pic_lane,flow/sdc.tcl,sdc_$*,MODE=$*))

$(foreach corner,$(CORNERS),$(ECO_TOP)/views/pic_top_$(corner).lib): $(ECO_TOP)/views/pic_top_%.lib: $(TOP)/final.odb \
		$(TOP)/final_%.spef flow/views.tcl constraints/pic_top.func.sdc $(FLOW_COMMON) $(ECO_LANE_VIEWS) $(SRAM_LIBS) \
		$(SRAM_LEFS) FORCE | eco-top-links
	$(call hashed,eco/pic_top,views_$*,cd $(ECO) && $(call layout,pic_top,flow/views.tcl,views_$*,VIEW=$*))

$(HANDOFF_ECO)/pic_lane.gds: $(ECO_LANE)/final.gds
$(HANDOFF_ECO)/pic_lane.v: $(ECO_LANE)/final.v
$(HANDOFF_ECO)/pic_lane.lef: $(ECO_LANE)/views/pic_lane.lef
$(foreach corner,$(CORNERS),$(HANDOFF_ECO)/pic_lane_$(corner).lib): $(HANDOFF_ECO)/%: $(ECO_LANE)/views/%
$(foreach corner,$(CORNERS),$(HANDOFF_ECO)/pic_lane_$(corner).spef): $(HANDOFF_ECO)/pic_lane_%.spef: \
	$(ECO_LANE)/final_%.spef
$(foreach mode,$(MODES),$(HANDOFF_ECO)/pic_lane.$(mode).sdc): $(HANDOFF_ECO)/%: $(ECO_LANE)/views/%
$(HANDOFF_ECO)/pic_top.gds: $(ECO_TOP)/final.gds
$(HANDOFF_ECO)/pic_top.v: $(TOP)/final.v
$(HANDOFF_ECO)/pic_top.lef: $(TOP)/views/pic_top.lef
$(foreach corner,$(CORNERS),$(HANDOFF_ECO)/pic_top_$(corner).lib): $(HANDOFF_ECO)/%: $(ECO_TOP)/views/%
$(foreach corner,$(CORNERS),$(HANDOFF_ECO)/pic_top_$(corner).spef): $(HANDOFF_ECO)/pic_top_%.spef: $(TOP)/final_%.spef
$(foreach mode,$(MODES),$(HANDOFF_ECO)/pic_top.$(mode).sdc): $(HANDOFF_ECO)/%: $(TOP)/views/%

$(filter-out %/pic_flat_timing.txt,$(ECO_HANDOFF_VIEWS)):
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_ECO)/pic_flat_timing.txt: $(foreach session,$(FLAT_SESSIONS),$(ECO)/flat/$(session)/status.txt)
	mkdir -p $(@D)
	{ for session in $(FLAT_SESSIONS); do cat $(ECO)/flat/$$session/summary.txt; echo; done; \
	for session in $(FLAT_SESSIONS); do \
		for file in $(addprefix $(ECO)/flat/$$session/,budgets.txt setup.txt hold.txt) $(ECO)/flat/$$session/u_lane*.txt \
				$(ECO)/flat/$$session/annotation.txt; do \
			[ -f $$file ] || continue; \
			echo "==== $${file#$(ECO)/}"; cat $$file; echo; \
		done; \
	done; } > $@
