# ============================================================================
# eco.mk : metal-only change of the released layout
# ============================================================================

# The patch list rewires spare cells of the base. The stage cuts the old
# connections beside their pins, routes only the new branches with every
# base wire held, and splices them into the patched database. Each step
# leaves its files in the results folder, 9_1 to 9_4, for review. Nets
# whose base wire reaches above Metal3 are branched first, with the upper
# layers in the router's session, and the rest after them with the router
# held to Metal3.
PATCH_LIST   := $(ECO_PATCH)
PATCH_SCRIPTS := eco/patch.tcl eco/patch_list.tcl eco/wiring.py eco/route_branches.tcl eco/splice.tcl
PATCH_BASE   := $(PNR_DIR)/$(DESIGN)_base.odb

.PHONY: patch patch-paths

PATCH_MERGE = --cut-def $(PNR_DIR)/9_2_cut.def --plan $(PNR_DIR)/9_2_plan.txt \
              --pins $(PNR_DIR)/9_1_connected_pins.txt --tech-lef $(TECH_LEF)

$(PNR_DIR)/patch.sha: FORCE $(PATCH_BASE) $(KIT_LEF) $(KIT_LIBS)
	$(call stamp,$(PATCH_LIST) $(PATCH_SCRIPTS) $(PATCH_BASE) $(LAYOUT_INPUTS),$(ROUTER_VERSION))

$(PNR_DIR)/9_patch.odb: $(PNR_DIR)/patch.sha
	@echo "layout: metal-only patch by $(PATCH_LIST)"
	@rm -f $@
	@env PATCH_LIST=$(PATCH_LIST) $(call run_router,eco/patch.tcl,$(PNR_DIR)/patch.log) \
	    || { tail -20 $(PNR_DIR)/patch.log; exit 1; }
	@grep "^patch:" $(PNR_DIR)/patch.log
	@python3 eco/wiring.py cut --connected $(PNR_DIR)/9_1_connected.def --pins $(PNR_DIR)/9_1_connected_pins.txt \
	    --tech-lef $(TECH_LEF) --cut-def $(PNR_DIR)/9_2_cut.def --plan $(PNR_DIR)/9_2_plan.txt --log $(PNR_DIR)/9_2_cut.log
	@env BRANCH_PHASE=upper $(call run_router,eco/route_branches.tcl,$(PNR_DIR)/branches_upper.log) \
	    || { tail -20 $(PNR_DIR)/branches_upper.log; exit 1; }
	@grep "^branches:" $(PNR_DIR)/branches_upper.log
	@python3 eco/wiring.py merge $(PATCH_MERGE) --upper-def $(PNR_DIR)/9_3_upper.def --next-def $(PNR_DIR)/9_3_after_upper.def
	@env BRANCH_PHASE=lower BRANCH_INPUT=$(PNR_DIR)/9_3_after_upper.def \
	    $(call run_router,eco/route_branches.tcl,$(PNR_DIR)/branches_lower.log) \
	    || { tail -20 $(PNR_DIR)/branches_lower.log; exit 1; }
	@grep "^branches:" $(PNR_DIR)/branches_lower.log
	@python3 eco/wiring.py merge $(PATCH_MERGE) --upper-def $(PNR_DIR)/9_3_upper.def --lower-def $(PNR_DIR)/9_3_lower.def \
	    --wires $(PNR_DIR)/9_4_wires.txt
	@$(call run_router,eco/splice.tcl,$(PNR_DIR)/splice.log) || { tail -20 $(PNR_DIR)/splice.log; exit 1; }
	@grep "^splice:" $(PNR_DIR)/splice.log
	@mkdir -p $(PNR_DIR)/reports
	@python3 eco/wiring.py verify --base $(PNR_DIR)/$(DESIGN)_base.def --patched $(PNR_DIR)/9_patch.def \
	    --wires $(PNR_DIR)/9_4_wires.txt --tech-lef $(TECH_LEF) | tee $(PNR_DIR)/reports/patch_check.txt
	@test -s $@ || { echo "layout: the patch saved no $@"; exit 1; }

patch: $(PNR_DIR)/9_patch.odb

# Slack of the paths into the flag and from it to the read data, at every
# corner and mode, for the record of the patch
PATCH_PATHS_DIR := $(DESIGN_BUILD)/checks/patch_paths

patch-paths: $(PNR_DIR)/$(DESIGN)_final.odb $(foreach corner,slow typical fast,$(PNR_DIR)/$(DESIGN)_final_$(corner).spef)
	@mkdir -p $(PATCH_PATHS_DIR)
	@failed=0; \
	for corner in slow typical fast; do \
	    for mode in func shift; do \
	        sdc=$$([ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC)); \
	        log=$(PATCH_PATHS_DIR)/$${corner}_$$mode.log; \
	        env CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SDC=$$sdc PATCH_LIST=$(PATCH_LIST) \
	            $(call run_router,scripts/report_patch_paths.tcl,$$log) || failed=$$((failed + 1)); \
	        grep -E '^(patch paths|FAIL)' $$log || { tail -3 $$log; failed=$$((failed + 1)); }; \
	    done; \
	done; \
	[ $$failed -eq 0 ]
