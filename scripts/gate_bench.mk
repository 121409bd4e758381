# ============================================================================
# gate_bench.mk : directed testbench runs on a gate netlist and RTL
# ============================================================================

GATE_NETLIST ?= $(PNR_DIR)/$(DESIGN)_final.v
GATE_TEST    ?= errorflag
GATE_DIR     := $(DESIGN_BUILD)/gate_bench
FLAG_DIR     := $(DESIGN_BUILD)/bench_flag

.PHONY: bench-gate bench-flag

# bench_plan DIR: the time unit, the macro model's functional view, and the
# eight-lane top for rxbf8
define bench_plan
{ echo '`timescale 1ns/1ps'; echo '`define FUNCTIONAL'; \
  $(if $(filter rxbf8,$(DESIGN)),echo '`define RXBF8';) } > $(1)/plan.v
endef

# bench_verdict DIR, NAME, WHAT: the run's lines and one verdict line. A run
# passes when the simulator exits 0 and the log ends with BENCH PASS.
define bench_verdict
grep -m 40 -E '^(ERROR|BENCH|clear trials|Checked)' $(1)/simulation.log || tail -20 $(1)/simulation.log; \
if [ $$status -eq 0 ] && [ "$$(tail -1 $(1)/simulation.log)" = "BENCH PASS" ] \
   && ! grep -q "BENCH FAIL" $(1)/simulation.log; then \
    echo "$(2): PASS, $(3) in $$seconds s"; \
else \
    echo "$(2): FAIL, $(3) in $$seconds s, see $(1)/simulation.log"; exit 1; \
fi
endef

# ----------------------------------------------------------------------------
# Gate netlist
# ----------------------------------------------------------------------------

# The netlist is not a prerequisite, so that a stale layout is never rebuilt
# here. It runs with the kit's cell and macro models from an unknown state.
bench-gate:
	@[ -f $(GATE_NETLIST) ] || { echo "bench-gate: FAIL, no netlist $(GATE_NETLIST)"; exit 1; }
	@rm -rf $(GATE_DIR) && mkdir -p $(GATE_DIR)
	@$(call bench_plan,$(GATE_DIR))
	@printf '%s\n' $(abspath $(GATE_DIR)/plan.v $(BENCH_MODELS) $(GATE_NETLIST) $(BENCH_TB)) \
	    +test=$(GATE_TEST) +period_ns=$(BENCH_PERIOD) > $(GATE_DIR)/files.f
	@start=$$(date +%s); \
	$(call simulate,$(GATE_DIR)/files.f,$(BENCH_TOP),$(GATE_DIR)/simulation.log); \
	seconds=$$(( $$(date +%s) - start )); \
	$(call bench_verdict,$(GATE_DIR),bench-gate,test=$(GATE_TEST) on $(GATE_NETLIST))

# ----------------------------------------------------------------------------
# RTL with the error flag checked in every cycle
# ----------------------------------------------------------------------------

# The check is bound into the register block, which only the RTL has, and
# sign-off's bench may not reach inside the design, so it runs here alone
bench-flag:
	@rm -rf $(FLAG_DIR) && mkdir -p $(FLAG_DIR)
	@$(call bench_plan,$(FLAG_DIR))
	@printf '%s\n' $(abspath $(FLAG_DIR)/plan.v $(BENCH_MODELS) $(RTL_FILES) $(BENCH_TB) \
	    tb/rxbf_error_flag_check.sv) +test=$(GATE_TEST) +period_ns=$(BENCH_PERIOD) > $(FLAG_DIR)/files.f
	@start=$$(date +%s); \
	$(call simulate,$(FLAG_DIR)/files.f,$(BENCH_TOP),$(FLAG_DIR)/simulation.log); \
	seconds=$$(( $$(date +%s) - start )); \
	$(call bench_verdict,$(FLAG_DIR),bench-flag,test=$(GATE_TEST) on the RTL)

# ----------------------------------------------------------------------------
# Hand-made faults of the error flag
# ----------------------------------------------------------------------------

# The sign-off's mutant draw takes no mutant in the flag's few lines, so each
# fault of tests/mutants/flag_mutants.py runs the errorflag test on the RTL
# and must be caught
FLAG_MUTANT_DIR := $(DESIGN_BUILD)/flag_mutants
FLAG_MUTANTS    := tests/mutants/flag_mutants.py

.PHONY: flag-mutants

flag-mutants:
	@rm -rf $(FLAG_MUTANT_DIR) && mkdir -p $(FLAG_MUTANT_DIR)
	@survived=0; total=0; \
	for fault in $$(python3 $(FLAG_MUTANTS) list); do \
	    total=$$((total + 1)); dir=$(FLAG_MUTANT_DIR)/$$fault; mkdir -p $$dir; \
	    python3 $(FLAG_MUTANTS) $$fault rtl/rxbf_regs.v $$dir/rxbf_regs.v || exit 1; \
	    $(call bench_plan,$$dir); \
	    printf '%s\n' $(abspath $(BENCH_MODELS)) $$(for file in $(abspath $(RTL_FILES)); do \
	        [ "$$(basename $$file)" = rxbf_regs.v ] && echo $$(realpath $$dir/rxbf_regs.v) || echo $$file; done) \
	        $$(realpath $$dir/plan.v) $(abspath $(BENCH_TB)) +test=$(GATE_TEST) +period_ns=$(BENCH_PERIOD) > $$dir/files.f; \
	    $(call simulate,$$dir/files.f,$(BENCH_TOP),$$dir/simulation.log); \
	    if [ $$status -eq 0 ] && [ "$$(tail -1 $$dir/simulation.log)" = "BENCH PASS" ]; then \
	        survived=$$((survived + 1)); echo "SURVIVED $$fault"; \
	    else \
	        echo "killed   $$fault: $$(grep -m1 -E '^(ERROR|BENCH FAIL)' $$dir/simulation.log || tail -1 $$dir/simulation.log)"; \
	    fi; \
	done; \
	echo "flag-mutants: $$((total - survived)) of $$total killed by test=$(GATE_TEST)"; \
	[ $$survived -eq 0 ]

# ----------------------------------------------------------------------------
# Cases on release 1.2
# ----------------------------------------------------------------------------

# The errorflag test must fail on the released registers unit, whose STATUS
# bit 1 always reads 0, and on the base netlist
BASE_FLAG_DIR := $(DESIGN_BUILD)/bench_flag_base

.PHONY: flag-base-case

flag-base-case:
	@rm -rf $(BASE_FLAG_DIR) && mkdir -p $(BASE_FLAG_DIR)
	@$(call bench_plan,$(BASE_FLAG_DIR))
	@printf '%s\n' $(abspath $(BASE_FLAG_DIR)/plan.v $(BENCH_MODELS) $(BASE_RTL_FILES) $(BENCH_TB)) \
	    +test=$(GATE_TEST) +period_ns=$(BENCH_PERIOD) > $(BASE_FLAG_DIR)/files.f
	@$(call simulate,$(BASE_FLAG_DIR)/files.f,$(BENCH_TOP),$(BASE_FLAG_DIR)/simulation.log); \
	if [ $$status -eq 0 ] && [ "$$(tail -1 $(BASE_FLAG_DIR)/simulation.log)" = "BENCH PASS" ]; then \
	    echo "flag-base-case: test=$(GATE_TEST) passed on the released registers unit"; exit 1; \
	fi; \
	echo "flag-base-case: failed as expected on the released registers unit: $$(grep -m1 '^ERROR' $(BASE_FLAG_DIR)/simulation.log)"; \
	echo "flag-base-case: $$(grep -m1 'BENCH FAIL' $(BASE_FLAG_DIR)/simulation.log)"

# The errorflag test on the patched final netlist, built first if need be
.PHONY: gate-final

gate-final: $(PNR_DIR)/$(DESIGN)_final.v
	@$(MAKE) --no-print-directory bench-gate GATE_NETLIST=$<
