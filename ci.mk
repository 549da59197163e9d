# Continuous integration and the whole sign-off of both levels

SIGNOFF = signoff
SIGNOFF_CORES ?= 4
OPENROAD = openroad -no_splash -exit
CI_LEVELS := pic_lane pic_top
CI_DIR := build/ci

# Checks of the sources at every landing: the testbench passes, so mutants run too, and coverage joins at RTL freeze.
# The history's configurations on the released top take the source checks alone (make ci-function): two of their runs
# fail on the released deframer, and the sign-off command takes coverage and mutants only when every run passes.
CI_CHECKS ?= lock,design,bench,coverage,mutants
RELEASED_CHECKS ?= lock,design,bench

# The flow at full size as far as it goes, with the timing reports of its final layout
CI_FLOW ?= flow timing

# Newest layout of a level: the furthest stage whose DEF is not older than the placed one. A stage's timing reports
# carry its name, and the final layout has one pair for each mode and corner.
LAYOUT_STAGES := final 8_droute 7_groute 6_cts
last_layout = $$(for stage in $(LAYOUT_STAGES); do \
	[ -f build/$(1)/$$stage.def ] && [ ! build/$(1)/$$stage.def -ot build/$(1)/5_dplace.def ] && echo build/$(1)/$$stage.def; \
	done; echo build/$(1)/5_dplace.def)
timing_reports = $$(stage=$$(basename $(1) .def); folder=$$(dirname $(1))/reports; \
	if [ $$stage = final ]; then echo "$$folder/final_*_setup.txt $$folder/final_*_hold.txt"; \
	else echo "$$folder/$${stage}_setup.txt $$folder/$${stage}_hold.txt"; fi)

# The deframer fix's layout stage takes about a minute, so CI builds it, checks it and proves its routed netlist
# against the fixed RTL. With CI_FIX_PROOF=synthesis CI proves the fix's synthesized netlist instead and builds no
# layout of the fix.
CI_FIX_PROOF ?= layout

.PHONY: ci ci-function ci-early ci-floorplan ci-layout ci-layout-eco signoff signoff-history

include tools/equivalence/rules.mk

# The source checks of the shipping configurations (release 2.4's lane and top) run on the cores in CPUS while the
# layouts and their checks run on those in CI_LAYOUT_CPUS, still at four threads, so that the layouts repeat exactly.
# The source checks write their own log, shown at the end, and a failed source check still lets the layout be judged,
# so that one run shows every failure. Every layout that release 2.4's starts from is built: release 1.3's give
# releases 2.0 and 2.4 their pins, release 2.0's lane gives release 2.4's its floorplan and release 2.0's top is the
# base of release 2.1's, which release 2.4 keeps. Release 2.4's lane is laid out again from synthesis. The flow goes
# as far as it can at each level, and the layout check fails a level that stops short of its final layout unless the
# open items list it. Release 2.4's checks of the top cover release 2.1's layout, which it keeps. The checks of the
# earlier releases' layouts, the lane ECOs of releases 2.2 and 2.3 among them, and their source checks are part of
# make signoff-history.
CI_LAYOUT_CPUS ?= $(CPUS)

ci:
	mkdir -p $(CI_DIR)
	{ $(MAKE) -k step-function > $(CI_DIR)/function.log 2>&1; \
		echo $$? > $(CI_DIR)/function.status; } & \
	$(MAKE) -k $(CI_FLOW) eco-lane eco-timing fix-top v2-flow dump-top step-top CPUS=$(CI_LAYOUT_CPUS); \
	$(MAKE) -k dump-spares step-early step-floorplan step-layout step-clocks step-flat-timing \
		step-equivalence step-frozen step-bench CPUS=$(CI_LAYOUT_CPUS); layout=$$?; \
	wait; cat $(CI_DIR)/function.log; \
	[ $$layout -eq 0 ] || exit 1; \
	exit $$(cat $(CI_DIR)/function.status)

ci-function: $(foreach level,$(CI_LEVELS),ci-function-$(level))
ci-early: $(foreach level,$(CI_LEVELS),ci-early-$(level))
ci-floorplan: $(foreach level,$(CI_LEVELS),ci-floorplan-$(level))
ci-layout: $(foreach level,$(CI_LEVELS),ci-layout-$(level))

# Sign-off command on the sources, and on the placed constraints and taps
ci-function-%:
	$(PINNED) $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --only $(RELEASED_CHECKS) --out build/signoff_ci/$*

ci-early-%:
	$(PINNED) $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_CORES) --early build/$*/5_dplace.def

# Own checks of the placed floorplan and of the newest layout
ci-floorplan-%:
	mkdir -p $(CI_DIR)
	DESIGN=$* FLOORPLAN_DEF=build/$*/5_dplace.def $(PINNED) $(OPENROAD) scripts/check_floorplan.tcl \
		> $(CI_DIR)/floorplan_$*.log 2>&1; status=$$?; \
	grep -E '^(PASS|OPEN|FAIL|NOTE|Floorplan check|Error)' $(CI_DIR)/floorplan_$*.log; exit $$status

ci-layout-%:
	mkdir -p $(CI_DIR)
	layout=$$(echo $(call last_layout,$*) | cut -d' ' -f1); \
	DESIGN=$* LAYOUT_DEF=$$layout TIMING_REPORTS="$(call timing_reports,$$layout)" \
		DRC_REPORT=$$(ls build/$*/reports/*droute_drc.rpt 2>/dev/null | head -1) \
		$(PINNED) $(OPENROAD) scripts/check_layout.tcl > $(CI_DIR)/layout_$*.log 2>&1; status=$$?; \
	grep -E '^(PASS|OPEN|FAIL|NOTE|Layout check|Error)' $(CI_DIR)/layout_$*.log; exit $$status

# The ECO lane's layout against the same layout check as the frozen one
ci-layout-eco:
	mkdir -p $(CI_DIR)
	DESIGN=pic_lane LAYOUT_DEF=$(ECO_LANE)/final.def \
		TIMING_REPORTS="$(ECO_LANE)/reports/final_*_setup.txt $(ECO_LANE)/reports/final_*_hold.txt" \
		DRC_REPORT=$(ECO_LANE)/reports/eco_droute_drc.rpt \
		$(PINNED) $(OPENROAD) scripts/check_layout.tcl > $(CI_DIR)/layout_pic_lane_eco.log 2>&1; status=$$?; \
	grep -E '^(PASS|OPEN|FAIL|NOTE|Layout check|Error)' $(CI_DIR)/layout_pic_lane_eco.log; exit $$status

# Whole sign-off of the shipping release 2.4: every level rebuilt to GDS, release 1.3's layouts first since releases
# 2.0 and 2.4 take their pins, then release 2.0's, release 2.1's top, which release 2.4 keeps, and release 2.4's lane;
# then the command on release 2.4's lane and top, lane first, and the project's own checks of both, with the spare
# table of the top. Every step runs, and the target fails if any did.
SHIPPING_CONFIGURATIONS := pic_lane_step pic_top_step

signoff:
	$(MAKE) -k $(CI_FLOW) eco-lane eco-timing fix-top v2-flow dump-top step-top; \
	status=$$?; \
	for configuration in $(SHIPPING_CONFIGURATIONS); do \
		$(PINNED) $(SIGNOFF) run signoff/$$configuration.toml -j $(SIGNOFF_CORES) || status=1; \
	done; \
	$(MAKE) -k step-own-checks dump-spares || status=1; \
	exit $$status

# The configurations kept as history (releases 1.0 to 2.3), rebuilt and judged as each was released, and the fix's
# runs on release 1.3's sources
HISTORY_CONFIGURATIONS := pic_lane pic_top pic_lane_eco pic_top_eco pic_top_fix pic_lane_v2 pic_top_v2 pic_top_dump \
	pic_lane_mark pic_top_mark pic_lane_blocks pic_top_blocks

signoff-history:
	$(MAKE) -k $(CI_FLOW) eco-lane eco-timing eco-top-gds fix-top v2-flow dump-top mark-top blocks-top; \
	status=$$?; \
	for configuration in $(HISTORY_CONFIGURATIONS); do \
		$(PINNED) $(SIGNOFF) run signoff/$$configuration.toml -j $(SIGNOFF_CORES) || status=1; \
	done; \
	$(MAKE) -k ci-floorplan ci-layout ci-layout-eco equivalence eco-equivalence clocks eco-clocks flat-timing \
		eco-top scan-shift reset-x eco-sims fix-checks fix-equivalence fix-sims history-bench v2-flat-timing \
		v2-own-checks v2-early dump-own-checks fix-bench mark-own-checks mark-early blocks-own-checks blocks-early \
		|| status=1; \
	exit $$status
