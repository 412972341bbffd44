# ============================================================================
# eco1.mk  ECO 1 sources, synthesis and layout on both released databases
# ============================================================================

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src

.PHONY: eco1-source

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The released RTL, bench and model stay as they are. ECO 1 applies its
# patches to a copy, which the ECO's synthesis and sign-off read.
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED  := $(RTL) $(sort $(wildcard tb/*.sv)) model/ptm_model.py

$(eval $(call content_stamp_in,$(ECO1_DIR),source,$(ECO1_COPIED) $(ECO1_PATCHES)))

$(ECO1_SRC)/applied: $(ECO1_DIR)/source.hash
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	cp $< $@

eco1-source: $(ECO1_SRC)/applied
