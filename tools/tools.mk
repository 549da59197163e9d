# How each step calls its tool: synthesis gatesyn, layout laypnr (with OpenROAD for pictures), simulation poppy,
# equivalence eqcheck. Every run takes THREADS threads on the cores in CPUS. Each macro is one shell command, so
# that a stage can run it only when its inputs have changed.

THREADS ?= 4
CPUS ?= 0-3
PINNED = taskset -c $(CPUS)

SYNTHESIS = gatesyn
LAYOUT = laypnr
PICTURE = openroad
LAYOUT_HOOK = tools/layout_hook.tcl

# $(1) level, $(2) netlist, $(3) script if not tools/synth.tcl; MACRO_LIBS, MACRO_LEFS, BLACKBOXES and RTL come from the
# caller
synthesize = mkdir -p build/$(1)/logs && \
	{ DESIGN=$(1) NETLIST=$(2) THREADS=$(THREADS) TMPDIR=/tmp $(PINNED) $(SYNTHESIS) \
	--run-record build/$(1)/logs/synth.json $(or $(3),tools/synth.tcl) > build/$(1)/logs/synth.log 2>&1 \
	|| { tail -30 build/$(1)/logs/synth.log; exit 1; }; } && \
	grep -E 'FLOW-040|^(cells|registers|area|worst slack|total negative slack) ' build/$(1)/logs/synth.log

# $(1) level, $(2) script, $(3) log name, $(4) further variables for the script
layout = mkdir -p build/$(1)/logs && \
	{ $(4) DESIGN=$(1) LAYOUT_HOOK=$(LAYOUT_HOOK) TMPDIR=/tmp $(PINNED) $(LAYOUT) -threads $(THREADS) -no_splash -exit \
	-log build/$(1)/logs/$(3).log $(2) > /dev/null 2>&1 || { tail -30 build/$(1)/logs/$(3).log; exit 1; }; }

# The same for a check, whose report is printed and whose failure stops make
check = mkdir -p build/$(1)/logs && \
	{ $(4) DESIGN=$(1) LAYOUT_HOOK=$(LAYOUT_HOOK) TMPDIR=/tmp $(PINNED) $(LAYOUT) -threads $(THREADS) -no_splash -exit \
	-log build/$(1)/logs/$(3).log $(2) > /dev/null 2>&1; status=$$?; \
	grep -v -E '^(\[|read |wrote |generated-by)' build/$(1)/logs/$(3).log; exit $$status; }

# $(1) level, $(2) DEF, $(3) picture
picture = mkdir -p build/$(1)/logs && \
	{ DESIGN=$(1) PICTURE_DEF=$(2) PICTURE_FILE=$(3) QT_QPA_PLATFORM=offscreen $(PINNED) $(PICTURE) -no_splash -exit \
	flow/picture.tcl > build/$(1)/logs/$(basename $(notdir $(3)))_picture.log 2>&1 \
	|| { tail -20 build/$(1)/logs/$(basename $(notdir $(3)))_picture.log; exit 1; }; }
