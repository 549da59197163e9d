# Scan shift through every chain of both placed levels, the four-state reset simulation of the top, and the proofs
# of the mutants that change no output

include tools/sims.mk

export PDK_ROOT ?= /opt/pdk

SIMS := build/sims
SRAM_MODELS := tb/macros/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/macros/sky130_sram_1kbyte_1rw1r_32x256_8.v

# Netlists and chain tables of the placed levels
LANE_DATABASE ?= build/pic_lane/final.odb
TOP_DATABASE ?= build/pic_top/final.odb

$(SIMS)/pic_lane.v $(SIMS)/pic_lane.chains &: $(LANE_DATABASE) scripts/scan_shift/export.tcl
	$(call export_netlist,pic_lane,$(LANE_DATABASE),$(SIMS))

$(SIMS)/pic_top.v $(SIMS)/pic_top.chains &: $(TOP_DATABASE) $(SIMS)/pic_lane.chains scripts/scan_shift/export.tcl
	$(call export_netlist,pic_top,$(TOP_DATABASE),$(SIMS))

# Scan shift. The netlists and databases can be pointed at broken copies, to see the check fail.
SCAN_LANE_NETLIST ?= $(SIMS)/pic_lane.v
SCAN_TOP_NETLIST ?= $(SIMS)/pic_top.v
SCAN_CHECK := tb/scan/scan_shift_check.sv

.PHONY: scan-shift scan-shift-lane scan-shift-top

scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane: $(SCAN_LANE_NETLIST) $(SIMS)/pic_lane.chains
	$(call simulate,pic_lane_scan_tb,$(SCAN_LANE_NETLIST) $(SCAN_CHECK) tb/scan/pic_lane_scan_tb.sv \
		+chains=$(SIMS)/pic_lane.chains,$(SIMS)/logs/scan_pic_lane.log)
	grep 'SCAN SHIFT PASS' $(SIMS)/logs/scan_pic_lane.log

scan-shift-top: $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST) $(SIMS)/pic_top.chains
	$(call simulate,pic_top_scan_tb,$(SRAM_MODELS) $(SCAN_LANE_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_CHECK) \
		tb/scan/pic_top_scan_tb.sv +chains=$(SIMS)/pic_top.chains,$(SIMS)/logs/scan_pic_top.log)
	grep 'SCAN SHIFT PASS' $(SIMS)/logs/scan_pic_top.log

# Reset from an unknown start: the RTL and the placed netlist, in four states and from random two-state starts.
# Every run must pass and leave the signature of the four-state RTL run, because nothing after reset may depend on
# the start state. RESET_RTL can name a broken copy of the RTL.
RESET_RTL ?= $(sort $(wildcard rtl/*.sv))
RESET_BENCH := tb/reset/pic_reset_x_tb.sv
RESET_RTL_SOURCES := $(SRAM_MODELS) $(RESET_RTL) $(RESET_BENCH)
RESET_NETLISTS := $(SIMS)/pic_lane.v $(SIMS)/pic_top.v
RESET_NETLIST_SOURCES := $(SRAM_MODELS) $(RESET_NETLISTS) $(RESET_BENCH)
RTL_SEEDS := 1 2 3 4 5 6 7 8
NETLIST_SEEDS := 1 2
RESET_RUNS := rtl $(foreach seed,$(RTL_SEEDS),rtl-random$(seed)) netlist $(foreach seed,$(NETLIST_SEEDS),netlist-random$(seed))

# $(1) run, $(2) sources and options, $(3) prerequisites
define reset_run
.PHONY: reset-x-$(1)
reset-x-$(1): $(3)
	$$(call simulate,pic_reset_x_tb,$(2),$(SIMS)/logs/reset_$(1).log)
endef

$(eval $(call reset_run,rtl,$(RESET_RTL_SOURCES)))
$(foreach seed,$(RTL_SEEDS),$(eval $(call reset_run,rtl-random$(seed),$(call two_state,$(seed)) $(RESET_RTL_SOURCES))))
$(eval $(call reset_run,netlist,$(RESET_NETLIST_SOURCES),$(RESET_NETLISTS)))
$(foreach seed,$(NETLIST_SEEDS),$(eval $(call reset_run,netlist-random$(seed),$(call two_state,$(seed)) \
	$(RESET_NETLIST_SOURCES),$(RESET_NETLISTS))))

.PHONY: reset-x
reset-x: $(foreach run,$(RESET_RUNS),reset-x-$(run))
	@reference=$$(sed -n 's/^SIGNATURE //p' $(SIMS)/logs/reset_rtl.log); \
	for run in $(RESET_RUNS); do \
		log=$(SIMS)/logs/reset_$$run.log; \
		signature=$$(sed -n 's/^SIGNATURE //p' $$log); \
		grep -q 'RESET X PASS' $$log || { echo "$$log: no pass"; exit 1; }; \
		[ -n "$$signature" ] && [ "$$signature" = "$$reference" ] \
			|| { echo "$$log: signature $$signature against $$reference"; exit 1; }; \
		echo "$$run: $$(sed -n 's/^RESET X PASS: //p' $$log), signature $$signature"; \
	done

# Proofs that the surviving mutants which no test can reach change no output. Each task must end in PASS, and the
# tasks that hold the same checks to looser inputs must end in FAIL. The open tasks, the halves on the top of the
# split proofs of the line-mark and first-beat mutants, were still undecided after 45 minutes each (run R13); they are
# run apart and must end in PASS too. So must mark_window, the deframer-alone half of the line-mark rule after a
# further split at the window outputs, whose rule allows an end next to any line that is not a line mark, as the
# stricter rule of run R13 is false on the released deframer (mark-window-trace below).
#
# PROOF_SOURCES names the tree whose tb/formal and RTL are read. By default that is the shipping sources, the copy with
# the deframer fix, which is patched first. PROOF_SOURCES=. reads the released tree, and eco-mutant-proofs the ECO's
# patched copy, both with the released deframer. PROOF_LIMIT stops each task after that many seconds, which then ends
# with no status and fails.
FIX_PROOF_SOURCES := build/fix/src
PROOF_SOURCES ?= $(FIX_PROOF_SOURCES)
PROOFS ?= build/proofs
PROOF_PATCHED := $(if $(filter .,$(PROOF_SOURCES)),,$(PROOF_SOURCES)/patched)
PROOF_LIMIT ?=
PROOF_TASKS := settings_load end_delay window_inside take_lost end_after mark_encoder first_encoder \
	mark_front first_window first_front end_queue
PROOF_FAILS := end_delay_short window_inside_alone take_mark_alone end_after_alone mark_alone first_alone \
	mark_head_loose first_head_loose \
	mark_window_loose mark_front_loose first_window_loose first_front_loose end_queue_loose
PROOF_OPEN := mark_head first_on_head first_check_head mark_window

# On the fixed deframer a stopped flush holds the end queue for a cycle, and end_queue proves a bound of 2,559 cycles
# there instead of 2,049; end-queue-trace shows the old bound broken. The sequence that breaks the stricter line-mark
# rule on the released deframer passes it on the fixed one, and no sequence that breaks it there is known.
ifeq ($(PROOF_SOURCES),$(FIX_PROOF_SOURCES))
PROOF_TRACES := mark-window-trace end-queue-trace
MARK_WINDOW_STRICT := PASS
else
PROOF_TRACES := mark-window-trace
MARK_WINDOW_STRICT := FAIL
endif

# $(1) task, $(2) status it must end in
define mutant_proof
.PHONY: mutant-proof-$(1)
mutant-proof-$(1): $(PROOF_PATCHED)
	@mkdir -p $(PROOFS)
	@cd $(PROOF_SOURCES)/tb/formal && start=$$$$(date +%s) && \
		$(if $(PROOF_LIMIT),timeout -s INT -k 60 $(PROOF_LIMIT)) taskset -c $(CPUS) \
		sby -f -d $(CURDIR)/$(PROOFS)/$(1) mutants.sby $(1) > $(CURDIR)/$(PROOFS)/$(1).log 2>&1; \
	status=$$$$(cut -d' ' -f1 $(CURDIR)/$(PROOFS)/$(1)/status 2>/dev/null); \
	echo "$(1): $$$${status:-no status} ($$$$(( $$$$(date +%s) - start )) s)"; [ "$$$$status" = "$(2)" ]
endef

$(foreach task,$(PROOF_TASKS) $(PROOF_OPEN),$(eval $(call mutant_proof,$(task),PASS)))
$(foreach task,$(PROOF_FAILS),$(eval $(call mutant_proof,$(task),FAIL)))

.PHONY: mutant-proofs mutant-proofs-open
mutant-proofs: $(foreach task,$(PROOF_TASKS) $(PROOF_FAILS),mutant-proof-$(task)) $(PROOF_TRACES)
mutant-proofs-open: $(foreach task,$(PROOF_OPEN),mutant-proof-$(task))

# The stricter line-mark rule on the window outputs, which allowed an end next to a checked beat 0 only on the
# centre-start line, is false on the released deframer: a fixed input sequence breaks it on a deframer alone in cycle
# 2,585. There that simulation must end in the rule's assertion, and on the fixed deframer it must pass. The same
# sequence must pass the rule as mark_window now asserts it on either.
MARK_WINDOW_TRACE := mark_window_trace.sv clock_gate_model.sv window_front.sv mark_end_window.sv \
	../../rtl/pic_clock_gate.sv ../../rtl/pic_deframer.sv
trace_sim = cd $(PROOF_SOURCES)/tb/formal && taskset -c $(CPUS) yosys -q -l $(CURDIR)/$(PROOFS)/$(1).log \
	-p "read_slang --top $(2) $(3); prep; async2sync; chformal -lower; setundef -zero -init; sim -clock clk -n $(4) \
	-assert" > /dev/null 2>&1
mark_window_sim = $(call trace_sim,$(1),mark_window_trace,$(MARK_WINDOW_TRACE) $(2),2700)

.PHONY: mark-window-trace end-queue-trace
mark-window-trace: $(PROOF_PATCHED)
	@mkdir -p $(PROOFS)
ifeq ($(MARK_WINDOW_STRICT),FAIL)
	@if ! ($(call mark_window_sim,mark_window_strict,mark_window_strict.sv)) && \
		grep -q "mark_end_window.sv.* failed" $(CURDIR)/$(PROOFS)/mark_window_strict.log; then \
		echo "mark_window_strict: FAIL"; else echo "mark_window_strict: no failure"; exit 1; fi
else
	@if $(call mark_window_sim,mark_window_strict,mark_window_strict.sv); then echo "mark_window_strict: PASS"; \
	else echo "mark_window_strict: FAIL"; exit 1; fi
endif
	@if $(call mark_window_sim,mark_window_trace,mark_window_deframer.sv); then echo "mark_window_trace: PASS"; \
	else echo "mark_window_trace: FAIL"; exit 1; fi

# On the fixed deframer a fixed input sequence keeps a queued end 2,556 cycles after the last short stripe: it must
# break the released drain bound of 2,049 cycles, and pass the bound that end_queue proves.
END_QUEUE_TRACE := end_queue_trace.sv clock_gate_model.sv end_queue_drain.sv ../../rtl/pic_clock_gate.sv \
	../../rtl/pic_deframer.sv
end_queue_sim = $(call trace_sim,$(1),end_queue_trace,$(END_QUEUE_TRACE) $(2),7800)

end-queue-trace: $(PROOF_PATCHED)
	@mkdir -p $(PROOFS)
	@if ! ($(call end_queue_sim,end_queue_released,end_queue_released.sv)) && \
		grep -q "end_queue_drain.sv.* failed" $(CURDIR)/$(PROOFS)/end_queue_released.log; then \
		echo "end_queue_released: FAIL"; else echo "end_queue_released: no failure"; exit 1; fi
	@if $(call end_queue_sim,end_queue_trace,end_queue_deframer.sv); then echo "end_queue_trace: PASS"; \
	else echo "end_queue_trace: FAIL"; exit 1; fi

.PHONY: eco-mutant-proofs
eco-mutant-proofs: eco-src
	$(MAKE) mutant-proofs PROOF_SOURCES=$(ECO_SRC) PROOFS=$(ECO)/proofs
