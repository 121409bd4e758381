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

.PHONY: mask-src mask-synth mask-base-case mask-final mask-lef-pins mask-lef-case mask-except mask-picture mask-wiring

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

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------

# The base is release 3.0's finished layout, rebuilt by the flow above. Its
# DEF and netlist must equal release 3.0's by hash, and its GDS layer by
# layer, or the stage stops.
BASE_HASHES := eco/release3.sha256
BASE_LAYERS := eco/release3_$(DESIGN)_layers.txt
BASE_FINAL  := $(PNR_DIR)/$(DESIGN)_final
BASE_OK     := $(MASK_DIR)/base.ok

# hold_base HASHES, LAYERS, LOG: the rebuilt base against a release's
# record, in one shell command
hold_base = { grep -F " $(BASE_FINAL)." $(1) | sha256sum --check --strict > $(3) 2>&1 \
                && [ "$$(grep -c ': OK$$' $(3))" = 2 ] \
                || { echo "mask: the base differs from release 3.0:"; cat $(3); false; }; } \
            && klayout -zz -r scripts/gds_layer_digest.py -rd gds=$(BASE_FINAL).gds -rd out=$(MASK_DIR)/base_layers.txt >> $(3) 2>&1 \
            && grep -v '^\#' $(2) > $(MASK_DIR)/release_layers.txt \
            && { diff $(MASK_DIR)/release_layers.txt $(MASK_DIR)/base_layers.txt >> $(3) \
                 || { echo "mask: GDS layers that differ from release 3.0 (release <, base >):"; \
                      diff $(MASK_DIR)/release_layers.txt $(MASK_DIR)/base_layers.txt; false; }; }

$(BASE_OK): $(BASE_FINAL).def $(BASE_FINAL).v $(BASE_FINAL).gds $(BASE_HASHES) $(BASE_LAYERS) scripts/gds_layer_digest.py
	@mkdir -p $(MASK_DIR)
	@rm -f $@
	@$(call hold_base,$(BASE_HASHES),$(BASE_LAYERS),$(MASK_DIR)/base_check.log)
	@echo "mask: base equal to release 3.0 (DEF and netlist by hash, $$(wc -l < $(MASK_DIR)/base_layers.txt) GDS layer lines)" | tee $@

# The check must stop on a hash and on a layer that differ
BASE_CASE_HASHES := tests/cases/release3_hash_changed.sha256
BASE_CASE_LAYERS := tests/cases/release3_layer_changed.txt

mask-base-case: $(BASE_FINAL).def $(BASE_FINAL).v $(BASE_FINAL).gds
	@mkdir -p $(MASK_DIR)/case
	@if ( $(call hold_base,$(BASE_CASE_HASHES),$(BASE_LAYERS),$(MASK_DIR)/case/hash.log) ) > $(MASK_DIR)/case/hash.out; then \
	    echo "$@: $(BASE_CASE_HASHES) was accepted"; exit 1; fi
	@grep -q 'FAILED' $(MASK_DIR)/case/hash.log
	@if ( $(call hold_base,$(BASE_HASHES),$(BASE_CASE_LAYERS),$(MASK_DIR)/case/layers.log) ) > $(MASK_DIR)/case/layers.out; then \
	    echo "$@: $(BASE_CASE_LAYERS) was accepted"; exit 1; fi
	@grep -q '^< ' $(MASK_DIR)/case/layers.out
	@echo "$@: stopped as expected: $$(grep -m1 FAILED $(MASK_DIR)/case/hash.log); layer $$(grep -m1 '^< ' $(MASK_DIR)/case/layers.out)"

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

# Each step runs one script of eco/ in the router on the database of the
# step before it, and saves its own in build/.../mask/pnr
MASK_PNR     := $(MASK_DIR)/pnr
MASK_SCRIPTS := eco/mask_common.tcl
MASK_ENV     := RESULTS_DIR=$(MASK_PNR) MASK_BASE_DB=$(BASE_FINAL).odb MASK_BASE_SPEF=$(BASE_FINAL)_slow.spef \
                MASK_CONES=$(MASK_PNR)/cones.tcl MASK_ARRIVALS=$(MASK_PNR)/mask_base_arrivals.txt MASK_SDC=$(DESIGN_SDC)

$(MASK_PNR)/cones_py.sha: FORCE $(BASE_OK) $(MASK_NETLIST) $(KIT_LIBS)
	$(call stamp,eco/mask_cones.py $(MASK_NETLIST) $(BASE_FINAL).v $(firstword $(LIB_SLOW)) $(SRAM_LIB_SLOW))

$(MASK_PNR)/cones.tcl: $(MASK_PNR)/cones_py.sha
	@echo "mask: cones of the new and changed registers"
	@python3 eco/mask_cones.py --new $(MASK_NETLIST) --base $(BASE_FINAL).v --liberty $(firstword $(LIB_SLOW)) $(SRAM_LIB_SLOW) \
	    --edits $@.new --report $(MASK_PNR)/cones.txt > $(MASK_PNR)/cones_py.log 2>&1 || { cat $(MASK_PNR)/cones_py.log; exit 1; }
	@mv $@.new $@
	@cat $(MASK_PNR)/cones_py.log

# mask_step SCRIPT, INPUTS, OUTPUT, NAME, SETTINGS
define mask_step
$(MASK_PNR)/$(4).sha: FORCE $(2) $(KIT_LEF) $(KIT_LIBS)
	$$(call stamp,eco/$(1).tcl $(2) $$(MASK_SCRIPTS) $$(LAYOUT_INPUTS),$(ROUTER_VERSION) $(5))

$(MASK_PNR)/$(3): $(MASK_PNR)/$(4).sha
	@echo "mask: eco/$(1).tcl to $(3)"
	@rm -f $$@
	@env $$(MASK_ENV) $(5) $$(call run_router,eco/$(1).tcl,$(MASK_PNR)/$(4).log) \
	    || { tail -30 $(MASK_PNR)/$(4).log; exit 1; }
	@test -s $$@ || { echo "mask: eco/$(1).tcl saved no $$@"; exit 1; }
	@grep -h '^mask ' $(MASK_PNR)/$(4).log || true
endef

$(eval $(call mask_step,mask_arrivals,$(BASE_OK) $(BASE_FINAL)_slow.spef $(DESIGN_SDC),mask_base_arrivals.txt,arrivals))
$(eval $(call mask_step,mask_cones,$(MASK_PNR)/cones.tcl,mask_1_cones.odb,copy))
$(eval $(call mask_step,mask_place,$(MASK_PNR)/mask_1_cones.odb $(MASK_PNR)/mask_base_arrivals.txt,mask_2_placed.odb,place))
$(eval $(call mask_step,mask_route,$(MASK_PNR)/mask_2_placed.odb,mask_3_routed.odb,route))
$(eval $(call mask_step,mask_repair,$(MASK_PNR)/mask_3_routed.odb,mask_4_repaired.odb,repair))
$(eval $(call mask_step,mask_route,$(MASK_PNR)/mask_4_repaired.odb,mask_5_routed.odb,reroute,MASK_ROUTE_INPUT=mask_4_repaired MASK_ROUTE_STAGE=mask_5_routed MASK_ROUTE_RECORD=mask_repair_nets.tcl))

# The finished layout: checks, supply drop and parasitics, as for the base
$(MASK_PNR)/finish.sha: FORCE $(MASK_PNR)/mask_5_routed.odb $(KIT_LEF) $(KIT_LIBS)
	$(call stamp,flow/finish.tcl $(MASK_PNR)/mask_5_routed.odb $(LAYOUT_INPUTS),$(ROUTER_VERSION))

$(MASK_PNR)/$(DESIGN)_final.odb: $(MASK_PNR)/finish.sha
	@echo "mask: flow/finish.tcl to $(DESIGN)_final"
	@rm -f $@
	@env RESULTS_DIR=$(MASK_PNR) FINISH_INPUT=mask_5_routed FINISH_STAGE=$(DESIGN)_final \
	    $(call run_router,flow/finish.tcl,$(MASK_PNR)/finish.log) || { tail -30 $(MASK_PNR)/finish.log; exit 1; }
	@test -s $@

$(MASK_PNR)/%.def $(MASK_PNR)/%.v &: $(MASK_PNR)/%.odb scripts/export_views.tcl
	@env VIEW_DB=$< VIEW_DEF=$(MASK_PNR)/$*.def VIEW_VERILOG=$(MASK_PNR)/$*.v \
	    $(call run_router,scripts/export_views.tcl,$(MASK_PNR)/$*.export.log) \
	    || { tail -20 $(MASK_PNR)/$*.export.log; exit 1; }

$(MASK_PNR)/%.gds: $(MASK_PNR)/%.def scripts/merge_gds.py
	@echo "mask: GDS merge of $*"
	@klayout -zz -r scripts/merge_gds.py -rd def_file=$< -rd gds_out=$@ -rd top=$(DESIGN) \
	    -rd technology=$(KLAYOUT_TECH) -rd lef_files="$(TECH_LEF) $(KIT_LEF) $(SRAM_LEF)" \
	    -rd cell_gds="$(KIT_GDS) $(SRAM_GDS)" > $(MASK_PNR)/$*.merge.log 2>&1 \
	    || { tail -20 $(MASK_PNR)/$*.merge.log; exit 1; }

$(MASK_PNR)/$(DESIGN)_final_%.spef: $(MASK_PNR)/$(DESIGN)_final.odb scripts/corner_spef.tcl
	@factor=$$(echo $(CORNER_CAPACITANCE) | tr ' ' '\n' | sed -n 's/^$*://p'); \
	 [ -n "$$factor" ] || { echo "no capacitance factor for corner $*"; exit 1; }; \
	 tclsh scripts/corner_spef.tcl $(MASK_PNR)/$(DESIGN)_final.spef $@ $$factor

mask-final: $(foreach suffix,.def .v .gds _slow.spef _typical.spef _fast.spef,$(MASK_PNR)/$(DESIGN)_final$(suffix))

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The changed layout's abstract keeps release 3.0's pins: names, direction,
# use and shapes, and the block's size. The case moves one pin and must fail.
RELEASE_LEF := views/$(DESIGN).lef

mask-lef-pins: $(HANDOFF_DIR)/$(DESIGN).lef
	@python3 scripts/compare_lef_pins.py --release $(RELEASE_LEF) --built $<

mask-lef-case: $(HANDOFF_DIR)/$(DESIGN).lef
	@if python3 scripts/compare_lef_pins.py --release $(RELEASE_LEF) --built $< --case-move-pin beam_valid \
	        > $(MASK_DIR)/lef_case.log; then \
	    echo "$@: a moved pin was accepted"; exit 1; fi
	@grep -q '^FAIL lef pins: .*(beam_valid)' $(MASK_DIR)/lef_case.log
	@echo "$@: refused as expected: $$(grep -m1 '^FAIL' $(MASK_DIR)/lef_case.log)"

# The except list of the mask configurations' [frozen] tables, from the
# stage's records, for review against the committed one
mask-except: $(MASK_PNR)/$(DESIGN)_final.odb
	@python3 eco/mask_except.py $(wildcard $(addprefix $(MASK_PNR)/,mask_cells.txt mask_place_cells.txt mask_repair_cells.txt))

# The finished layout with the new cells marked
MASK_RECORDS = $(wildcard $(addprefix $(MASK_PNR)/,mask_cells.txt mask_place_cells.txt mask_repair_cells.txt))

mask-picture: $(MASK_PNR)/$(DESIGN)_final.def scripts/mask_picture.py
	@env QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/mask_picture.py -rd def_file=$< \
	    -rd lef_files="$(TECH_LEF) $(KIT_LEF) $(SRAM_LEF)" -rd records="$(MASK_RECORDS)" \
	    -rd png_out=$(MASK_PNR)/$(DESIGN)_mask.png > $(MASK_PNR)/mask_picture.log 2>&1 \
	    || { tail -20 $(MASK_PNR)/mask_picture.log; exit 1; }
	@tail -1 $(MASK_PNR)/mask_picture.log

# ----------------------------------------------------------------------------
# Bench of the patched copy
# ----------------------------------------------------------------------------

# The registers and mask entry of the patched design description on the
# patched RTL, as continuous integration runs it; the whole bench runs in
# the sign-off of each mask configuration
MASK_BENCH_TB  := $(shell tclsh scripts/design_files.tcl $(MASK_JSON) bench.files 2>/dev/null)
MASK_BENCH_RUN := +test=registers,mask

.PHONY: bench-mask mask-case

bench-mask: RTL_FILES := $(MASK_RTL_FILES)
bench-mask: BENCH_TB  := $(MASK_BENCH_TB)
bench-mask: $(MASK_READY)
	$(call bench_runs,$(MASK_DIR)/bench,,"$(MASK_BENCH_RUN)")

# The mask test must fail on release 3.0's RTL, which answers 16'h0006 as
# unmapped. The simulator exits 0 on a failed check, so the last line
# decides.
MASK_CASE_DIR := $(MASK_DIR)/case_release

mask-case: $(MASK_READY)
	@rm -rf $(MASK_CASE_DIR) && mkdir -p $(MASK_CASE_DIR)
	@printf '%s\n' $(abspath $(BENCH_MODELS) $(RTL_FILES) $(MASK_BENCH_TB)) > $(MASK_CASE_DIR)/files.f
	@$(call run_rtl_bench,$(MASK_CASE_DIR)/files.f,$(BENCH_TOP),$(MASK_CASE_DIR)/simulation.log,+test=mask +period_ns=$(BENCH_PERIOD)) || true
	@if [ "$$(tail -1 $(MASK_CASE_DIR)/simulation.log)" = "BENCH PASS" ]; then \
	    echo "$@: test=mask passed on release 3.0's RTL"; exit 1; fi
	@grep -q 'read of 0006: status 02' $(MASK_CASE_DIR)/simulation.log
	@echo "$@: failed as expected on release 3.0's RTL: $$(grep -m1 'read of 0006' $(MASK_CASE_DIR)/simulation.log); $$(tail -1 $(MASK_CASE_DIR)/simulation.log)"

# ----------------------------------------------------------------------------
# Named paths
# ----------------------------------------------------------------------------

# Slack of the mask's paths at every corner and mode of the finished layout,
# for the record, with each grade's functional constraints
MASK_PATHS_DIR := $(MASK_DIR)/paths

.PHONY: mask-paths mask-paths-case

mask-paths: $(foreach corner,slow typical fast,$(MASK_PNR)/$(DESIGN)_final_$(corner).spef)
	@mkdir -p $(MASK_PATHS_DIR)
	@failed=0; \
	for grade in $(DESIGN_GRADES); do \
	    for corner in slow typical fast; do \
	        for mode in func shift; do \
	            sdc=$$([ $$mode = shift ] && echo $(SHIFT_SDC) || { [ $$grade = rxbf160 ] && echo constraints/rxbf160_func.sdc || echo $(FUNC_SDC); }); \
	            log=$(MASK_PATHS_DIR)/$${grade}_$${corner}_$$mode.log; \
	            env RESULTS_DIR=$(MASK_PNR) CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SDC=$$sdc \
	                $(call run_router,scripts/report_mask_paths.tcl,$$log) || failed=$$((failed + 1)); \
	            grep -E '^(mask paths|FAIL)' $$log | grep -v ': [0-9]* failed' | sed "s/^mask paths/$$grade/" || tail -3 $$log; \
	        done; \
	    done; \
	done; \
	echo "mask-paths: $$failed sessions with a miss or an error"; \
	[ $$failed -eq 0 ]

# Start nets whose wiring the ECO kept, against the base's final DEF
mask-wiring: $(MASK_PNR)/$(DESIGN)_final.def scripts/compare_def_wiring.py
	@python3 scripts/compare_def_wiring.py --start $(BASE_FINAL).def --final $< | tee $(MASK_DIR)/wiring.txt

# The sign-off's mutant draw takes no mutant in the mask's lines, so each
# fault of tests/mutants/mask_mutants.py runs the mask test on the patched
# RTL and must be caught
MASK_MUTANT_DIR := $(MASK_DIR)/mutants
MASK_MUTANTS    := tests/mutants/mask_mutants.py

.PHONY: mask-mutants

mask-mutants: $(MASK_READY)
	@rm -rf $(MASK_MUTANT_DIR) && mkdir -p $(MASK_MUTANT_DIR)
	@survived=0; total=0; \
	for fault in $$(python3 $(MASK_MUTANTS) list); do \
	    total=$$((total + 1)); dir=$(MASK_MUTANT_DIR)/$$fault; mkdir -p $$dir; \
	    file=$$(python3 $(MASK_MUTANTS) file $$fault); \
	    python3 $(MASK_MUTANTS) $$fault $(MASK_SRC)/rtl/$$file $$dir/$$file || exit 1; \
	    printf '%s\n' $(abspath $(BENCH_MODELS)) $$(for path in $(abspath $(MASK_RTL_FILES)); do \
	        [ "$$(basename $$path)" = $$file ] && realpath $$dir/$$file || echo $$path; done) \
	        $(abspath $(MASK_BENCH_TB)) > $$dir/files.f; \
	    $(call run_rtl_bench,$$dir/files.f,$(BENCH_TOP),$$dir/simulation.log,+test=mask +period_ns=$(BENCH_PERIOD)) || true; \
	    if [ "$$(tail -1 $$dir/simulation.log)" = "BENCH PASS" ]; then \
	        survived=$$((survived + 1)); echo "SURVIVED $$fault"; \
	    else \
	        echo "killed   $$fault: $$(grep -m1 -E '^(ERROR|BENCH FAIL)' $$dir/simulation.log || tail -1 $$dir/simulation.log)"; \
	    fi; \
	done; \
	echo "mask-mutants: $$((total - survived)) of $$total killed by test=mask"; \
	[ $$survived -eq 0 ]

# The report must fail where a path of the mask misses its setup
MASK_PATHS_CASE := tests/cases/mask_paths_uncertainty.tcl

mask-paths-case: $(MASK_PNR)/$(DESIGN)_final_slow.spef
	@mkdir -p $(MASK_PATHS_DIR)
	@if env RESULTS_DIR=$(MASK_PNR) CHECK_CORNER=slow CHECK_MODE=func CHECK_SDC=$(FUNC_SDC) CHECK_CASE=$(MASK_PATHS_CASE) \
	        $(call run_router,scripts/report_mask_paths.tcl,$(MASK_PATHS_DIR)/case.log); then \
	    echo "$@: $(MASK_PATHS_CASE) was accepted"; exit 1; fi
	@grep -q '^case:' $(MASK_PATHS_DIR)/case.log && grep -q -E '^mask paths slow +func: [1-9][0-9]* failed' $(MASK_PATHS_DIR)/case.log \
	    || { echo "$@: not refused on its slack"; tail -5 $(MASK_PATHS_DIR)/case.log; exit 1; }
	@echo "$@: refused as expected: $$(grep -E '^mask paths slow +func' $(MASK_PATHS_DIR)/case.log | awk '$$NF != "failed"' | grep -m1 -- ' setup -')"
