# Isolated-pixel ECO of the lane partition
#
# The frozen sources and scripts stay as they are, so that the rules above still rebuild the frozen layouts. The
# ECO's changes to the RTL, the model and the testbench are patches in eco/, applied to a copy in build/eco/src,
# which the ECO's sign-off configurations name.

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_CHECKS ?= lock,design,bench,coverage,mutants
ECO_LEVELS := pic_lane pic_top

.PHONY: eco-src eco-function $(foreach level,$(ECO_LEVELS),eco-function-$(level))

# Patched copy of the sources
eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(RTL) $(wildcard model/*.sv tb/*.sv tb/*/*.sv tb/*/*.v) $(ECO_PATCHES) FORCE
	$(call hashed,eco,src,rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl model tb $(ECO_SRC)/ && \
		for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done && \
		sha256sum $(filter-out FORCE,$^) > $@)

# Sign-off command on the patched sources
eco-function: $(foreach level,$(ECO_LEVELS),eco-function-$(level))

$(foreach level,$(ECO_LEVELS),eco-function-$(level)): eco-function-%: $(ECO_SRC)/patched
	$(PINNED) $(SIGNOFF) run signoff/$*_eco.toml -j $(SIGNOFF_CORES) --only $(ECO_CHECKS) --out $(ECO)/signoff_function/$*

