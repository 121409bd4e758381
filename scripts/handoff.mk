# ============================================================================
# handoff.mk : the block's views for chip integration
# ============================================================================

HANDOFF_DIR  := $(DESIGN_BUILD)/$(if $(filter mask,$(LAYOUT)),mask/)handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
VIEWS_DIR    := views$(if $(filter mask,$(LAYOUT)),/mask)
FINAL        := $(FINAL_DIR)/$(DESIGN)_final

# The layers that a change of the released layout alters: a metal-only patch
# against its base, the mask's ECO against release 3.0
MASKS_BASE := $(if $(filter mask,$(LAYOUT)),$(PNR_DIR)/$(DESIGN)_final.gds,$(if $(ECO_PATCH),$(PNR_DIR)/$(DESIGN)_base.gds))

.PHONY: views check-views case-views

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

GRADE_SDCS     := $(foreach grade,$(filter-out $(DESIGN),$(DESIGN_GRADES)),$(HANDOFF_DIR)/$(grade)_func.sdc)
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$($(corner)_corner).lib)
HANDOFF_SPEFS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$($(corner)_corner).spef)
HANDOFF_FILES  := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef \
                  $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_pg.v \
                  $(HANDOFF_MODELS) $(HANDOFF_SPEFS) \
                  $(HANDOFF_DIR)/$(DESIGN)_func.sdc $(HANDOFF_DIR)/$(DESIGN)_shift.sdc $(GRADE_SDCS) \
                  $(HANDOFF_DIR)/$(DESIGN)_spares.csv $(if $(MASKS_BASE),$(HANDOFF_DIR)/$(DESIGN)_masks.txt)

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
# driving cell into every arc. The layout's own port timing in check-views
# reads the same file.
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

# A further grade's functional constraints; its shift constraints are the
# design's own
$(HANDOFF_DIR)/%_func.sdc: constraints/%_func.sdc $(FINAL).odb $(FINAL)_slow.spef $(LIB_SLOW) scripts/write_handoff.tcl
	@echo "handoff: constraints of func for $*"
	@$(call handoff_session,sdc_func_$*,HANDOFF_LIBS="$(LIB_SLOW)" HANDOFF_SPEF=$(FINAL)_slow.spef \
	    HANDOFF_SDC=$< HANDOFF_SDC_OUT=$@)
	@test -s $@

$(HANDOFF_DIR)/$(DESIGN)_shift.sdc: $(SHIFT_SDC) $(FINAL).odb $(FINAL)_slow.spef $(LIB_SLOW) scripts/write_handoff.tcl
	@echo "handoff: constraints of shift"
	@$(call handoff_session,sdc_shift,HANDOFF_LIBS="$(LIB_SLOW)" HANDOFF_SPEF=$(FINAL)_slow.spef \
	    HANDOFF_SDC=$(SHIFT_SDC) HANDOFF_SDC_OUT=$@)
	@test -s $@

# Spare cells by group, for metal-only changes at chip level
$(HANDOFF_DIR)/$(DESIGN)_spares.csv: $(FINAL).odb scripts/write_spare_map.tcl
	@echo "handoff: spare cell map"
	@mkdir -p $(HANDOFF_WORK)
	@env HANDOFF_DB=$(FINAL).odb HANDOFF_SPARES=$@ PATCH_LIST=$(ECO_PATCH) $(call run_router,scripts/write_spare_map.tcl,$(HANDOFF_WORK)/spares.log) \
	    || { tail -20 $(HANDOFF_WORK)/spares.log; exit 1; }
	@test -s $@

# Layers that a metal-only patch changed, from the streams before and after
KLAYOUT_LAYERS := $(dir $(KLAYOUT_TECH))sg13g2.lyp

$(HANDOFF_DIR)/$(DESIGN)_masks.txt: $(MASKS_BASE) $(FINAL).gds scripts/compare_masks.py
	@echo "handoff: changed masks"
	@mkdir -p $(HANDOFF_WORK)
	@klayout -zz -r scripts/compare_masks.py -rd base_gds=$(MASKS_BASE) -rd final_gds=$(FINAL).gds \
	    -rd top=$(DESIGN) -rd layer_file=$(KLAYOUT_LAYERS) -rd threads=$(THREADS) -rd report=$@ \
	    > $(HANDOFF_WORK)/masks.log 2>&1 || { tail -20 $(HANDOFF_WORK)/masks.log; exit 1; }
	@tail -1 $(HANDOFF_WORK)/masks.log

# The patch area with the used spares and the new wires. The viewer runs
# with -z, not -zz, because the title and names need its font database.
.PHONY: patch-picture

patch-picture: $(FINAL).def $(PATCH_LIST) scripts/patch_picture.py
	@env QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/patch_picture.py -rd design=$(DESIGN) \
	    -rd def_file=$(FINAL).def -rd lef_files="$(TECH_LEF) $(KIT_LEF) $(SRAM_LEF)" -rd tech_lef=$(TECH_LEF) \
	    -rd wires=$(PNR_DIR)/9_4_wires.txt -rd patch_list=$(PATCH_LIST) -rd png_out=$(PNR_DIR)/$(DESIGN)_patch.png \
	    > $(PNR_DIR)/patch_picture.log 2>&1 || { tail -20 $(PNR_DIR)/patch_picture.log; exit 1; }
	@tail -1 $(PNR_DIR)/patch_picture.log

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# The abstract, the models and the spare map are kept in the repository, and
# the sign-off compares the abstract and models with the ones just built.
# This target renews them.
VIEW_FILES := $(DESIGN).lef $(notdir $(HANDOFF_MODELS)) $(DESIGN)_spares.csv $(if $(MASKS_BASE),$(DESIGN)_masks.txt)

views: $(addprefix $(HANDOFF_DIR)/,$(VIEW_FILES))
	@mkdir -p $(VIEWS_DIR)
	@for file in $(VIEW_FILES); do \
	    if cmp -s $(HANDOFF_DIR)/$$file $(VIEWS_DIR)/$$file; then echo "views: $$file unchanged"; \
	    else cp $(HANDOFF_DIR)/$$file $(VIEWS_DIR)/$$file; echo "views: $$file renewed"; fi; \
	done

# ----------------------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------------------

VIEWS_CHECK := $(HANDOFF_DIR)/check
VIEWS_CASE  := tests/cases/views_pin_dropped.tcl

# views_step STEP, LOG, SETTINGS: one step of the view check in a session
# of its own. Its lines are shown, and a failure or a missing count sets
# status to 1.
define views_step
if ! env VIEWS_STEP=$(1) VIEWS_DESIGN=$(DESIGN) VIEWS_NETLIST=$(FINAL).v VIEWS_TECH_LEF=$(TECH_LEF) VIEWS_SDC=$(VIEWS_SDC) \
        VIEWS_WORK=$(VIEWS_CHECK) $(3) $(call run_router,scripts/check_views.tcl,$(2)); then status=1; fi; \
grep -E '^(PASS|FAIL|edge |(east|west|north|south|inside) )' $(2) || true; \
grep -q '^check_views $(1): [0-9]* passed, 0 failed' $(2) || { status=1; grep -m3 -iE 'error|^check_views' $(2) || tail -3 $(2); }
endef

# views_corner CORNER: the layout's own port timing, then the model
define views_corner
$(call views_step,layout,$(VIEWS_CHECK)/layout_$(1).log, \
    VIEWS_CORNER=$(1) VIEWS_DB=$(FINAL).odb VIEWS_LIBS="$($(1)_libs)" VIEWS_SPEF=$(FINAL)_$(1).spef \
    VIEWS_TABLE=$(VIEWS_CHECK)/port_timing_$(1).txt); \
$(call views_step,model,$(VIEWS_CHECK)/model_$(1).log, \
    VIEWS_CORNER=$(1) VIEWS_MODEL=$(HANDOFF_DIR)/$(DESIGN)_$($(1)_corner).lib VIEWS_LEF=$(HANDOFF_DIR)/$(DESIGN).lef \
    VIEWS_TABLE=$(VIEWS_CHECK)/port_timing_$(1).txt);
endef

check-views: $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_MODELS) $(VIEWS_SDC) $(FINAL).v $(FINAL).def \
             $(foreach corner,$(HANDOFF_CORNERS),$(FINAL)_$(corner).spef)
	@rm -rf $(VIEWS_CHECK) && mkdir -p $(VIEWS_CHECK)
	@status=0; \
	$(call views_step,abstract,$(VIEWS_CHECK)/abstract.log, \
	    VIEWS_LEF=$(HANDOFF_DIR)/$(DESIGN).lef VIEWS_DEF=$(FINAL).def); \
	$(foreach corner,$(HANDOFF_CORNERS),$(call views_corner,$(corner))) \
	passed=$$(cat $(VIEWS_CHECK)/*.log | grep -c '^PASS' || true); \
	failed=$$(cat $(VIEWS_CHECK)/*.log | grep -c '^FAIL' || true); \
	echo "check-views: $$passed passed, $$failed failed"; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ]

# The abstract with one pin dropped must be refused
case-views: $(HANDOFF_DIR)/$(DESIGN).lef $(FINAL).v $(FINAL).def
	@rm -rf $(VIEWS_CHECK)/case && mkdir -p $(VIEWS_CHECK)/case
	@tclsh $(VIEWS_CASE) $(HANDOFF_DIR)/$(DESIGN).lef $(VIEWS_CHECK)/case/$(DESIGN).lef
	@status=0; \
	$(call views_step,abstract,$(VIEWS_CHECK)/case/abstract.log, \
	    VIEWS_LEF=$(VIEWS_CHECK)/case/$(DESIGN).lef VIEWS_DEF=$(FINAL).def); \
	if [ $$status -eq 0 ]; then echo "case-views: $(VIEWS_CASE) was accepted"; exit 1; fi
	@grep -q '^FAIL abstract pins: 1 missing (beam_valid)' $(VIEWS_CHECK)/case/abstract.log
	@echo "case-views: refused as expected: $$(grep -m1 '^FAIL' $(VIEWS_CHECK)/case/abstract.log)"
