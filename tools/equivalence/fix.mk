# Equivalence of the fixed top with the fixed RTL, by eqcheck, as for the frozen top
#
# FIX_PROOF picks the candidate: the netlist of the fix's routed layout (layout) or that of its synthesis
# (synthesis). The reference is gatesyn's print of the fixed RTL, the hints are the stages of its synthesis, and the
# job is the frozen top's.

FIX_EQUIVALENCE_DIR = $(FIX)/equivalence/$(FIX_PROOF)
FIX_PROOF ?= layout
FIX_PROOF_SOURCE = $(if $(filter layout,$(FIX_PROOF)),LAYOUT_DEF=$(TOP)/final.def,SOURCE_NETLIST=$(TOP)/synth.v)

.PHONY: fix-equivalence

fix-equivalence: $(FIX_TOP)/synth.v $(FIX_SRC)/patched $(if $(filter layout,$(FIX_PROOF)),$(FIX_TOP)/final.def) \
		| fix-links
	rm -rf $(FIX_EQUIVALENCE_DIR)
	mkdir -p $(FIX_EQUIVALENCE_DIR)/in
	@echo "pic_top: the fix's $(FIX_PROOF) netlist against the fixed RTL"
	cd $(FIX) && DESIGN=pic_top $(FIX_PROOF_SOURCE) NETLIST=$(CURDIR)/$(FIX_EQUIVALENCE_DIR)/in/net.v $(PINNED) \
		$(NETLIST_WRITER) scripts/write_netlist.tcl > $(CURDIR)/$(FIX_EQUIVALENCE_DIR)/netlist.log 2>&1 \
		|| { tail -20 $(CURDIR)/$(FIX_EQUIVALENCE_DIR)/netlist.log; exit 1; }
	TMPDIR=/tmp $(PINNED) $(EQUIVALENCE_REFERENCE) --top pic_top --lib $(CELL_LIB) \
		$(foreach lib,$(SRAM_TYPICAL_LIBS),--lib $(lib)) --blackbox pic_lane --remove-port scan_out \
		--findings $(FIX_EQUIVALENCE_DIR)/in/findings.txt -o $(FIX_EQUIVALENCE_DIR)/in/ref.v \
		$$(ls $(FIX_SRC)/rtl/*.sv) > $(FIX_EQUIVALENCE_DIR)/reference.log 2>&1 \
		|| { tail -20 $(FIX_EQUIVALENCE_DIR)/reference.log; exit 1; }
	cp -r $(FIX_TOP)/synth_stages $(FIX_EQUIVALENCE_DIR)/in/stages
	cp $(CELL_LIB) $(FIX_EQUIVALENCE_DIR)/in/cells.lib
	$(foreach lib,$(SRAM_TYPICAL_LIBS),\
		cp $(lib) $(FIX_EQUIVALENCE_DIR)/in/$(patsubst %_TT_1p8V_25C.lib,%.lib,$(notdir $(lib)));)
	cp tools/equivalence/pic_top.yaml $(FIX_EQUIVALENCE_DIR)/job.yaml
	cd "$$(realpath $(FIX_EQUIVALENCE_DIR))" && $(PINNED) $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	status=$$?; grep -h 'Verdict' run.log || tail -5 run.log; exit $$status
