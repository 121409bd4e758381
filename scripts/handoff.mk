# ============================================================================
# handoff.mk : the block's views for chip integration
# ============================================================================

# Hand-off views: GDS, netlist, parasitics, abstract, a timing model for
# each corner and the constraints of each mode as the timer reads them
HANDOFF_DIR := $(BUILD)/handoff
FINAL       := $(PNR_DIR)/$(DESIGN)_final

# handoff_session LOG, LIBS, SDC, MODEL, LEF, SDC_OUT
define handoff_session
env HANDOFF_DB=$(FINAL).odb HANDOFF_SPEF=$(FINAL).spef HANDOFF_LIBS="$(2)" HANDOFF_SDC=$(3) \
    HANDOFF_MODEL=$(4) HANDOFF_LEF=$(5) HANDOFF_SDC_OUT=$(6) \
    $(call run_router,scripts/write_handoff.tcl,$(HANDOFF_DIR)/$(1).log) \
    || { tail -20 $(HANDOFF_DIR)/$(1).log; exit 1; }
endef

handoff: finish
	@mkdir -p $(HANDOFF_DIR)
	@cp $(FINAL).gds $(FINAL).v $(FINAL).spef $(HANDOFF_DIR)/
	@$(call handoff_session,slow,$(LIB_SLOW),$(FUNC_SDC),$(HANDOFF_DIR)/$(DESIGN)_slow_1p08V_125C.lib,$(HANDOFF_DIR)/$(DESIGN).lef,$(HANDOFF_DIR)/$(DESIGN)_func.sdc)
	@$(call handoff_session,typ,$(LIB_TYP),$(FUNC_SDC),$(HANDOFF_DIR)/$(DESIGN)_typ_1p20V_25C.lib,,)
	@$(call handoff_session,fast,$(LIB_FAST),$(FUNC_SDC),$(HANDOFF_DIR)/$(DESIGN)_fast_1p32V_m40C.lib,,)
	@$(call handoff_session,shift,$(LIB_SLOW),$(SHIFT_SDC),,,$(HANDOFF_DIR)/$(DESIGN)_shift.sdc)
	@ls $(HANDOFF_DIR) | grep -v '\.log$$' | sed 's|^|handoff: |'
