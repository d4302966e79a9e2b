# ==============================================================================
# flow/backend.mk : clock tree to GDS, views and own checks
# ==============================================================================
# Included by the Makefile after flow/flow.mk, whose FLOW_BUILD, ORFS,
# FLOW_TIME and FLOW_COMMON it uses.

FINAL_DIR      = $(FLOW_BUILD)/results
VIEWS_DIR      = $(BUILD)/views
VIEW_NAME      = $(PRODUCT)
KLAYOUT_DIR    = $(FLOW_BUILD)/klayout
OWN_CHECK      = openroad -no_init -no_splash -threads 1 -exit
# Stages that need the platform's libraries run through ORFS for its settings.
ORFS_RUN       = $(ORFS) run

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Two sessions: the tree, then repair on a fresh timing graph.
$(FLOW_BUILD)/cts_tree.odb: $(FLOW_BUILD)/place.odb flow/cts.tcl $(FLOW_COMMON)
	$(FLOW_TIME) $(ORFS_RUN) RUN_SCRIPT=flow/cts.tcl RUN_LOG_NAME_STEM=cts

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts_tree.odb flow/cts_repair.tcl flow/macro_taps.tcl $(FLOW_COMMON)
	$(FLOW_TIME) $(ORFS_RUN) RUN_SCRIPT=flow/cts_repair.tcl RUN_LOG_NAME_STEM=cts_repair

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# ROUTE_LOCK may name a command, such as "flock FILE", under which the stage
# runs, so that two builds side by side route one at a time. Detailed routing
# takes about 35 GB.
ROUTE_LOCK    ?=

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/cts.odb flow/route.tcl $(FLOW_COMMON)
	$(ROUTE_LOCK) $(FLOW_TIME) $(ORFS_RUN) RUN_SCRIPT=flow/route.tcl RUN_LOG_NAME_STEM=route

# ------------------------------------------------------------------------------
# Finishing and GDS
# ------------------------------------------------------------------------------
# signoff reads the synthesized netlist beside the final layout.
$(FINAL_DIR)/final.odb: $(FLOW_BUILD)/route.odb flow/finish.tcl $(FLOW_COMMON)
	$(FLOW_TIME) $(ORFS_RUN) RUN_SCRIPT=flow/finish.tcl RUN_LOG_NAME_STEM=finish
	cp $(FLOW_BUILD)/synth.v $(FINAL_DIR)/synth.v

# finish.tcl writes these beside final.odb. The recipe makes make read their
# new dates, so the GDS is remade after a new finish (in run 06 it was not).
$(FINAL_DIR)/final.def $(FINAL_DIR)/final.v: $(FINAL_DIR)/final.odb
	@test -f $@ || { echo "$@ was not written by the finish stage"; exit 1; }

# The KLayout technology finds its LEFs relative to the DEF's folder, so it is
# generated for that folder. Cells stay instances, merged from the kit's GDS.
$(FINAL_DIR)/final.gds: $(FINAL_DIR)/final.def
	$(FLOW_TIME) $(ORFS) do-klayout_tech do-klayout \
	    OBJECTS_DIR=$(abspath $(KLAYOUT_DIR)) RESULTS_DIR=$(abspath $(FINAL_DIR))
	$(FLOW_TIME) $(ORFS) do-gds-merged-btrx -f flow/backend.mk \
	    OBJECTS_DIR=$(abspath $(KLAYOUT_DIR)) GDS_DEF=$(abspath $<) GDS_OUT=$(abspath $@)

# Runs inside ORFS, where GDSOAS_FILES, SCRIPTS_DIR and UTILS_DIR are set.
.PHONY: do-gds-merged-btrx
do-gds-merged-btrx:
	$(SCRIPTS_DIR)/klayout.sh -zz -rd design_name=$(DESIGN_NAME) \
	    -rd in_def=$(GDS_DEF) -rd in_files="$(GDSOAS_FILES)" -rd seal_file="" \
	    -rd out_file=$(GDS_OUT) -rd tech_file=$(OBJECTS_DIR)/klayout.lyt \
	    -rd layer_map="" -r $(UTILS_DIR)/def2stream.py

.PHONY: cts route finish
cts:    $(FLOW_BUILD)/cts.odb
route:  $(FLOW_BUILD)/route.odb
finish: $(FINAL_DIR)/final.odb $(FINAL_DIR)/final.gds

# ------------------------------------------------------------------------------
# Hand-off layout
# ------------------------------------------------------------------------------
# The block's is the finished layout. The derivative's is ECO 2's, which
# resizes two macro clock buffers on its finished layout (eco/eco2.mk).
ifeq ($(PRODUCT),btrx40)
include eco/eco2.mk
SIGNED_ODB     = $(ECO2_DIR)/eco.odb
SIGNED_GDS     = $(ECO2_DIR)/eco.gds
SIGNED_DEF     = $(ECO2_DIR)/eco.def
SIGNED_NETLIST = $(ECO2_DIR)/eco.v
else
SIGNED_ODB     = $(FINAL_DIR)/final.odb
SIGNED_GDS     = $(FINAL_DIR)/final.gds
SIGNED_DEF     = $(FINAL_DIR)/final.def
SIGNED_NETLIST = $(FINAL_DIR)/final.v
endif

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Edited copies of the kit's sequential views, whose ICG passes the clock
# with test_mode and scan_en held at 1 (scripts/icg_views.py). The shift-mode
# views, the clock report and the read-back read them.
ICG_VIEWS_DIR = build/lib/icg
ICG_VIEWS     = $(foreach vt,RVT LVT SLVT,$(foreach corner,SS TT FF,$(ICG_VIEWS_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(ICG_VIEWS_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib scripts/icg_views.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/icg_views.py $< $@

VIEW_RUN     = $(ORFS_RUN) RUN_SCRIPT=flow/views.tcl VIEW_DIR=$(abspath $(VIEWS_DIR)) VIEW_ODB=$(abspath $(SIGNED_ODB)) VIEW_NAME=$(VIEW_NAME)
VIEW_CORNERS = slow typ fast
VIEW_MODELS  = $(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(corner).lib $(VIEW_NAME)_$(corner)_early.lib \
                 $(VIEW_NAME)_shift_$(corner).lib $(VIEW_NAME)_shift_$(corner)_early.lib)

# Parasitics and port transitions, one session a corner. The slow session
# also writes the abstract and the netlist.
$(VIEWS_DIR)/$(VIEW_NAME)_%.spef: $(SIGNED_ODB) flow/views.tcl constraints/func.sdc
	$(FLOW_TIME) $(VIEW_RUN) RUN_LOG_NAME_STEM=views_parasitics_$* VIEW_KIND=parasitics VIEW_CORNER=$* \
	    VIEW_SDC=constraints/func.sdc
$(VIEWS_DIR)/$(VIEW_NAME).lef $(VIEWS_DIR)/$(VIEW_NAME).v: $(VIEWS_DIR)/$(VIEW_NAME)_slow.spef

# Timing models, one session a corner and mode for the tool's model and one
# for the port timing as signed off. scripts/model_views.py writes the late
# model and the early one from them, with the corner's Liberty files, which
# hold the SDC's driving cell.
MODEL_DEPENDS = $(SIGNED_ODB) flow/views.tcl scripts/model_measure.tcl scripts/model_views.py
MODEL_LIBS    = "$$($(ORFS) print-$$(echo $(1) | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p')"
define model_rules
$(VIEWS_DIR)/$(VIEW_NAME)_$(1).lib: $(VIEWS_DIR)/$(VIEW_NAME)_$(1).spef constraints/func.sdc $(MODEL_DEPENDS)
	$$(FLOW_TIME) $$(VIEW_RUN) RUN_LOG_NAME_STEM=views_func_$(1) VIEW_KIND=model VIEW_CORNER=$(1) \
	    VIEW_MODE=func VIEW_SDC=constraints/func.sdc
	$$(FLOW_TIME) $$(VIEW_RUN) RUN_LOG_NAME_STEM=views_func_driven_$(1) VIEW_KIND=driven VIEW_CORNER=$(1) \
	    VIEW_MODE=func VIEW_SDC=constraints/func.sdc
	$$(PYTHON) scripts/model_views.py $$(VIEWS_DIR)/work/$(VIEW_NAME)_$(1).tool.lib $$(VIEWS_DIR)/work/$(VIEW_NAME)_$(1).driven.txt \
	    $$(VIEWS_DIR)/work/$(VIEW_NAME)_$(1).nominal.txt --sdc constraints/func.sdc --libs $$(call MODEL_LIBS,$(1)) \
	    --name $(VIEW_NAME)_$(1) --late $$@ --early $$(VIEWS_DIR)/$(VIEW_NAME)_$(1)_early.lib
$(VIEWS_DIR)/$(VIEW_NAME)_$(1)_early.lib: $(VIEWS_DIR)/$(VIEW_NAME)_$(1).lib

$(VIEWS_DIR)/$(VIEW_NAME)_shift_$(1).lib: $(VIEWS_DIR)/$(VIEW_NAME)_$(1).spef constraints/shift.sdc $(MODEL_DEPENDS) $$(ICG_VIEWS)
	$$(FLOW_TIME) $$(VIEW_RUN) RUN_LOG_NAME_STEM=views_shift_$(1) VIEW_KIND=model VIEW_CORNER=$(1) \
	    VIEW_MODE=shift VIEW_SDC=constraints/shift.sdc VIEW_ICG_DIR=$$(abspath $$(ICG_VIEWS_DIR))
	$$(FLOW_TIME) $$(VIEW_RUN) RUN_LOG_NAME_STEM=views_shift_driven_$(1) VIEW_KIND=driven VIEW_CORNER=$(1) \
	    VIEW_MODE=shift VIEW_SDC=constraints/shift.sdc VIEW_ICG_DIR=$$(abspath $$(ICG_VIEWS_DIR))
	$$(PYTHON) scripts/model_views.py $$(VIEWS_DIR)/work/$(VIEW_NAME)_shift_$(1).tool.lib $$(VIEWS_DIR)/work/$(VIEW_NAME)_shift_$(1).driven.txt \
	    $$(VIEWS_DIR)/work/$(VIEW_NAME)_shift_$(1).nominal.txt --sdc constraints/shift.sdc --libs $$(call MODEL_LIBS,$(1)) \
	    --name $(VIEW_NAME)_shift_$(1) --late $$@ --early $$(VIEWS_DIR)/$(VIEW_NAME)_shift_$(1)_early.lib
$(VIEWS_DIR)/$(VIEW_NAME)_shift_$(1)_early.lib: $(VIEWS_DIR)/$(VIEW_NAME)_shift_$(1).lib
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call model_rules,$(corner))))

# The integrator's SDC, with the reference registers chosen on the routed
# block at the slow corner.
$(VIEWS_DIR)/$(VIEW_NAME)_func.sdc: $(SIGNED_ODB) flow/views.tcl constraints/func.sdc $(VIEWS_DIR)/$(VIEW_NAME)_slow.spef
	$(FLOW_TIME) $(VIEW_RUN) RUN_LOG_NAME_STEM=views_func VIEW_KIND=constraints VIEW_CORNER=slow \
	    VIEW_MODE=func VIEW_SDC=constraints/func.sdc
$(VIEWS_DIR)/$(VIEW_NAME)_shift.sdc: $(SIGNED_ODB) flow/views.tcl constraints/shift.sdc $(VIEWS_DIR)/$(VIEW_NAME)_slow.spef $(ICG_VIEWS)
	$(FLOW_TIME) $(VIEW_RUN) RUN_LOG_NAME_STEM=views_shift VIEW_KIND=constraints VIEW_CORNER=slow \
	    VIEW_MODE=shift VIEW_SDC=constraints/shift.sdc VIEW_ICG_DIR=$(abspath $(ICG_VIEWS_DIR))

$(VIEWS_DIR)/$(VIEW_NAME).gds: $(SIGNED_GDS)
	cp $< $@

.PHONY: views
views: $(addprefix $(VIEWS_DIR)/,$(VIEW_MODELS) $(VIEW_NAME)_func.sdc $(VIEW_NAME)_shift.sdc $(VIEW_NAME).lef $(VIEW_NAME).v $(VIEW_NAME).gds \
         $(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(corner).spef))


# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
# The clock report reads the final layout with the views' parasitics, one
# session per corner and mode. The func and shift sessions read ICG views
# that pass the clock under case analysis, as sign-off's do. The two flow
# sessions read the flow's own views and SDC, to show that the flow's timing
# has a clock at every register.
CLOCK_RUN = CLOCK_ODB=$(abspath $(SIGNED_ODB)) $(ORFS_RUN) RUN_SCRIPT=scripts/clock_report.tcl

.PHONY: clock-report
clock-report: $(SIGNED_ODB) $(VIEWS_DIR)/$(VIEW_NAME)_slow.spef $(VIEWS_DIR)/$(VIEW_NAME)_typ.spef $(VIEWS_DIR)/$(VIEW_NAME)_fast.spef $(ICG_VIEWS)
	failed=0; \
	for run in slow:func typ:func fast:func slow:shift typ:shift fast:shift slow:flow fast:flow; do \
	  corner=$${run%:*}; mode=$${run#*:}; \
	  if [ $$mode = flow ]; then icg=; report=$(FLOW_BUILD)/reports/clocks_$${corner}_flow.rpt; \
	  else icg=$(abspath $(ICG_VIEWS_DIR)); report=$(VIEWS_DIR)/$(VIEW_NAME)_clocks_$${corner}_$${mode}.rpt; fi; \
	  $(CLOCK_RUN) RUN_LOG_NAME_STEM=clock_$${corner}_$${mode} CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
	      CLOCK_SPEF=$(VIEWS_DIR)/$(VIEW_NAME)_$$corner.spef CLOCK_SDC=constraints/$$mode.sdc CLOCK_ICG_DIR=$$icg || failed=1; \
	  grep -E '^(PASS|FAIL|INFO)|^(slow|typ|fast) ' $(FLOW_LOGS)/clock_$${corner}_$${mode}.log > $$report || failed=1; \
	done; \
	exit $$failed

.PHONY: check-slvt check-hold-buffers check-utilization
check-slvt: $(SIGNED_ODB)
	CHECK_ODB=$< $(OWN_CHECK) scripts/check_slvt.tcl

check-hold-buffers: $(SIGNED_ODB)
	CHECK_ODB=$< $(OWN_CHECK) scripts/count_hold_buffers.tcl

# The derivative's outline is sized from its first synthesis and then held
# fixed (Block Specification, section 7): its cell and macro areas in um2.
UTILIZATION_SIZED = $(if $(filter btrx40,$(PRODUCT)),13988.8 3033.6)

check-utilization: $(SIGNED_ODB) $(FLOW_BUILD)/synth.odb
	CHECK_ODB=$< CHECK_SYNTH_ODB=$(FLOW_BUILD)/synth.odb CHECK_CONFIG=$(FLOW_SETTINGS) CHECK_SIZED_AREAS="$(UTILIZATION_SIZED)" \
	    $(OWN_CHECK) scripts/check_utilization.tcl

.PHONY: own-checks
own-checks: clock-report check-slvt check-hold-buffers check-utilization

# ------------------------------------------------------------------------------
# Hold margin at the macro inputs
# ------------------------------------------------------------------------------
# The margin is derived in runs/r12_eco1.rst, section 3. The check reads the
# final layout with the views' parasitics, one corner a session, in both
# modes, and must fail with a margin above the layout's worst slack.
MACRO_HOLD_MARGIN_PS = 12
MACRO_HOLD = HOLD_ODB=$(SIGNED_ODB) HOLD_SPEF_FAST=$(VIEWS_DIR)/$(VIEW_NAME)_fast.spef HOLD_SPEF_SLOW=$(VIEWS_DIR)/$(VIEW_NAME)_slow.spef \
             openroad -no_init -no_splash -threads 4 -exit scripts/macro_hold.tcl

.PHONY: macro-hold macro-hold-bad
macro-hold: $(SIGNED_ODB) $(VIEWS_DIR)/$(VIEW_NAME)_fast.spef $(VIEWS_DIR)/$(VIEW_NAME)_slow.spef $(ICG_VIEWS)
	mkdir -p $(BUILD)
	for mode in func shift; do \
	  HOLD_SDC=constraints/$$mode.sdc HOLD_MODE=$$mode HOLD_MARGIN_PS=$(MACRO_HOLD_MARGIN_PS) \
	    HOLD_REPORT=$(BUILD)/macro_hold_$$mode.rpt $(MACRO_HOLD) || exit 1; \
	done

macro-hold-bad: $(SIGNED_ODB) $(VIEWS_DIR)/$(VIEW_NAME)_fast.spef $(VIEWS_DIR)/$(VIEW_NAME)_slow.spef $(ICG_VIEWS)
	mkdir -p $(BUILD)
	! HOLD_SDC=constraints/func.sdc HOLD_MODE=func HOLD_MARGIN_PS=100 \
	    HOLD_REPORT=$(BUILD)/macro_hold_bad.rpt $(MACRO_HOLD) > $(BUILD)/macro_hold_bad.log 2>&1
	grep -q '^FAIL macro hold: [0-9]* pins under 100 ps' $(BUILD)/macro_hold_bad.log

# Each check must fail on the broken inputs in tests/cases, for the planted
# reason.
BAD_LOG = $(FLOW_BUILD)/bad_checks.log

.PHONY: own-checks-bad
own-checks-bad: $(SIGNED_ODB) $(FLOW_BUILD)/synth.odb $(VIEWS_DIR)/$(VIEW_NAME)_slow.spef $(VIEWS_DIR)/$(VIEW_NAME)_fast.spef $(ICG_VIEWS)
	FLOW_BUILD=$(FLOW_BUILD) openroad -no_init -no_splash -threads 1 -exit tests/cases/bad_final.tcl
	! CHECK_ODB=$(FLOW_BUILD)/bad_final.odb $(OWN_CHECK) scripts/check_slvt.tcl > $(BAD_LOG) 2>&1
	grep -q '^FAIL SLVT share' $(BAD_LOG)
	! CHECK_ODB=$(FLOW_BUILD)/bad_final.odb $(OWN_CHECK) scripts/count_hold_buffers.tcl > $(BAD_LOG) 2>&1
	grep -q '^FAIL hold buffers: no macro' $(BAD_LOG)
	! CHECK_ODB=$< CHECK_SYNTH_ODB=$(FLOW_BUILD)/synth.odb CHECK_CONFIG=tests/cases/bad_utilization.mk \
	    $(OWN_CHECK) scripts/check_utilization.tcl > $(BAD_LOG) 2>&1
	grep -q '^FAIL utilization: the flow plans 40%' $(BAD_LOG)
	! CHECK_ODB=$< CHECK_SYNTH_ODB=$< CHECK_CONFIG=$(FLOW_SETTINGS) $(OWN_CHECK) scripts/check_utilization.tcl > $(BAD_LOG) 2>&1
	grep -q '^FAIL floorplan utilization .*: over the target' $(BAD_LOG)
	! CHECK_ODB=$< CHECK_SYNTH_ODB=$(FLOW_BUILD)/synth.odb CHECK_CONFIG=$(FLOW_SETTINGS) CHECK_SIZED_AREAS="12000 2000" \
	    $(OWN_CHECK) scripts/check_utilization.tcl > $(BAD_LOG) 2>&1
	grep -q '^FAIL floorplan utilization .*(sized from cells 12000.0 + macros 2000.0 .*: a narrower outline meets the target' $(BAD_LOG)
	! $(CLOCK_RUN) RUN_LOG_NAME_STEM=clock_bad CLOCK_CORNER=slow CLOCK_MODE=func \
	    CLOCK_SPEF=$(VIEWS_DIR)/$(VIEW_NAME)_slow.spef CLOCK_SDC=tests/cases/bad_clocks.sdc > $(BAD_LOG) 2>&1
	grep -q '^FAIL slow func clk_adc: insertion' $(BAD_LOG)
	grep -q '^FAIL slow func: clock-pin slew' $(BAD_LOG)
	! $(CLOCK_RUN) RUN_LOG_NAME_STEM=clock_bad_icg CLOCK_CORNER=fast CLOCK_MODE=shift \
	    CLOCK_SPEF=$(VIEWS_DIR)/$(VIEW_NAME)_fast.spef CLOCK_SDC=constraints/shift.sdc CLOCK_ICG_DIR= > $(BAD_LOG) 2>&1
	grep -q '^FAIL fast shift: [0-9]* of [0-9]* register clock pins have no single propagated clock' $(BAD_LOG)
	@echo "own-checks-bad: every check failed on its broken input"
