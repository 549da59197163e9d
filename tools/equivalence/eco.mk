# Equivalence of the ECO lane's final netlist with the patched RTL, by eqcheck, as for the frozen lane
#
# The reference is gatesyn's print of the patched RTL, and the hints are the stages of the patched RTL's synthesis.
# The job is the frozen lane's.

ECO_EQUIVALENCE_DIR = $(ECO)/equivalence

.PHONY: eco-equivalence

eco-equivalence: $(ECO_LANE)/final.def $(ECO_LANE)/synth.v $(ECO_SRC)/patched
	rm -rf $(ECO_EQUIVALENCE_DIR)
	mkdir -p $(ECO_EQUIVALENCE_DIR)/in
	DESIGN=pic_lane LAYOUT_DEF=$(ECO_LANE)/final.def NETLIST=$(ECO_EQUIVALENCE_DIR)/in/net.v $(PINNED) \
		$(NETLIST_WRITER) scripts/write_netlist.tcl > $(ECO_EQUIVALENCE_DIR)/netlist.log 2>&1 \
		|| { tail -20 $(ECO_EQUIVALENCE_DIR)/netlist.log; exit 1; }
	TMPDIR=/tmp $(PINNED) $(EQUIVALENCE_REFERENCE) --top pic_lane --lib $(CELL_LIB) --remove-port scan_out \
		--findings $(ECO_EQUIVALENCE_DIR)/in/findings.txt -o $(ECO_EQUIVALENCE_DIR)/in/ref.v \
		$$(ls $(ECO_SRC)/rtl/*.sv) > $(ECO_EQUIVALENCE_DIR)/reference.log 2>&1 \
		|| { tail -20 $(ECO_EQUIVALENCE_DIR)/reference.log; exit 1; }
	cp -r $(ECO_LANE)/synth_stages $(ECO_EQUIVALENCE_DIR)/in/stages
	cp $(CELL_LIB) $(ECO_EQUIVALENCE_DIR)/in/cells.lib
	cp tools/equivalence/pic_lane.yaml $(ECO_EQUIVALENCE_DIR)/job.yaml
	cd "$$(realpath $(ECO_EQUIVALENCE_DIR))" && $(PINNED) $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	status=$$?; grep -h 'Verdict' run.log || tail -5 run.log; exit $$status
