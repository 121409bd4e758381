# ============================================================================
# checks.mk : the project's own checks of the finished layout
# ============================================================================

# The checks read the finished layout of one results folder, the one that
# LAYOUT chooses by default. Their outputs go to a folder of their own for
# each (checks/pnr for the base, checks/mask_pnr for the mask's ECO).
CHECK_RESULTS ?= $(FINAL_DIR)
CHECK_DIR     := $(DESIGN_BUILD)/checks/$(subst /,_,$(patsubst $(DESIGN_BUILD)/%,%,$(CHECK_RESULTS)))
CHECK_DB      := $(CHECK_RESULTS)/$(DESIGN)_final.odb
CASE_DIR      := $(CHECK_DIR)/cases

CHECK_STEPS := check-clocks check-hold check-tm2 check-scan check-xreset check-spares
CASE_STEPS  := case-clocks case-hold case-tm2 case-scan case-xreset case-spares case-spares-unlisted check-spares-listed \
               case-spares-branch-off case-spares-branch-on case-spares-branch-removed case-spares-free-clock \
               case-spares-q-buffer case-spares-no-list

# The lead as timed is rxbf's rule alone
CASE_STEPS  += $(if $(filter rxbf,$(DESIGN)),case-clocks-lead)

.PHONY: own-checks check-cases $(CHECK_STEPS) $(CASE_STEPS) spare-check-placed spare-case-placed \
        case-clocks-lead floorplan-case-fill

# check_router SCRIPT, LOG, SETTINGS: a check script in the router on the
# chosen results folder
check_router = env RESULTS_DIR=$(CHECK_RESULTS) $(3) $(call run_router,$(1),$(2))

# simulate FILE_LIST, TOP, LOG: the testbench's exit status, kept until its
# lines have been shown
simulate = $(if $(value run_simulator),,$(error tools/tools.mk defines no run_simulator)) \
           if $(call run_simulator,$(1),$(2),$(3)); then status=0; else status=$$?; fi

# Each step runs even after a failure, and the last line counts them
own-checks check-cases:
	@passed=0; failed=0; \
	for step in $(if $(filter own-checks,$@),$(CHECK_STEPS),$(CASE_STEPS)); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$@: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

CLOCK_CORNERS := slow typical fast
CLOCK_MODES   := func shift
CLOCK_SDC     := func:$(DESIGN_SDC) shift:$(SHIFT_SDC)
CLOCK_LINES   := '^(PASS|FAIL)|^macro lead|^check_clock_tree|^Error'
CLOCK_ROWS    := '^(limits:|corner |slow |typical |fast )'
LEAD_CORNER   := slow

# Each corner reads its own parasitics, which make writes for the chosen
# layout. Any other results folder must hold them already.
ifeq ($(CHECK_RESULTS),$(FINAL_DIR))
CLOCK_SPEF := $(foreach corner,$(CLOCK_CORNERS),$(FINAL_DIR)/$(DESIGN)_final_$(corner).spef)
endif

# clock_factor CORNER: the corner's capacitance factor, for the check to
# compare with its SPEF
clock_factor = $$(echo $(CORNER_CAPACITANCE) | tr ' ' '\n' | sed -n "s/^$(1)://p")

# clock_sdc MODE: the constraints of the mode
clock_sdc = $$(echo $(CLOCK_SDC) | tr ' ' '\n' | sed -n "s/^$(1)://p")

check-clocks: $(CHECK_DB) $(CLOCK_SPEF) $(DESIGN_SDC) $(SHIFT_SDC)
	@mkdir -p $(CHECK_DIR)
	@failed=0; logs=; \
	for corner in $(CLOCK_CORNERS); do \
	    for mode in $(CLOCK_MODES); do \
	        log=$(CHECK_DIR)/clock_tree_$${corner}_$$mode.log; \
	        logs="$$logs $$log"; \
	        echo "-- clock tree at $$corner in $$mode mode"; \
	        $(call check_router,scripts/check_clock_tree.tcl,$$log, \
	            CHECK_WORK=$(CHECK_DIR) CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SDC=$(call clock_sdc,$$mode) \
	            CHECK_CAPACITANCE=$(call clock_factor,$$corner)) || failed=$$((failed + 1)); \
	        grep -E $(CLOCK_LINES) $$log || tail -5 $$log; \
	    done; \
	done; \
	echo "-- clock tree, ns from the clock port"; \
	grep -h -E $(CLOCK_ROWS) $$logs | awk '!seen[$$0]++'; \
	sed -n '/^timed lead of each macro/,/^$$/p' $(CHECK_DIR)/clock_tree_$(LEAD_CORNER)_func.log; \
	echo "check-clocks: $$failed of $$(echo $$logs | wc -w) sessions failed"; \
	[ $$failed -eq 0 ]

CLOCK_CASE := tests/cases/clock_macro_on_port.tcl

case-clocks: $(CHECK_DB) $(filter %_slow.spef,$(CLOCK_SPEF))
	@mkdir -p $(CASE_DIR)
	@if $(call check_router,scripts/check_clock_tree.tcl,$(CASE_DIR)/clock_tree.log, \
	        CHECK_WORK=$(CASE_DIR) CHECK_CASE=$(CLOCK_CASE) CHECK_CORNER=slow CHECK_MODE=func CHECK_SDC=$(DESIGN_SDC) \
	        CHECK_CAPACITANCE=$(call clock_factor,slow)); then \
	    echo "case-clocks: $(CLOCK_CASE) was accepted"; exit 1; \
	fi
	@for item in 'clk skew' 'clk macro lead' 'ring_clk insertion delay' 'ring_clk skew'; do \
	    grep -q "^FAIL $$item:" $(CASE_DIR)/clock_tree.log || { echo "case-clocks: no FAIL $$item"; exit 1; }; \
	done
	@echo "case-clocks: refused as expected:"; grep '^FAIL' $(CASE_DIR)/clock_tree.log

# rxbf's lead as timed: a macro fed late must be named below the floor. The
# check also runs without the case, so that the fall of that macro's lead
# shows where the layout already misses the rule.
LEAD_CASE := tests/cases/clock_macro_late_feed.tcl

# lead_session LOG, CASE: the check at the slow corner in func mode
lead_session = $(call check_router,scripts/check_clock_tree.tcl,$(1), \
    CHECK_WORK=$(CASE_DIR) CHECK_CASE=$(2) CHECK_CORNER=$(LEAD_CORNER) CHECK_MODE=func CHECK_SDC=$(DESIGN_SDC) \
    CHECK_CAPACITANCE=$(call clock_factor,$(LEAD_CORNER)))

# macro_lead LOG, MACRO: the lead of one macro in the check's table
macro_lead = awk -v macro="$(2)" '/^timed lead of each macro/ {table = 1} \
                 table && index($$0, macro " ") == 1 {print $$(NF - 3)}' $(1)

case-clocks-lead: $(CHECK_DB) $(filter %_$(LEAD_CORNER).spef,$(CLOCK_SPEF))
	@mkdir -p $(CASE_DIR)
	@$(call lead_session,$(CASE_DIR)/clock_lead_plain.log,) || true
	@if $(call lead_session,$(CASE_DIR)/clock_lead.log,$(LEAD_CASE)); then \
	    echo "$@: $(LEAD_CASE) was accepted"; exit 1; \
	fi
	@macro=$$(sed -n 's/^case: \(.*\) A_CLK behind .*/\1/p' $(CASE_DIR)/clock_lead.log); \
	before=$$($(call macro_lead,$(CASE_DIR)/clock_lead_plain.log,$$macro)); \
	after=$$($(call macro_lead,$(CASE_DIR)/clock_lead.log,$$macro)); \
	[ -n "$$macro" ] && [ -n "$$before" ] && [ -n "$$after" ] \
	    || { echo "$@: no lead for '$$macro' in both runs"; grep -E $(CLOCK_LINES) $(CASE_DIR)/clock_lead.log; exit 1; }; \
	awk -v before=$$before -v after=$$after 'BEGIN {exit !(after < before - 0.2)}' \
	    || { echo "$@: $$macro lead $$before ns without the case, $$after with it"; exit 1; }; \
	pattern="^FAIL clk macro lead: .*$$macro $$after below"; \
	grep -q -E "$$pattern" $(CASE_DIR)/clock_lead.log || { echo "$@: no line matches $$pattern"; exit 1; }; \
	echo "$@: refused as expected, $$macro lead $$before ns without the case and $$after with it:"; \
	grep '^FAIL clk macro lead' $(CASE_DIR)/clock_lead.log

# ----------------------------------------------------------------------------
# Starting fill
# ----------------------------------------------------------------------------

# rxbf's placed database with a larger netlist than its own: the frozen
# outline still passes and the starting fill must fail
FILL_CASE := tests/cases/floorplan_fill_grown.tcl
FILL_LOG  := $(CASE_DIR)/floorplan_fill.log

floorplan-case-fill: $(PNR_DIR)/5_3_placed.odb
	@mkdir -p $(CASE_DIR)
	@if $(call check_router,scripts/check_floorplan.tcl,$(FILL_LOG),CHECK_DB=$< CHECK_CASE=$(FILL_CASE)); then \
	    echo "$@: $(FILL_CASE) was accepted"; exit 1; \
	fi
	@grep -q '^FAIL starting fill' $(FILL_LOG) && [ "$$(grep -c '^FAIL' $(FILL_LOG))" = 1 ] \
	    || { echo "$@: not refused on the starting fill alone"; grep -E '^(case|FAIL|Error)' $(FILL_LOG); exit 1; }
	@echo "$@: refused as expected: $$(grep -m1 '^FAIL' $(FILL_LOG))"

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

HOLD_LINES := '^(sg13g2_|hold buffer|PASS|FAIL|Error)'

check-hold: $(CHECK_DB)
	@mkdir -p $(CHECK_DIR)
	@if $(call check_router,scripts/check_hold_area.tcl,$(CHECK_DIR)/hold_area.log); then status=0; else status=1; fi; \
	grep -E $(HOLD_LINES) $(CHECK_DIR)/hold_area.log || tail -5 $(CHECK_DIR)/hold_area.log; \
	[ $$status -eq 0 ]

HOLD_CASE := tests/cases/hold_wide_margin.tcl

case-hold: $(CHECK_DB)
	@mkdir -p $(CASE_DIR)
	@if $(call check_router,scripts/check_hold_area.tcl,$(CASE_DIR)/hold_area.log,CHECK_CASE=$(HOLD_CASE)); then \
	    echo "case-hold: $(HOLD_CASE) was accepted"; exit 1; \
	fi
	@grep -q '^FAIL hold buffer area' $(CASE_DIR)/hold_area.log
	@echo "case-hold: refused as expected: $$(grep -m1 '^FAIL' $(CASE_DIR)/hold_area.log)"

# ----------------------------------------------------------------------------
# TopMetal2
# ----------------------------------------------------------------------------

# The chosen layout's own GDS is checked. Any other results folder gets a
# merge of its DEF here, as the Makefile makes it.
ifeq ($(CHECK_RESULTS),$(FINAL_DIR))
CHECK_GDS := $(FINAL_DIR)/$(DESIGN)_final.gds
else
CHECK_GDS := $(CHECK_DIR)/$(DESIGN)_final.gds

$(CHECK_GDS): $(CHECK_RESULTS)/$(DESIGN)_final.def scripts/merge_gds.py
	@mkdir -p $(@D)
	@klayout -zz -r scripts/merge_gds.py -rd def_file=$< -rd gds_out=$@ -rd top=$(DESIGN) \
	    -rd technology=$(KLAYOUT_TECH) -rd lef_files="$(TECH_LEF) $(KIT_LEF) $(SRAM_LEF)" \
	    -rd cell_gds="$(KIT_GDS) $(SRAM_GDS)" > $(CHECK_DIR)/merge_gds.log 2>&1 \
	    || { tail -20 $(CHECK_DIR)/merge_gds.log; exit 1; }
endif

# check_gds LOG, SETTINGS: the layer check on the GDS
check_gds = klayout -zz -r scripts/check_gds_layers.py -rd gds=$(CHECK_GDS) -rd top=$(DESIGN) $(2) > $(1) 2>&1

check-tm2: $(CHECK_GDS)
	@mkdir -p $(CHECK_DIR)
	@if $(call check_gds,$(CHECK_DIR)/gds_layers.log); then status=0; else status=1; fi; \
	cat $(CHECK_DIR)/gds_layers.log; \
	[ $$status -eq 0 ]

TM2_CASE := tests/cases/gds_topmetal2_straps.txt

case-tm2: $(CHECK_GDS)
	@mkdir -p $(CASE_DIR)
	@if $(call check_gds,$(CASE_DIR)/gds_layers.log,-rd case=$(TM2_CASE)); then \
	    echo "case-tm2: $(TM2_CASE) was accepted"; exit 1; \
	fi
	@grep -q '^FAIL TopMetal2: 2 shapes' $(CASE_DIR)/gds_layers.log
	@echo "case-tm2: refused as expected: $$(grep -m1 '^FAIL' $(CASE_DIR)/gds_layers.log)"

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# scan_shift WORK_DIR, SETTINGS: the netlist and chain lengths, then the
# shift through every chain at 40 ns
define scan_shift
@rm -rf $(1) && mkdir -p $(1)
@$(call check_router,scripts/check_scan_shift.tcl,$(1)/prepare.log,CHECK_WORK=$(1) $(2)) \
    || { tail -5 $(1)/prepare.log; exit 1; }
@$(call simulate,$(1)/scan_shift.f,rxbf_scan_shift_tb,$(1)/simulation.log); \
grep -E '^(scan|ERROR)' $(1)/simulation.log || tail -20 $(1)/simulation.log; \
echo $$status > $(1)/status
endef

check-scan: $(CHECK_DB)
	$(call scan_shift,$(CHECK_DIR)/scan)
	@[ "$$(cat $(CHECK_DIR)/scan/status)" = 0 ] && grep -q '^scan shift: PASS' $(CHECK_DIR)/scan/simulation.log

SCAN_CASE := tests/cases/scan_cut_link.tcl

# Chain 3 must fail and every other chain pass
case-scan: $(CHECK_DB)
	$(call scan_shift,$(CASE_DIR)/scan,CHECK_CASE=$(SCAN_CASE))
	@if [ "$$(cat $(CASE_DIR)/scan/status)" = 0 ]; then echo "case-scan: $(SCAN_CASE) was accepted"; exit 1; fi
	@grep -q '^scan chain 3: FAIL' $(CASE_DIR)/scan/simulation.log
	@[ "$$(grep -c '^scan chain [0-9]*: PASS' $(CASE_DIR)/scan/simulation.log)" = 8 ]
	@echo "case-scan: refused as expected: $$(grep -m1 ': FAIL' $(CASE_DIR)/scan/simulation.log)"

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

# reset_x WORK_DIR, SETTINGS: the netlist, then both resets from an unknown
# state and a few hundred idle cycles
define reset_x
@rm -rf $(1) && mkdir -p $(1)
@$(call check_router,scripts/check_reset_x.tcl,$(1)/prepare.log,CHECK_WORK=$(1) $(2)) \
    || { tail -5 $(1)/prepare.log; exit 1; }
@$(call simulate,$(1)/reset_x.f,rxbf_reset_x_tb,$(1)/simulation.log); \
grep -E '^(PASS|FAIL|reset X|ERROR)' $(1)/simulation.log || tail -20 $(1)/simulation.log; \
echo $$status > $(1)/status
endef

check-xreset: $(CHECK_DB)
	$(call reset_x,$(CHECK_DIR)/reset)
	@[ "$$(cat $(CHECK_DIR)/reset/status)" = 0 ] && grep -q '^reset X: PASS' $(CHECK_DIR)/reset/simulation.log

XRESET_CASE := tests/cases/reset_x_untied_output.tcl

case-xreset: $(CHECK_DB)
	$(call reset_x,$(CASE_DIR)/reset,CHECK_CASE=$(XRESET_CASE))
	@if [ "$$(cat $(CASE_DIR)/reset/status)" = 0 ]; then echo "case-xreset: $(XRESET_CASE) was accepted"; exit 1; fi
	@grep -q '^FAIL ring_out_valid' $(CASE_DIR)/reset/simulation.log
	@echo "case-xreset: refused as expected: $$(grep -m1 '^FAIL ring_out_valid' $(CASE_DIR)/reset/simulation.log)"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The finished layout carries the patch list of ECO_PATCH, where there is
# one, and without it no spare may be used. The placed database comes
# before the patch, so there the check expects every listed pin on its
# former net.
SPARE_LINES   := '^(PASS|FAIL|check_spares|Error)'
SPARE_PATCHED := PATCH_LIST=$(ECO_PATCH)
SPARE_PLACED  := PATCH_LIST=$(ECO_PATCH) CHECK_PATCHED=0

check-spares: $(CHECK_DB)
	@mkdir -p $(CHECK_DIR)
	@if $(call check_router,scripts/check_spares.tcl,$(CHECK_DIR)/spares.log,$(SPARE_PATCHED)); then status=0; else status=1; fi; \
	grep -E $(SPARE_LINES) $(CHECK_DIR)/spares.log || tail -5 $(CHECK_DIR)/spares.log; \
	[ $$status -eq 0 ]

SPARE_CASE := tests/cases/spares_group_removed.tcl

case-spares: $(CHECK_DB)
	@mkdir -p $(CASE_DIR)
	@if $(call check_router,scripts/check_spares.tcl,$(CASE_DIR)/spares.log,CHECK_CASE=$(SPARE_CASE) $(SPARE_PATCHED)); then \
	    echo "case-spares: $(SPARE_CASE) was accepted"; exit 1; \
	fi
	@grep -q '^FAIL spare groups' $(CASE_DIR)/spares.log
	@echo "case-spares: refused as expected: $$(grep -m1 '^FAIL spare groups' $(CASE_DIR)/spares.log)"

# refuse_case LOG, SETTINGS: the check with a case applied must fail, and
# the case must say what it changed
define refuse_case
@mkdir -p $(CASE_DIR)
@if $(call check_router,scripts/check_spares.tcl,$(1),$(2)); then echo "$@: the case was accepted"; exit 1; fi
@grep '^case:' $(1) || { echo "$@: the case changed nothing"; grep -E $(SPARE_LINES) $(1) || tail -5 $(1); exit 1; }
endef

# expect_line LOG: the check's line that names what the case changed, which
# the shell variable pattern matches
expect_line = grep -q -E "$$pattern" $(1) || { echo "$@: no line matches $$pattern"; grep -E $(SPARE_LINES) $(1); exit 1; }; \
              echo "$@: refused as expected: $$(grep -m1 -E "$$pattern" $(1))"

# The case rewires a spare of its own list's groups without a row, and the
# check must name it
SMALL_PATCH   := tests/cases/spare_patch_small.csv
UNLISTED_CASE := tests/cases/spare_used_unlisted.tcl
UNLISTED_LOG  := $(CASE_DIR)/spares_unlisted.log

case-spares-unlisted: $(CHECK_DB)
	$(call refuse_case,$(UNLISTED_LOG),CHECK_CASE=$(UNLISTED_CASE) PATCH_LIST=$(SMALL_PATCH))
	@spare=$$(sed -n 's|^case: \(spare_g[0-9]*_[a-z0-9_]*\)/.*|\1|p' $(UNLISTED_LOG)); \
	pattern="^FAIL spare use: .*$$spare used but not in the patch list"; \
	$(call expect_line,$(UNLISTED_LOG))

# The small list applied by itself, a used flop with its branch turned on,
# must pass
LISTED_CASE := tests/cases/spare_patch_rows.tcl
LISTED_LOG  := $(CASE_DIR)/spares_listed.log

check-spares-listed: $(CHECK_DB)
	@mkdir -p $(CASE_DIR)
	@if $(call check_router,scripts/check_spares.tcl,$(LISTED_LOG),CHECK_CASE=$(LISTED_CASE) PATCH_LIST=$(SMALL_PATCH)); then \
	    status=0; else status=1; fi; \
	grep -E '^case:|^FAIL|^PASS spare (patch list|used flops|branch ties)|^check_spares' $(LISTED_LOG) || tail -5 $(LISTED_LOG); \
	[ $$status -eq 0 ]

# The same flop used by a list that leaves its branch off
BRANCH_OFF_PATCH := tests/cases/spare_flop_branch_off.csv
BRANCH_OFF_LOG   := $(CASE_DIR)/spares_branch_off.log

case-spares-branch-off: $(CHECK_DB)
	$(call refuse_case,$(BRANCH_OFF_LOG),CHECK_CASE=$(LISTED_CASE) PATCH_LIST=$(BRANCH_OFF_PATCH))
	@pattern="^FAIL spare used flops: .*spare_g000_flop0 used with its branch spare_branch_strip_gate off"; \
	$(call expect_line,$(BRANCH_OFF_LOG))

# A branch turned on with no row in the list
BRANCH_ON_CASE := tests/cases/spare_branch_turned_on.tcl
BRANCH_ON_LOG  := $(CASE_DIR)/spares_branch_on.log

case-spares-branch-on: $(CHECK_DB)
	$(call refuse_case,$(BRANCH_ON_LOG),CHECK_CASE=$(BRANCH_ON_CASE) $(SPARE_PATCHED))
	@gate=$$(sed -n 's|^case: \(spare_branch_[a-z0-9]*_gate\)/GATE .*|\1|p' $(BRANCH_ON_LOG)); \
	pattern="^FAIL spare branch ties: .*$$gate/GATE on [^ ]+ of [^ ]+, which the patch list does not turn on"; \
	$(call expect_line,$(BRANCH_ON_LOG))

# An area's branch gate and ties lost
BRANCH_GONE_CASE := tests/cases/spare_branch_removed.tcl
BRANCH_GONE_LOG  := $(CASE_DIR)/spares_branch_removed.log

case-spares-branch-removed: $(CHECK_DB)
	$(call refuse_case,$(BRANCH_GONE_LOG),CHECK_CASE=$(BRANCH_GONE_CASE) $(SPARE_PATCHED))
	@area=$$(sed -n 's|^case: branch \([a-z0-9]*\) removed.*|\1|p' $(BRANCH_GONE_LOG)); \
	pattern="^FAIL spare branches: .*no branch gate for $$area \("; \
	$(call expect_line,$(BRANCH_GONE_LOG))

# A spare flop moved ahead of its branch gate onto the free clock
FREE_CLOCK_CASE := tests/cases/spare_flop_free_clock.tcl
FREE_CLOCK_LOG  := $(CASE_DIR)/spares_free_clock.log

case-spares-free-clock: $(CHECK_DB)
	$(call refuse_case,$(FREE_CLOCK_LOG),CHECK_CASE=$(FREE_CLOCK_CASE) $(SPARE_PATCHED))
	@flop=$$(sed -n 's|^case: \(spare_g[0-9]*_flop[0-9]\)/CLK .*|\1|p' $(FREE_CLOCK_LOG)); \
	gate=$$(sed -n 's|^case: .* ahead of \(spare_branch_[a-z0-9]*_gate\)$$|\1|p' $(FREE_CLOCK_LOG)); \
	pattern="^FAIL spare flop clock: .*$$flop on clk without $$gate"; \
	$(call expect_line,$(FREE_CLOCK_LOG))

# A logic input behind a buffer on a spare flop's Q, which the rule of
# release 1.3 took for the scan path
Q_BUFFER_CASE := tests/cases/spare_q_buffer_load.tcl
Q_BUFFER_LOG  := $(CASE_DIR)/spares_q_buffer.log

case-spares-q-buffer: $(CHECK_DB)
	$(call refuse_case,$(Q_BUFFER_LOG),CHECK_CASE=$(Q_BUFFER_CASE) $(SPARE_PATCHED))
	@flop=$$(sed -n 's|^case: .* on \(spare_g[0-9]*_flop[0-9]\)/Q$$|\1|p' $(Q_BUFFER_LOG)); \
	buffer=$$(sed -n 's|^case: .* behind \([^ ]*\) on spare_g.*|\1|p' $(Q_BUFFER_LOG)); \
	pattern="^FAIL spare use: .*$$flop used but not in the patch list \(Q driving [^)]* behind $$buffer\)"; \
	$(call expect_line,$(Q_BUFFER_LOG))

# A patch list named but missing
MISSING_PATCH := tests/cases/no_such_patch.csv
MISSING_LOG   := $(CASE_DIR)/spares_no_list.log

case-spares-no-list: $(CHECK_DB)
	@mkdir -p $(CASE_DIR)
	@if $(call check_router,scripts/check_spares.tcl,$(MISSING_LOG),PATCH_LIST=$(MISSING_PATCH)); then \
	    echo "$@: a missing list was accepted"; exit 1; \
	fi
	@pattern="^FAIL spare patch list: .*no patch list at $(MISSING_PATCH)"; \
	$(call expect_line,$(MISSING_LOG))

# The same check and case on the placed database, as continuous integration
# runs them. There is no clock tree yet, and each spare flop's clock pin is
# on its branch gate's output net.
spare-check-placed: $(PNR_DIR)/5_3_placed.odb
	@env CHECK_DB=$< $(SPARE_PLACED) $(call run_router,scripts/check_spares.tcl,$(PNR_DIR)/check_spares_placed.log) \
	    && tail -1 $(PNR_DIR)/check_spares_placed.log || { grep -E '^(FAIL|Error)' $(PNR_DIR)/check_spares_placed.log; exit 1; }

spare-case-placed: $(PNR_DIR)/5_3_placed.odb
	@if env CHECK_DB=$< CHECK_CASE=$(SPARE_CASE) $(SPARE_PLACED) \
	        $(call run_router,scripts/check_spares.tcl,$(PNR_DIR)/case_spares_placed.log); then \
	    echo "spare-case-placed: $(SPARE_CASE) was accepted"; exit 1; \
	fi
	@grep -q '^FAIL spare groups' $(PNR_DIR)/case_spares_placed.log
	@echo "spare-case-placed: refused as expected: $$(grep -m1 '^FAIL spare groups' $(PNR_DIR)/case_spares_placed.log)"
