# ============================================================================
# mask.mk : channel mask of release 3.1 on release 3.0's layout
# ============================================================================

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------

# rtl/ and tb/ stay as released, so that make rebuilds the base. The change
# lives in two patches that are applied to copies of both folders, which
# the design descriptions designs/*_mask.json name.
MASK_SRC     := $(BUILD)/mask_src
MASK_PATCHES := eco/channel_mask_rtl.patch eco/channel_mask_tb.patch
MASK_READY   := $(MASK_SRC)/applied

.PHONY: mask-src mask-synth

$(MASK_SRC)/inputs.sha: FORCE
	$(call stamp,$(MASK_PATCHES) $(sort $(wildcard rtl/*.v tb/*.sv tb/*/*.v)))

$(MASK_READY): $(MASK_SRC)/inputs.sha
	@rm -rf $(MASK_SRC)/rtl $(MASK_SRC)/tb $@
	@cp -r rtl tb $(MASK_SRC)/
	@for patch in $(MASK_PATCHES); do \
	    patch -s -p1 -d $(MASK_SRC) < $$patch || { echo "mask: $$patch does not apply"; exit 1; }; \
	done
	@find $(MASK_SRC) -name '*.orig' -delete
	@touch $@
	@echo "mask: patched copies in $(MASK_SRC)"

mask-src: $(MASK_READY)

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

# The same script and constraints as the base, on the patched RTL. Its
# netlist gives the cones that the stage copies, and the sign-off compares
# the finished layout with it.
MASK_DIR       := $(DESIGN_BUILD)/mask
MASK_SYNTH     := $(MASK_DIR)/synth
MASK_JSON      := designs/$(DESIGN)_mask.json
MASK_RTL_FILES := $(shell tclsh scripts/design_files.tcl $(MASK_JSON) files 2>/dev/null)
MASK_NETLIST   := $(MASK_SYNTH)/$(DESIGN).v

$(MASK_SYNTH)/inputs.sha $(MASK_NETLIST): RTL_FILES := $(MASK_RTL_FILES)
$(MASK_SYNTH)/inputs.sha: $(MASK_READY)

$(eval $(call synthesis_rules,$(MASK_SYNTH),$(DESIGN),$(if $(filter rxbf,$(DESIGN)),$(DESIGN_LANES)),0))

mask-synth: $(MASK_NETLIST)
