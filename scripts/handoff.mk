# ============================================================================
# handoff.mk : the block's views for chip integration
# ============================================================================

HANDOFF_DIR  := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
VIEWS_DIR    := views
FINAL        := $(PNR_DIR)/$(DESIGN)_final

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The flow's corner names, the Liberty corner of each and its libraries
HANDOFF_CORNERS := slow typical fast

slow_corner    := slow_1p08V_125C
typical_corner := typ_1p20V_25C
fast_corner    := fast_1p32V_m40C

slow_libs    := $(LIB_SLOW)
typical_libs := $(LIB_TYP)
fast_libs    := $(LIB_FAST)

HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$($(corner)_corner).lib)
HANDOFF_SPEFS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$($(corner)_corner).spef)
HANDOFF_FILES  := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef \
                  $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_pg.v \
                  $(HANDOFF_MODELS) $(HANDOFF_SPEFS) \
                  $(HANDOFF_DIR)/$(DESIGN)_func.sdc $(HANDOFF_DIR)/$(DESIGN)_shift.sdc

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# handoff_session LOG, SETTINGS: one router session on the finished database
define handoff_session
mkdir -p $(HANDOFF_WORK) && env HANDOFF_DB=$(FINAL).odb $(2) \
    $(call run_router,scripts/write_handoff.tcl,$(HANDOFF_WORK)/$(1).log) \
    || { tail -20 $(HANDOFF_WORK)/$(1).log; exit 1; }
endef

handoff: $(HANDOFF_FILES)
	@ls $(HANDOFF_FILES) | sed 's|^|handoff: |'

$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL).gds
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(FINAL).v
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN)_pg.v &: $(FINAL).odb scripts/write_handoff.tcl
	@echo "handoff: abstract and netlist with supplies"
	@$(call handoff_session,abstract,HANDOFF_LEF=$(HANDOFF_DIR)/$(DESIGN).lef HANDOFF_NETLIST=$(HANDOFF_DIR)/$(DESIGN)_pg.v)
	@test -s $(HANDOFF_DIR)/$(DESIGN).lef && test -s $(HANDOFF_DIR)/$(DESIGN)_pg.v

# The models are timed without the port drivers of the functional
# constraints, because the model writer counts the clock port's
# driving cell into every arc.
VIEWS_SDC := $(HANDOFF_WORK)/$(DESIGN)_func_views.sdc

$(VIEWS_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	@grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@if grep -q set_driving_cell $@; then echo "handoff: $@ still sets a driving cell"; exit 1; fi

# model_rules CORNER: the timing model in a session of its own, and the
# parasitics that it was timed with
define model_rules
$(HANDOFF_DIR)/$(DESIGN)_$($(1)_corner).lib: $(FINAL).odb $(FINAL)_$(1).spef $($(1)_libs) $(VIEWS_SDC) scripts/write_handoff.tcl
	@echo "handoff: timing model at $($(1)_corner)"
	@$$(call handoff_session,model_$(1),HANDOFF_LIBS="$($(1)_libs)" HANDOFF_SPEF=$(FINAL)_$(1).spef \
	    HANDOFF_SDC=$(VIEWS_SDC) HANDOFF_MODEL=$$@)
	@test -s $$@

$(HANDOFF_DIR)/$(DESIGN)_$($(1)_corner).spef: $(FINAL)_$(1).spef
	@mkdir -p $$(@D)
	@cp $$< $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call model_rules,$(corner))))

# Constraints of each mode as the timer reads them at the slow corner, with
# every reference pin resolved
$(HANDOFF_DIR)/$(DESIGN)_func.sdc: $(FUNC_SDC) $(FINAL).odb $(FINAL)_slow.spef $(LIB_SLOW) scripts/write_handoff.tcl
	@echo "handoff: constraints of func"
	@$(call handoff_session,sdc_func,HANDOFF_LIBS="$(LIB_SLOW)" HANDOFF_SPEF=$(FINAL)_slow.spef \
	    HANDOFF_SDC=$(FUNC_SDC) HANDOFF_SDC_OUT=$@)
	@test -s $@

$(HANDOFF_DIR)/$(DESIGN)_shift.sdc: $(SHIFT_SDC) $(FINAL).odb $(FINAL)_slow.spef $(LIB_SLOW) scripts/write_handoff.tcl
	@echo "handoff: constraints of shift"
	@$(call handoff_session,sdc_shift,HANDOFF_LIBS="$(LIB_SLOW)" HANDOFF_SPEF=$(FINAL)_slow.spef \
	    HANDOFF_SDC=$(SHIFT_SDC) HANDOFF_SDC_OUT=$@)
	@test -s $@
