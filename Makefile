# ============================================================================
# Makefile : rxbf and rxbf8 builds from RTL to GDS, checks and sign-off
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS   += --no-builtin-rules

BUILD  := build
comma  := ,
DESIGN ?= rxbf

# rxbf runs at four lanes and keeps the top of the build folder. The
# derivative rxbf8 is rxbf at eight lanes under a top of its own, and builds
# in a folder of its own.
#
# rxbf's one layout is signed off in two grades, rxbf at 136 MHz and rxbf160
# at 160 MHz, and is synthesized and laid out at 160 MHz. rxbf8 has one grade
# at 136 MHz.
ifeq ($(DESIGN),rxbf)
DESIGN_JSON   := design.json
DESIGN_LANES  := 4
DESIGN_BUILD  := $(BUILD)
DESIGN_GRADES := rxbf rxbf160
DESIGN_SDC    := constraints/rxbf160_func.sdc
FLOW_SDC      := constraints/rxbf160_flow.sdc
else ifeq ($(DESIGN),rxbf8)
DESIGN_JSON   := designs/rxbf8.json
DESIGN_LANES  := 8
DESIGN_BUILD  := $(BUILD)/rxbf8
DESIGN_GRADES := rxbf8
DESIGN_SDC    := constraints/rxbf_func.sdc
FLOW_SDC      := constraints/rxbf_flow.sdc
else
$(error DESIGN must be rxbf or rxbf8)
endif
LANES ?= $(DESIGN_LANES)

# The finished layout that hand-off, checks, power and sign-off read. The
# release's layout is release 3.0's with the channel mask of release 3.1 as
# an ECO (mask); the base is release 3.0's own (base), which the flow below
# rebuilds. Each grade's mask configuration is signed off on the first.
LAYOUT ?= mask
ifeq ($(LAYOUT),mask)
FINAL_DIR      := $(DESIGN_BUILD)/mask/pnr
SIGNOFF_GRADES := $(addsuffix _mask,$(DESIGN_GRADES))
else ifeq ($(LAYOUT),base)
FINAL_DIR      := $(DESIGN_BUILD)/pnr
SIGNOFF_GRADES := $(DESIGN_GRADES)
else
$(error LAYOUT must be mask or base)
endif

ifndef PDK_ROOT
$(error PDK_ROOT must name the folder that holds ihp-sg13g2)
endif

include tools/tools.mk

.PHONY: all kit kit-case synth synth-lanes8 counts floorplan place cts route finish picture spare-picture \
        handoff corner-spef reset-clears lane-zones gate-enables setup-classes guide-case bench-lanes8 bench-random eco ci-flow floorplan-check floorplan-case \
        bench-test-mode test-mode-rtl test-mode-mask test-mode-unguarded test-mode-case \
        equivalence early checks bench signoff test clean FORCE

all: finish

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

KIT_SOURCE  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_SOURCE := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM        := RM_IHPSG13_1P_256x48_c2_bm_bist

TECH_LEF      := $(KIT_SOURCE)/lef/sg13g2_tech.lef
KIT_GDS       := $(KIT_SOURCE)/gds/sg13g2_stdcell.gds
SRAM_LEF      := $(SRAM_SOURCE)/lef/$(SRAM).lef
SRAM_GDS      := $(SRAM_SOURCE)/gds/$(SRAM).gds
SRAM_LIB_SLOW := $(SRAM_SOURCE)/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_LIB_TYP  := $(SRAM_SOURCE)/lib/$(SRAM)_typ_1p20V_25C.lib

# The macro's fast view is characterised at -55 C, the cells' at -40 C.
# It is the closest view the kit ships, and serves the fast corner.
SRAM_LIB_FAST := $(SRAM_SOURCE)/lib/$(SRAM)_fast_1p32V_m55C.lib

RTL_FILES   := $(shell tclsh scripts/design_files.tcl $(DESIGN_JSON) files 2>/dev/null)
RTL_INCLUDE := $(shell tclsh scripts/design_files.tcl $(DESIGN_JSON) inc 2>/dev/null)

# FUNC_SDC is the functional sign-off file of the design's first grade, and
# DESIGN_SDC the functional file that synthesis and layout are constrained by
FUNC_SDC        := constraints/rxbf_func.sdc
SHIFT_SDC       := constraints/rxbf_shift.sdc
SIGNOFF_SDC_DIR := /opt/signoff
SIGNOFF_CONFIG  := signoff/$(DESIGN).toml

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# stamp FILES, SETTINGS: $@ is rewritten only when the bytes of a file or the
# settings change, so that a stage never reruns for a date alone. The new
# stamp takes the shell's process number, so that two builds sharing a stamp
# (the approved views of rxbf and rxbf8) do not take each other's file.
define stamp
@mkdir -p $(@D)
@new=$@.new.$$$$; { echo '$(strip $(2))'; sha256sum $(1) < /dev/null; } > $$new; \
    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Approved cell views
# ----------------------------------------------------------------------------

CORNERS    := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
KIT_DIR    := $(BUILD)/kit
KIT_LEF    := $(KIT_DIR)/sg13g2_stdcell_approved.lef
KIT_LIBS   := $(foreach corner,$(CORNERS),$(KIT_DIR)/sg13g2_stdcell_approved_$(corner).lib)
KIT_INPUTS := $(KIT_SOURCE)/lef/sg13g2_stdcell.lef \
              $(foreach corner,$(CORNERS),$(KIT_SOURCE)/lib/sg13g2_stdcell_$(corner).lib)

LIB_SLOW := $(KIT_DIR)/sg13g2_stdcell_approved_slow_1p08V_125C.lib $(SRAM_LIB_SLOW)
LIB_TYP  := $(KIT_DIR)/sg13g2_stdcell_approved_typ_1p20V_25C.lib $(SRAM_LIB_TYP)
LIB_FAST := $(KIT_DIR)/sg13g2_stdcell_approved_fast_1p32V_m40C.lib $(SRAM_LIB_FAST)

kit: $(KIT_LEF) $(KIT_LIBS)

$(KIT_DIR)/inputs.sha: FORCE
	$(call stamp,$(KIT_INPUTS) scripts/make_kit.tcl)

$(KIT_LEF) $(KIT_LIBS) &: $(KIT_DIR)/inputs.sha
	@tclsh scripts/make_kit.tcl $(KIT_DIR) $(KIT_INPUTS)

# The script must refuse a kit view that lacks one of the cells it removes
KIT_CASE := tests/cases/sg13g2_stdcell_missing_latch.lib

kit-case:
	@mkdir -p $(BUILD)/kit_case
	@if tclsh scripts/make_kit.tcl $(BUILD)/kit_case $(KIT_CASE) 2> $(BUILD)/kit_case/make_kit.err; then \
	    echo "kit-case: $(KIT_CASE) was accepted"; exit 1; \
	fi
	@grep -q "sg13g2_dllrq_1 is absent" $(BUILD)/kit_case/make_kit.err
	@echo "kit-case: refused as expected: $$(head -1 $(BUILD)/kit_case/make_kit.err)"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# LANES = 4 is rxbf's value, chosen from the first synthesis as the count
# nearest the planned size, and goes to build/synth. rxbf at LANES = 8 is
# synthesized beside it for the size comparison. rxbf8 sets its own lane
# count and goes to build/rxbf8/synth.
ifeq ($(filter 4 8,$(LANES)),)
$(error LANES must be 4 or 8)
endif
ifeq ($(DESIGN),rxbf)
SYNTH_DIR := $(BUILD)/synth$(if $(filter $(DESIGN_LANES),$(LANES)),,_lanes$(LANES))
else
SYNTH_DIR := $(DESIGN_BUILD)/synth
endif
COUNT_DIR := $(BUILD)/counts

# The layout is built from the design's own netlist. The registers unit of
# release 1.2, before the error flag, stays in base/ for the case that the
# bench must fail on it.
BASE_RTL_FILES := $(foreach file,$(RTL_FILES),$(if $(wildcard base/$(file)),base/$(file),$(file)))
NETLIST        := $(SYNTH_DIR)/$(DESIGN).v

SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(SYNTH_SCRIPT) $(DESIGN_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl \
               $(KIT_LEF) $(firstword $(LIB_SLOW)) $(TECH_LEF) $(SRAM_LEF) $(SRAM_LIB_SLOW)

# synthesis_rules DIR, TOP, LANES, KEEP_UNITS: LANES is left empty for a
# top that sets its own
define synthesis_rules
$(1)/inputs.sha: FORCE $(KIT_LEF) $(KIT_LIBS)
	$$(if $$(RTL_FILES),,$$(error $(DESIGN_JSON) lists no RTL files))
	$$(call stamp,$$(SYNTH_INPUTS),TOP=$(2) LANES=$(3) KEEP_UNITS=$(4) $(SYNTH_VERSION))

$(1)/$(2).v: $(1)/inputs.sha
	@echo "synthesis: $(2)$(if $(3), at LANES = $(3)) into $(1)"
	@rm -rf $(1)/stages
	@$$(call run_synthesis,$(1),$(2),$(3),$(4)) || { tail -20 $(1)/synth.log; exit 1; }
	$(if $(filter 1,$(4)),@$$(call unit_counts,$(1)))
endef

ifeq ($(DESIGN),rxbf)
$(eval $(call synthesis_rules,$(BUILD)/synth,rxbf,$(DESIGN_LANES),0))
$(eval $(call synthesis_rules,$(BUILD)/synth_lanes8,rxbf,8,0))
$(eval $(call synthesis_rules,$(COUNT_DIR)/lanes8,rxbf,8,1))
$(eval $(call synthesis_rules,$(COUNT_DIR)/lanes4,rxbf,4,1))
else
$(eval $(call synthesis_rules,$(SYNTH_DIR),$(DESIGN),,0))
endif

synth: $(SYNTH_DIR)/$(DESIGN).v

synth-lanes8: $(BUILD)/synth_lanes8/rxbf.v

# The counts by unit come from builds that keep the units as modules; the
# totals of the flat builds stand beside them
counts: $(BUILD)/synth/rxbf.v $(BUILD)/synth_lanes8/rxbf.v $(COUNT_DIR)/lanes8/rxbf.v $(COUNT_DIR)/lanes4/rxbf.v
	@for lanes in 8 4; do \
	    flat=$(BUILD)/synth$$([ $$lanes = 4 ] || echo _lanes$$lanes); \
	    echo "LANES = $$lanes"; \
	    grep -E '^(cells|registers|area) ' $$flat/results.rpt | sed "s|^|  flat build $$flat: |"; \
	    cat $(COUNT_DIR)/lanes$$lanes/unit_counts.txt; echo; \
	done

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each step runs one script of flow/ in the router. The script opens the
# database of the step before it under RESULTS_DIR and saves its own there,
# with a DEF beside it. The settings and helpers of flow/ count as inputs of
# every step.
PNR_DIR     := $(DESIGN_BUILD)/pnr
STEPS       := floorplan pins scan_swap pdn place cts route eco finish
FLOW_SHARED := $(filter-out $(STEPS:%=flow/%.tcl) flow/picture.tcl flow/design_%.tcl,$(wildcard flow/*)) \
               flow/design_$(DESIGN).tcl

export DESIGN_NAME  := $(DESIGN)
export RESULTS_DIR  := $(PNR_DIR)
export NETLIST_FILE := $(NETLIST)
export SDC_FILE     := $(FLOW_SDC)
export KIT_DIR THREADS

LAYOUT_INPUTS = $(FLOW_SHARED) $(FLOW_SDC) $(DESIGN_SDC) $(SIGNOFF_SDC_DIR)/sdc.tcl \
                $(TECH_LEF) $(KIT_LEF) $(KIT_LIBS) $(SRAM_LEF) $(SRAM_LIB_SLOW) $(SRAM_LIB_TYP) $(SRAM_LIB_FAST)

# layout_step SCRIPT, INPUT, OUTPUT_STAGE, NAME, SETTINGS: NAME names the
# stamp and log of a script that runs more than once, and SETTINGS go to its
# environment
define layout_step
$(PNR_DIR)/$(or $(4),$(1)).sha: FORCE $(2) $(KIT_LEF) $(KIT_LIBS)
	$$(call stamp,flow/$(1).tcl $(2) $$(LAYOUT_INPUTS),$(ROUTER_VERSION) $(5))

$(PNR_DIR)/$(3).odb: $(PNR_DIR)/$(or $(4),$(1)).sha
	@echo "layout: flow/$(1).tcl$(if $(4), to $(3))"
	@rm -f $$@
	@$(if $(5),env $(5)) $$(call run_router,flow/$(1).tcl,$(PNR_DIR)/$(or $(4),$(1)).log) \
	    || { tail -30 $(PNR_DIR)/$(or $(4),$(1)).log; exit 1; }
	@test -s $$@ || { echo "layout: flow/$(1).tcl saved no $$@"; exit 1; }
endef

$(eval $(call layout_step,floorplan,$(NETLIST),1_floorplan))
$(eval $(call layout_step,pins,$(PNR_DIR)/1_floorplan.odb,2_pins))
$(eval $(call layout_step,scan_swap,$(PNR_DIR)/2_pins.odb,3_scan_swap))
$(eval $(call layout_step,pdn,$(PNR_DIR)/3_scan_swap.odb,4_pdn))
$(eval $(call layout_step,place,$(PNR_DIR)/4_pdn.odb,5_3_placed))
$(eval $(call layout_step,cts,$(PNR_DIR)/5_3_placed.odb,6_cts))
$(eval $(call layout_step,route,$(PNR_DIR)/6_cts.odb,7_route))
$(eval $(call layout_step,eco,$(PNR_DIR)/7_route.odb,8_eco))

# A metal-only change (ECO_PATCH names its patch list) finishes the routed
# database as the base, patches it into 9_patch and finishes that as the
# final layout. Without one, the routed database is finished as it is.
ECO_PATCH ?=
BASE_DEF  := $(PNR_DIR)/$(DESIGN)_base.def

ifneq ($(ECO_PATCH),)
$(eval $(call layout_step,finish,$(PNR_DIR)/8_eco.odb,$(DESIGN)_base,base_finish,FINISH_INPUT=8_eco FINISH_STAGE=$(DESIGN)_base))
include eco/eco.mk
$(eval $(call layout_step,finish,$(PNR_DIR)/9_patch.odb,$(DESIGN)_final,finish,FINISH_INPUT=9_patch FINISH_STAGE=$(DESIGN)_final))
else
$(eval $(call layout_step,finish,$(PNR_DIR)/8_eco.odb,$(DESIGN)_final,finish,FINISH_INPUT=8_eco FINISH_STAGE=$(DESIGN)_final))
endif

# DEF and netlist of a database, for sign-off, equivalence and hand-off
$(PNR_DIR)/%.def $(PNR_DIR)/%.v &: $(PNR_DIR)/%.odb scripts/export_views.tcl
	@env VIEW_DB=$< VIEW_DEF=$(PNR_DIR)/$*.def VIEW_VERILOG=$(PNR_DIR)/$*.v \
	    $(call run_router,scripts/export_views.tcl,$(PNR_DIR)/$*.export.log) \
	    || { tail -20 $(PNR_DIR)/$*.export.log; exit 1; }

# The kit's technology file maps the DEF layers, and the cell layouts
# replace the LEF abstracts
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt

$(PNR_DIR)/%.gds: $(PNR_DIR)/%.def scripts/merge_gds.py
	@echo "layout: GDS merge of $*"
	@klayout -zz -r scripts/merge_gds.py -rd def_file=$< -rd gds_out=$@ -rd top=$(DESIGN) \
	    -rd technology=$(KLAYOUT_TECH) -rd lef_files="$(TECH_LEF) $(KIT_LEF) $(SRAM_LEF)" \
	    -rd cell_gds="$(KIT_GDS) $(SRAM_GDS)" > $(PNR_DIR)/$*.merge.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/$*.merge.log; exit 1; }

floorplan: $(PNR_DIR)/4_pdn.odb
place:     $(PNR_DIR)/5_3_placed.def $(PNR_DIR)/5_3_placed.v
cts:       $(PNR_DIR)/6_cts.odb
route:     $(PNR_DIR)/7_route.odb
eco:       $(PNR_DIR)/8_eco.odb
finish:    $(PNR_DIR)/$(DESIGN)_final.def $(PNR_DIR)/$(DESIGN)_final.v $(PNR_DIR)/$(DESIGN)_final.gds

# A picture of one stage for the README. The router draws none, so the open
# layout tool draws it from the stage's DEF.
PICTURE_STAGE   ?= $(DESIGN)_final
PICTURE_ROUTING ?= $(if $(filter $(DESIGN)_final,$(PICTURE_STAGE)),1,0)

picture: $(PNR_DIR)/$(PICTURE_STAGE).def
	@env QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(PICTURE_STAGE) PICTURE_ROUTING=$(PICTURE_ROUTING) \
	    openroad -exit -no_init -no_splash -threads $(THREADS) flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/picture.log; exit 1; }
	@echo "picture: $(PNR_DIR)/$(PICTURE_STAGE).png"

# The finished placement with the spare groups marked. The picture above
# can mark no cell without a window, so the layout viewer draws this one.
spare-picture: $(PNR_DIR)/$(DESIGN)_final.def scripts/spare_picture.py
	@env QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/spare_picture.py -rd def_file=$< \
	    -rd lef_files="$(TECH_LEF) $(KIT_LEF) $(SRAM_LEF)" \
	    -rd png_out=$(PNR_DIR)/$(DESIGN)_spares.png > $(PNR_DIR)/spare_picture.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/spare_picture.log; exit 1; }
	@tail -1 $(PNR_DIR)/spare_picture.log

# Parasitics of each corner: the finished layout's nominal extraction with
# its capacitance at the corner's maximum (slow) or minimum (fast) RC, as the
# sign-off's corners read it
CORNER_CAPACITANCE := slow:1.12 typical:1.0 fast:0.88

$(PNR_DIR)/$(DESIGN)_final_%.spef: $(PNR_DIR)/$(DESIGN)_final.odb scripts/corner_spef.tcl
	@factor=$$(echo $(CORNER_CAPACITANCE) | tr ' ' '\n' | sed -n 's/^$*://p'); \
	 [ -n "$$factor" ] || { echo "no capacitance factor for corner $*"; exit 1; }; \
	 tclsh scripts/corner_spef.tcl $(PNR_DIR)/$(DESIGN)_final.spef $@ $$factor

corner-spef: $(foreach corner,slow typical fast,$(PNR_DIR)/$(DESIGN)_final_$(corner).spef)

# Asynchronous clear pins that each reset port reaches in the final netlist
reset-clears: kit $(FINAL_DIR)/$(DESIGN)_final.v
	python3 scripts/reset_fanout.py $(FINAL_DIR)/$(DESIGN)_final.v rst_n,ring_rst_n $(LIB_SLOW)

include scripts/handoff.mk
include eco/mask.mk

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Share of each lane's cells that stay in their guide zone after the final
# placement; the zones guide the first global placement only
lane-zones: $(PNR_DIR)/$(DESIGN)_final.odb
	@env ZONES_DB=$< $(call run_router,scripts/report_lane_zones.tcl,$(PNR_DIR)/lane_zones.log) \
	    || { tail -5 $(PNR_DIR)/lane_zones.log; exit 1; }
	@sed -n '/^lane /,$$p' $(PNR_DIR)/lane_zones.log | tee $(PNR_DIR)/reports/lane_zones.txt

# Setup and hold on the enable of every clock gate, at each corner and mode
# of the finished layout, with the functional file of the fastest grade,
# and the worst of each group of gates (setup at slow, hold at fast, func). GATE_NAMES narrows the report to the gates that its
# glob patterns match, and each pattern must match one (write ? or \[ for a
# bracket of an instance name).
GATE_NAMES  ?=
ENABLE_DIR  := $(DESIGN_BUILD)/gate_enables
ENABLE_SPEF := $(foreach corner,slow typical fast,$(FINAL_DIR)/$(DESIGN)_final_$(corner).spef)

gate-enables: $(FINAL_DIR)/$(DESIGN)_final.odb $(ENABLE_SPEF) $(DESIGN_SDC) $(SHIFT_SDC)
	@mkdir -p $(ENABLE_DIR)
	@failed=0; sessions=0; \
	for corner in $(CLOCK_CORNERS); do \
	    for mode in $(CLOCK_MODES); do \
	        log=$(ENABLE_DIR)/$${corner}_$$mode.log; \
	        sessions=$$((sessions + 1)); \
	        env RESULTS_DIR=$(FINAL_DIR) CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SDC=$(call clock_sdc,$$mode) GATE_NAMES="$(GATE_NAMES)" \
	            $(call run_router,scripts/report_gate_enables.tcl,$$log) || failed=$$((failed + 1)); \
	        grep -E '^(worst|FAIL|gate enables)' $$log || tail -5 $$log; \
	    done; \
	done; \
	echo "gate-enables: $$failed of $$sessions sessions failed"; \
	[ $$failed -eq 0 ]
	$(if $(GATE_NAMES),,@python3 scripts/gate_enable_groups.py --setup $(ENABLE_DIR)/slow_func.log \
	    --hold $(ENABLE_DIR)/fast_func.log --out $(ENABLE_DIR)/groups.txt | tail -1)

# Failing setup endpoints of the finished layout by register class, at the
# slow corner with the design's own functional constraints. CLASS_SPEF may
# name other parasitics of the same layout, such as the sign-off's.
CLASS_DIR  := $(DESIGN_BUILD)/setup_classes
CLASS_SPEF ?= $(FINAL_DIR)/$(DESIGN)_final_slow.spef

setup-classes: $(FINAL_DIR)/$(DESIGN)_final.odb $(CLASS_SPEF) $(DESIGN_SDC)
	@mkdir -p $(CLASS_DIR)
	@env CLASS_DB=$< CLASS_SPEF=$(CLASS_SPEF) CLASS_SDC=$(DESIGN_SDC) CLASS_LIBS="$(LIB_SLOW)" \
	    CLASS_REPORT=$(CLASS_DIR)/classes.txt $(call run_router,scripts/report_setup_classes.tcl,$(CLASS_DIR)/classes.log) \
	    || { tail -5 $(CLASS_DIR)/classes.log; exit 1; }
	@sed -n '1,/^$$/p' $(CLASS_DIR)/classes.txt

# A guide that matches nothing must stop the flow: the netlist that rxbf8's
# layout reads, with the instance prefix left out
GUIDE_CASE     := tests/cases/guide_prefix_missing.tcl
GUIDE_CASE_DIR := $(BUILD)/rxbf8/guide_case
GUIDE_NETLIST  := $(BUILD)/rxbf8/synth/rxbf8.v

guide-case: kit
	@test -s $(GUIDE_NETLIST) || $(MAKE) --no-print-directory DESIGN=rxbf8 $(GUIDE_NETLIST)
	@rm -rf $(GUIDE_CASE_DIR) && mkdir -p $(GUIDE_CASE_DIR)
	@if env DESIGN_NAME=rxbf8 DESIGN_SETTINGS=$(GUIDE_CASE) RESULTS_DIR=$(GUIDE_CASE_DIR) NETLIST_FILE=$(GUIDE_NETLIST) \
	        $(call run_router,flow/floorplan.tcl,$(GUIDE_CASE_DIR)/floorplan.log); then \
	    echo "guide-case: $(GUIDE_CASE) was accepted"; exit 1; \
	fi
	@grep -q "guide reduce: \*reduce\* matches no cell" $(GUIDE_CASE_DIR)/floorplan.log
	@echo "guide-case: stopped as expected: $$(grep -m1 'matches no cell' $(GUIDE_CASE_DIR)/floorplan.log)"

# check_layout DATABASE: macros legal and every supply pin on a connected grid
check_layout = env CHECK_DB=$(1) $(call run_router,scripts/check_placed.tcl,$(1:.odb=.check.log)) \
               && tail -1 $(1:.odb=.check.log) || { tail -20 $(1:.odb=.check.log); exit 1; }

# The flow through global placement, as continuous integration runs it
ci-flow: place
	@$(call check_layout,$(PNR_DIR)/5_3_placed.odb)

# Floorplan and scan targets of the placed design, and a case that the
# check must refuse
FLOORPLAN_CASE := tests/cases/floorplan_mirrored_macro.tcl

floorplan-check: place
	@$(call run_router,scripts/check_floorplan.tcl,$(PNR_DIR)/check_floorplan.log) \
	    && tail -1 $(PNR_DIR)/check_floorplan.log || { grep FAIL $(PNR_DIR)/check_floorplan.log; exit 1; }

floorplan-case: place
	@if env CHECK_CASE=$(FLOORPLAN_CASE) \
	        $(call run_router,scripts/check_floorplan.tcl,$(PNR_DIR)/floorplan_case.log); then \
	    echo "floorplan-case: $(FLOORPLAN_CASE) was accepted"; exit 1; \
	fi
	@grep -q "^FAIL macro orientation" $(PNR_DIR)/floorplan_case.log
	@echo "floorplan-case: refused as expected: $$(grep -m1 '^FAIL' $(PNR_DIR)/floorplan_case.log)"

# Equivalence of the placed netlist, scan chains stitched, with the RTL it
# was built from
EQUIV_DIR := $(DESIGN_BUILD)/equivalence
PLACED_NETLIST := $(PNR_DIR)/5_3_placed.v

$(EQUIV_DIR)/inputs.sha: FORCE $(PLACED_NETLIST) $(NETLIST)
	$(call stamp,$(PLACED_NETLIST) $(NETLIST) $(DESIGN_JSON) $(RTL_FILES) $(EQUIV_JOB) \
	             $(firstword $(LIB_SLOW)) $(SRAM_LIB_SLOW) scripts/drop_ports.tcl,$(EQUIV_VERSION))

$(EQUIV_DIR)/verdict: $(EQUIV_DIR)/inputs.sha
	@echo "equivalence: $(PLACED_NETLIST) against the RTL"
	@rm -rf $(EQUIV_DIR)/in $@ && mkdir -p $(EQUIV_DIR)/in
	@$(call write_reference,$(EQUIV_DIR)/in/ref.v,$(if $(filter rxbf,$(DESIGN)),$(DESIGN_LANES))) || { tail -20 $(EQUIV_DIR)/in/ref.v.log; exit 1; }
	@tclsh scripts/drop_ports.tcl $(PLACED_NETLIST) $(EQUIV_DIR)/in/net.v $(DESIGN) scan_out
	@cp -r $(dir $(NETLIST))stages $(EQUIV_DIR)/in/stages
	@cp $(firstword $(LIB_SLOW)) $(EQUIV_DIR)/in/cells.lib
	@cp $(SRAM_LIB_SLOW) $(EQUIV_DIR)/in/sram.lib
	@$(call equivalence_job,$(EQUIV_DIR)/job.yaml)
	@$(call run_equivalence,"$$(realpath $(EQUIV_DIR))") || { tail -5 $(EQUIV_DIR)/equivalence.out; exit 1; }
	@tail -1 $(EQUIV_DIR)/equivalence.out | tee $@

equivalence: $(EQUIV_DIR)/verdict

# ----------------------------------------------------------------------------
# RTL testbench outside sign-off
# ----------------------------------------------------------------------------

# The kit's simulation models of the cells and the macro stand in for the
# instances that the RTL makes
BENCH_MODELS := $(KIT_SOURCE)/verilog/sg13g2_udp.v $(KIT_SOURCE)/verilog/sg13g2_stdcell.v \
                $(SRAM_SOURCE)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_SOURCE)/verilog/$(SRAM).v
BENCH_TB     := $(shell tclsh scripts/design_files.tcl $(DESIGN_JSON) bench.files 2>/dev/null)
BENCH_TOP    := rxbf_tb
BENCH_EXTRA  :=
BENCH_PERIOD := 7.35

# bench_runs DIR, OPTIONS, RUNS: each line of RUNS is one run's plusargs. A
# run passes when the simulator exits 0 and its last line is BENCH PASS.
define bench_runs
@rm -rf $(1) && mkdir -p $(1)
@printf '%s\n' $(abspath $(BENCH_MODELS) $(RTL_FILES) $(BENCH_TB) $(BENCH_EXTRA)) > $(1)/files.f
@passed=0; failed=0; number=0; \
while read -r plusargs; do \
    number=$$((number + 1)); log=$(1)/run$$number.log; \
    echo "$$plusargs" > $$log.args; \
    if $(call run_rtl_bench,$(1)/files.f,$(BENCH_TOP),$$log,$(2) $$plusargs +period_ns=$(BENCH_PERIOD)) \
       && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
        passed=$$((passed + 1)); echo "pass  $$plusargs"; \
    else \
        failed=$$((failed + 1)); echo "FAIL  $$plusargs ($$log)"; grep -m3 -i -E "BENCH FAIL|error|assert" $$log || tail -3 $$log; \
    fi; \
done < <(printf '%s\n' $(3)); \
echo "$(notdir $(1)): $$passed passed, $$failed failed" | tee $(1)/summary; \
[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

# Every sign-off run of the bench on the design built at LANES = 8, by a
# configuration outside the sign-off's bench files
bench-lanes8: BENCH_TOP   := rxbf_lanes8
bench-lanes8: BENCH_EXTRA := tb/rxbf_lanes8.sv
bench-lanes8:
	$(call bench_runs,$(BUILD)/bench_lanes8,$(call bench_parameter,DUT_LANES,8),"$$(tclsh scripts/design_files.tcl $(DESIGN_JSON) bench.plusargs lines)")

# Runs from a random start state of every register of the design, before
# the first reset, for three seeds each
RANDOM_START_RUNS := +test=workload +test=resets +test=crossing@+seed=1 +test=registers

bench-random:
	$(call bench_runs,$(BUILD)/bench_random,,"$$(for seed in 1 2 3; do for run in $(RANDOM_START_RUNS); do \
	    echo "$(call random_start,$$seed,$(DESIGN)) $${run//@/ }"; done; done)")

# Test-mode runs from a random start state of every register. Both resets
# fall and rise with the clocks stopped, and capture pulses follow. The
# second run of each seed also pulses the clocks while the resets are low.
# The design and its channel-mask copy both run, even when one fails.
TEST_MODE_TARGETS := test-mode-rtl test-mode-mask test-mode-unguarded
TEST_MODE_SEEDS   := 1 2 3 4 5 6 7 8
TEST_MODE_OPTIONS := $(if $(filter rxbf8,$(DESIGN)),$(call bench_parameter,RXBF8,1))
TEST_MODE_RUNS     = "$$(for seed in $(TEST_MODE_SEEDS); do for run in '' +capture_in_reset; do \
                         echo "$(call random_start,$$seed,$(DESIGN)) $$run"; done; done)"

$(TEST_MODE_TARGETS): BENCH_TOP := rxbf_test_mode_tb
$(TEST_MODE_TARGETS): BENCH_TB  := tb/rxbf_test_mode_tb.sv

bench-test-mode:
	@failed=0; \
	for copy in rtl mask; do \
	    $(MAKE) --no-print-directory test-mode-$$copy || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

test-mode-rtl:
	$(call bench_runs,$(DESIGN_BUILD)/test_mode_rtl,$(TEST_MODE_OPTIONS),$(TEST_MODE_RUNS))

test-mode-mask: RTL_FILES := $(MASK_RTL_FILES)
test-mode-mask: $(MASK_READY)
	$(call bench_runs,$(DESIGN_BUILD)/test_mode_mask,$(TEST_MODE_OPTIONS),$(TEST_MODE_RUNS))

# The same runs must fail on a copy of the RTL in which the checks of the
# top, apodization and reduction do not wait for the synchronous core reset
TEST_MODE_CASE     := tests/cases/test_mode_unguarded.patch
TEST_MODE_CASE_SRC := $(BUILD)/test_mode_case_src
TEST_MODE_CASE_DIR := $(DESIGN_BUILD)/test_mode_case

# The copy is cheap, so it is made again at every run
$(TEST_MODE_CASE_SRC)/applied: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r rtl $(@D)/
	@patch -s -p1 -d $(@D) < $(TEST_MODE_CASE) || { echo "test-mode-case: $(TEST_MODE_CASE) does not apply"; exit 1; }
	@find $(@D) -name '*.orig' -delete
	@touch $@

test-mode-unguarded: RTL_FILES := $(addprefix $(TEST_MODE_CASE_SRC)/,$(RTL_FILES))
test-mode-unguarded: $(TEST_MODE_CASE_SRC)/applied
	$(call bench_runs,$(TEST_MODE_CASE_DIR),$(TEST_MODE_OPTIONS),$(TEST_MODE_RUNS))

test-mode-case:
	@mkdir -p $(DESIGN_BUILD)
	@if $(MAKE) --no-print-directory test-mode-unguarded > $(DESIGN_BUILD)/test_mode_case.log 2>&1; then \
	    echo "$@: every run passed with $(TEST_MODE_CASE)"; exit 1; fi
	@grep -q -E 'test_mode_case_src/rtl/rxbf(_reduce)?\.v:[0-9]+' $(TEST_MODE_CASE_DIR)/run*.log \
	    || { echo "$@: no run failed on a check of the top or the reduction"; tail -5 $(DESIGN_BUILD)/test_mode_case.log; exit 1; }
	@echo "$@: failed as expected with $(TEST_MODE_CASE): $$(cat $(TEST_MODE_CASE_DIR)/summary)"
	@grep -l -E 'test_mode_case_src/rtl/rxbf(_reduce)?\.v:[0-9]+' $(TEST_MODE_CASE_DIR)/run*.log | sort -V | while read -r log; do \
	    echo "  $$(cat $$log.args): $$(grep -m1 -o -E 'rtl/rxbf(_reduce)?\.v:[0-9]+' $$log)"; done

# Constraints and taps of the placed design in every mode and corner
EARLY_DIR := $(DESIGN_BUILD)/early

early: kit $(PNR_DIR)/5_3_placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/5_3_placed.def --out $(EARLY_DIR) -j $(THREADS)

# The project's own checks beside the sign-off command
checks: kit-case own-checks check-cases check-views case-views $(if $(filter mask,$(LAYOUT)),mask-lef-pins mask-lef-case)
	@$(call check_layout,$(FINAL_DIR)/$(DESIGN)_final.odb)
	@env RESULTS_DIR=$(FINAL_DIR) CHECK_DB=$(FINAL_DIR)/$(DESIGN)_final.odb \
	    $(call run_router,scripts/check_floorplan.tcl,$(FINAL_DIR)/check_floorplan_final.log) \
	    && tail -1 $(FINAL_DIR)/check_floorplan_final.log || { grep FAIL $(FINAL_DIR)/check_floorplan_final.log; exit 1; }

include scripts/checks.mk
include scripts/gate_bench.mk

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The operating power over the beamforming window, as the sign-off counts it,
# and the whole-run average that releases 1.0 to 1.3 gave, each from the
# power check alone on the finished layout
POWER_DIR := $(DESIGN_BUILD)/power
TYP_LIB   := $(KIT_DIR)/sg13g2_stdcell_approved_typ_1p20V_25C.lib

.PHONY: power power-wholerun power-table

power: kit $(FINAL_DIR)/$(DESIGN)_final.def
	for grade in $(SIGNOFF_GRADES); do \
	    signoff run signoff/$$grade.toml --only power --out $(POWER_DIR)/operating_$$grade -j $(THREADS); \
	done

power-wholerun: kit $(PNR_DIR)/$(DESIGN)_final.def
	signoff run signoff/$(DESIGN)_wholerun.toml --only power --out $(POWER_DIR)/wholerun -j $(THREADS)

# Table by unit from the instance report of a power run; POWER_RUN names the
# run's folder (a whole sign-off's by default)
POWER_RUN ?= $(BUILD)/signoff/$(DESIGN)

power-table: $(PNR_DIR)/$(DESIGN)_final.v
	@python3 scripts/power_table.py --instances $(POWER_RUN)/power/instances.tsv --netlist $< --liberty $(TYP_LIB) \
	    $(if $(filter rxbf8,$(DESIGN)),--prefix u_rxbf.) --run $(notdir $(POWER_RUN)) --csv $(POWER_RUN)/power_table.csv --rst $(POWER_RUN)/power_table.rst \
	    | tee $(POWER_RUN)/power_table.txt

# ----------------------------------------------------------------------------
# Sign-off and continuous integration
# ----------------------------------------------------------------------------

# The own checks run even where the sign-off command fails. The command
# stands on a line of its own, so that make -n only prints it. SIGNOFF_FLAGS
# takes --record after a change that moves the main figures, and --release
# for a release.
# Each grade is signed off in turn, into build/signoff/GRADE, or
# build/signoff/GRADE_TAG with SIGNOFF_TAG set, so that a recorded run's
# reports are kept apart from a later release run.
SIGNOFF_STATUS := $(DESIGN_BUILD)/signoff.status
SIGNOFF_FLAGS  ?=
SIGNOFF_TAG    ?=

# Jobs of a whole sign-off, which runs alone. The layout's THREADS stay at
# their own value, since the base must rebuild to release 3.0's bytes.
SIGNOFF_JOBS ?= $(THREADS)

signoff: kit synth finish $(if $(filter mask,$(LAYOUT)),mask-final) handoff
	@echo 0 > $(SIGNOFF_STATUS)
	@for grade in $(SIGNOFF_GRADES); do \
	    echo "sign-off of $$grade"; \
	    signoff run signoff/$$grade.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$${grade}$(if $(SIGNOFF_TAG),_$(SIGNOFF_TAG)) -j $(SIGNOFF_JOBS) \
	        || echo 1 > $(SIGNOFF_STATUS); \
	done
	$(MAKE) --no-print-directory checks
	@exit $$(cat $(SIGNOFF_STATUS))

# Each step runs even after a failure, and the last line counts them. A
# step written DESIGN:TARGET runs for that design. The layout steps check
# the base, release 3.0's layout, which the flow rebuilds; the mask's ECO
# on it is left to make signoff, to keep continuous integration near 20
# minutes.
TEST_STEPS := kit-case bench bench-lanes8 bench-random bench-test-mode test-mode-case flag-mutants ci-flow floorplan-check floorplan-case floorplan-case-fill \
              spare-check-placed \
              spare-case-placed equivalence early bench-flag flag-base-case check-spares case-spares-unlisted \
              check-spares-listed case-spares-branch-off case-spares-branch-on case-spares-branch-removed \
              case-spares-free-clock case-spares-q-buffer case-spares-no-list gate-final \
              rxbf8:bench rxbf8:bench-test-mode rxbf8:ci-flow rxbf8:floorplan-check rxbf8:floorplan-case rxbf8:spare-check-placed \
              rxbf8:equivalence rxbf8:early guide-case bench-mask mask-case mask-mutants mask-base-case

# rxbf8 shares rxbf's RTL and bench, so its mutants are left to its whole
# sign-off, to keep continuous integration near 20 minutes
BENCH_CHECKS := lock,design,bench,$(if $(filter rxbf,$(DESIGN)),mutants$(comma))coverage

# A further grade runs the bench at its own clock
bench: kit
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out $(DESIGN_BUILD)/test/signoff -j $(THREADS)
	for grade in $(filter-out $(DESIGN),$(DESIGN_GRADES)); do \
	    signoff run signoff/$$grade.toml --only lock,design,bench --out $(DESIGN_BUILD)/test/signoff_$$grade -j $(THREADS); \
	done

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	    echo "== $$step"; \
	    design=$(DESIGN); target=$$step; \
	    case $$step in *:*) design=$${step%%:*}; target=$${step#*:};; esac; \
	    if $(MAKE) --no-print-directory LAYOUT=base DESIGN=$$design $$target; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)/kit $(BUILD)/kit_case $(BUILD)/synth $(BUILD)/synth_lanes8 $(COUNT_DIR) $(SYNTH_DIR) \
	       $(PNR_DIR) $(EQUIV_DIR) $(EARLY_DIR) $(HANDOFF_DIR) $(DESIGN_BUILD)/test
