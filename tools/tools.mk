# ============================================================================
# tools.mk : tool commands and options used by the Makefile
# ============================================================================

THREADS ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)

# run_synthesis OUT_DIR, TOP, LANES, KEEP_UNITS (1 for a counting build):
# LANES is empty for a top that sets its own
define run_synthesis
env SYNTH_DIR=$(1) SYNTH_TOP=$(2) SYNTH_LANES=$(3) SYNTH_KEEP_UNITS=$(4) SYNTH_THREADS=$(THREADS) \
    SYNTH_RTL="$(RTL_FILES)" SYNTH_INCLUDE="$(RTL_INCLUDE)" SYNTH_SDC=$(DESIGN_SDC) \
    SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) KIT_DIR=$(KIT_DIR) TECH_LEF=$(TECH_LEF) \
    SRAM_LEF=$(SRAM_LEF) SRAM_LIB_SLOW=$(SRAM_LIB_SLOW) \
    gatesyn $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1
endef

# unit_counts OUT_DIR: cells of each unit, its instances and submodules included
unit_counts = tclsh tools/unit_counts.tcl $(1)/cells_by_unit.rpt > $(1)/unit_counts.txt

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

ROUTER_VERSION := $(shell laypnr -version 2>/dev/null | head -1)

# run_router SCRIPT, LOG
run_router = laypnr -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)

# write_reference OUT_FILE, LANES: the RTL as golden, without the scan
# outputs; LANES is empty for a top that sets its own
define write_reference
gatesyn ref --top $(DESIGN) $(if $(2),-G LANES=$(2)) --threads $(THREADS) \
    --lib $(KIT_DIR)/sg13g2_stdcell_approved_slow_1p08V_125C.lib --lib $(SRAM_LIB_SLOW) \
    --remove-port scan_out --findings $(1).findings -o $(1) $(RTL_FILES) \
    > $(1).log 2>&1
endef

# run_equivalence WORK_DIR: the folder holds job.yaml and its inputs in in/
run_equivalence = cd $(1) && eqcheck --config job.yaml > equivalence.out 2>&1

EQUIV_JOB := tools/eqcheck/flow.yaml

# equivalence_job OUT_FILE: the job with the design's top on both sides
equivalence_job = sed "s/_top: 'rxbf'$$/_top: '$(DESIGN)'/" $(EQUIV_JOB) > $(1)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# run_simulator FILE_LIST, TOP, LOG: four-state gate-level simulation of the
# final netlist, which exits 1 on $error or a failed assertion
run_simulator = poppy sim -f $(1) --top $(2) -nospecify --threads $(THREADS) > $(3) 2>&1

# run_rtl_bench FILE_LIST, TOP, LOG, OPTIONS: one run of the RTL testbench
# in four states, which exits 1 on $error or a failed assertion; OPTIONS
# holds its plusargs, parameters and start state
run_rtl_bench = poppy sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify --threads $(THREADS) $(4) > $(3) 2>&1

# random_start SEED, MODULE: every register below MODULE starts from a random
# two-state value
random_start = --seed $(1) --two-state=random:$(1) --two-state-module $(2)

# bench_parameter NAME, VALUE: a parameter of the testbench's top
bench_parameter = -G $(1)=$(2)
