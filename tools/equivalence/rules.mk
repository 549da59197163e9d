# Equivalence of each level's last layout with its RTL, by eqcheck
#
# The reference is gatesyn's word-level print of the RTL and the candidate the netlist of the newest layout that the
# flow wrote (last_layout, from the CI make file). The scan outputs are taken off both, and scan_en is held at 0 in the
# job, because scan is wired only in the layout. Synthesis's stages go in as hints. eqcheck refuses a path through a
# symbolic link and inputs in its own folder, so it runs in the real folder with its inputs in in/.

EQUIVALENCE = eqcheck
EQUIVALENCE_REFERENCE = gatesyn ref
NETLIST_WRITER = openroad -no_splash -exit
EQUIVALENCE_DIR = build/equivalence
CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_TYPICAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_TT_1p8V_25C.lib)

.PHONY: equivalence equivalence-pic_lane equivalence-pic_top

equivalence: equivalence-pic_lane equivalence-pic_top

# $(1) level, $(2) libraries beside the cells, $(3) further options of the reference
define prove
rm -rf $(EQUIVALENCE_DIR)/$(1)
mkdir -p $(EQUIVALENCE_DIR)/$(1)/in
layout=$$(echo $(call last_layout,$(1)) | cut -d' ' -f1); \
test -n "$$layout" || { echo "$(1): no layout to compare"; exit 1; }; \
echo "$(1): $$layout against the RTL"; \
DESIGN=$(1) LAYOUT_DEF=$$layout NETLIST=$(EQUIVALENCE_DIR)/$(1)/in/net.v $(PINNED) $(NETLIST_WRITER) \
	scripts/write_netlist.tcl > $(EQUIVALENCE_DIR)/$(1)/netlist.log 2>&1 \
	|| { tail -20 $(EQUIVALENCE_DIR)/$(1)/netlist.log; exit 1; }
TMPDIR=/tmp $(PINNED) $(EQUIVALENCE_REFERENCE) --top $(1) --lib $(CELL_LIB) $(foreach lib,$(2),--lib $(lib)) $(3) \
	--remove-port scan_out --findings $(EQUIVALENCE_DIR)/$(1)/in/findings.txt -o $(EQUIVALENCE_DIR)/$(1)/in/ref.v \
	$(RTL) > $(EQUIVALENCE_DIR)/$(1)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/$(1)/reference.log; exit 1; }
cp -r build/$(1)/synth_stages $(EQUIVALENCE_DIR)/$(1)/in/stages
cp $(CELL_LIB) $(EQUIVALENCE_DIR)/$(1)/in/cells.lib
$(foreach lib,$(2),cp $(lib) $(EQUIVALENCE_DIR)/$(1)/in/$(patsubst %_TT_1p8V_25C.lib,%.lib,$(notdir $(lib)));)
cp $(firstword $(wildcard tools/equivalence/$(1)$(EQUIVALENCE_RELEASE).yaml) tools/equivalence/$(1).yaml) \
	$(EQUIVALENCE_DIR)/$(1)/job.yaml
cd "$$(realpath $(EQUIVALENCE_DIR)/$(1))" && $(PINNED) $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
status=$$?; grep -h 'Verdict' run.log || tail -5 run.log; exit $$status
endef

equivalence-pic_lane:
	$(call prove,pic_lane,,)

equivalence-pic_top:
	$(call prove,pic_top,$(SRAM_TYPICAL_LIBS),--blackbox pic_lane)
