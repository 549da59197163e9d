# Release 2.0: both levels laid out again from synthesis, from release 1.3's shipping sources (the isolated-pixel lane
# and the top with the deframer fix), with the shorter clock tree and the spare cells
#
# The stage rules of the main make file run unchanged in build/v2, which links the project's scripts and make files,
# takes the fixed copy of the sources as its rtl, model and tb, and calls itself build, as build/eco and build/fix do.
# The stage scripts read LAYOUT_RELEASE for what release 2.0 does differently, and the top's stages take the SRAM
# corner factors from the floorplan on.

V2 := build/v2
V2_LINKS := Makefile ci.mk sims.mk eco.mk fix.mk v2.mk flow constraints tools scripts signoff designs eco tests doc
V2_SOURCES := rtl model tb
V2_ENV := LAYOUT_RELEASE=2 SRAM_CORNER_FACTORS=1
V2_MAKE = $(V2_ENV) $(MAKE) -C $(V2) -f Makefile

.PHONY: v2-links v2-flow v2-lane v2-top v2-checks v2-timing v2-clocks v2-flat-timing v2-floorplan v2-layout \
	v2-equivalence v2-sims v2-views v2-spares v2-clock-stages v2-sram-margins

v2-links: $(FIX_SRC)/patched
	mkdir -p $(V2)
	for link in $(V2_LINKS); do ln -sfn $(CURDIR)/$$link $(V2)/$$link; done
	for link in $(V2_SOURCES); do ln -sfn $(CURDIR)/$(FIX_SRC)/$$link $(V2)/$$link; done
	ln -sfn $(CURDIR)/$(V2) $(V2)/build

v2-flow: v2-lane v2-top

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
	$(V2_MAKE) ci-floorplan FROZEN_LAYOUTS=$(CURDIR)/$(V2_FROZEN)

v2-layout: v2-timing
	$(V2_MAKE) ci-layout

v2-equivalence: v2-links
	$(V2_MAKE) equivalence

v2-sims: v2-links
	$(V2_MAKE) scan-shift reset-x

v2-views: v2-links
	$(V2_MAKE) views-levels

# Release 1.3's layouts, against which the frozen floorplan of release 2.0 is checked: the ECO lane and the fixed top
V2_FROZEN := $(V2)/frozen

v2-clock-stages: v2-links
	$(V2_MAKE) clock-stages
