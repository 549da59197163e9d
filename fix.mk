# Functional ECO of the top: the deframer when cut lines meet the flush
#
# The released top's sources and scripts stay as they are. The fix's changes to the model, the RTL and the
# testbench are patches in eco/fix, applied after the isolated-pixel patches to a copy of their own in
# build/fix/src, which the fix's sign-off configurations name.

FIX := build/fix
FIX_SRC := $(FIX)/src
FIX_PATCHES := $(wildcard eco/fix/model.patch eco/fix/rtl.patch eco/fix/tb.patch)

.PHONY: fix-src
fix-src: $(FIX_SRC)/patched

$(FIX_SRC)/patched: $(ECO_SRC)/patched $(FIX_PATCHES) FORCE
	$(call hashed,fix,src,rm -rf $(FIX_SRC) && mkdir -p $(FIX_SRC) && \
		cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(FIX_SRC)/ && \
		for patch in $(FIX_PATCHES); do patch -s -p1 -d $(FIX_SRC) < $$patch || exit 1; done && \
		sha256sum $(filter-out FORCE,$^) > $@)
