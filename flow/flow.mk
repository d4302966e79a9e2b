# ==============================================================================
# flow/flow.mk : synthesis to detailed placement
# ==============================================================================

FLOW_HOME     ?= /opt/orfs/flow
FLOW_BUILD     = $(BUILD)/flow
FLOW_SETTINGS  = flow/config.mk
FLOW_CONFIG    = $(if $(filter btrx40,$(PRODUCT)),btrx40/config.mk,$(FLOW_SETTINGS))
FLOW_LOGS      = $(FLOW_BUILD)/logs/asap7/btrx/base

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, and RVT cells serve only as port driver and tap.
FLOW_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

# ORFS gives 1_2_yosys.v and 1_2_yosys.sdc one ungrouped rule, so under a
# parent's jobserver it runs synthesis once for each of them. Its make runs
# serially for that reason.
ORFS           = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) FLOW_BUILD=$(FLOW_BUILD) \
                 DONT_USE_CELLS="$(FLOW_DONT_USE)"
ORFS_RESULTS   = $(FLOW_BUILD)/results/asap7/btrx/base
ORFS_REPORTS   = $(FLOW_BUILD)/reports/asap7/btrx/base
FLOW_TIME      = env time -f '$@: %E elapsed, %M KB peak'

FLOW_SDC       = constraints/flow.sdc constraints/func.sdc
FLOW_RTL       = $(wildcard rtl/*.v) $(FLOW_BUILD)/synth_inputs.json
FLOW_COMMON    = flow/open.tcl $(FLOW_SDC) $(sort $(FLOW_SETTINGS) $(FLOW_CONFIG)) flow/macro_hold.sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# Synthesis reads the design file's top, files, include folders and defines,
# and not its bench settings. They are copied to a file that is rewritten
# only when they change, so that a new bench run does not redo the layout.
# The copy is made while make reads this file, not as a job of its own,
# which under make -j waited for a free slot and held synthesis back, and
# recursive makes may make it at the same time (scripts/synth_inputs.py).
SYNTH_INPUTS_WRITE := $(shell $(PYTHON) scripts/synth_inputs.py $(DESIGN_JSON) $(FLOW_BUILD)/synth_inputs.json || echo failed)
ifneq ($(SYNTH_INPUTS_WRITE),)
$(error the synthesis inputs of $(DESIGN_JSON) could not be written to $(FLOW_BUILD)/synth_inputs.json)
endif

# ORFS keeps yosys's netlist while the RTL is unchanged, but its database is
# rebuilt every time, since a change of LEF list alone would not remake it.
# ORFS takes ABC's clock from a file that only the SDC remakes, so a newer
# config.mk removes it too.
$(FLOW_BUILD)/synth.odb: $(FLOW_RTL) $(FLOW_SDC) $(sort $(FLOW_SETTINGS) $(FLOW_CONFIG))
	rm -f $(ORFS_RESULTS)/1_synth.odb
	for config in $(sort $(FLOW_SETTINGS) $(FLOW_CONFIG)); do \
	  if [ $$config -nt $(ORFS_RESULTS)/clock_period.txt ]; then rm -f $(ORFS_RESULTS)/clock_period.txt; fi; \
	done
	$(FLOW_TIME) $(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@
	grep -E 'cells$$|Chip area' $(ORFS_REPORTS)/synth_stat.txt

.PHONY: synth
synth: $(FLOW_BUILD)/synth.odb

# ------------------------------------------------------------------------------
# Own stages
# ------------------------------------------------------------------------------
$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.odb flow/floorplan.tcl $(FLOW_COMMON)
	$(FLOW_TIME) $(ORFS) run RUN_SCRIPT=flow/floorplan.tcl RUN_LOG_NAME_STEM=floorplan

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(FLOW_TIME) $(ORFS) run RUN_SCRIPT=flow/pdn.tcl RUN_LOG_NAME_STEM=pdn

$(FLOW_BUILD)/place_global.odb: $(FLOW_BUILD)/pdn.odb flow/place_global.tcl $(FLOW_COMMON)
	$(FLOW_TIME) $(ORFS) run RUN_SCRIPT=flow/place_global.tcl RUN_LOG_NAME_STEM=place_global \
	    PLACE_GLOBAL_QUICK=0 PLACE_GLOBAL_DB=$(abspath $@)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place_global.odb flow/place.tcl $(FLOW_COMMON)
	$(FLOW_TIME) $(ORFS) run RUN_SCRIPT=flow/place.tcl RUN_LOG_NAME_STEM=place

.PHONY: floorplan pdn place_global place
floorplan:    $(FLOW_BUILD)/floorplan.odb
pdn:          $(FLOW_BUILD)/pdn.odb
place_global: $(FLOW_BUILD)/place_global.odb
place:        $(FLOW_BUILD)/place.odb

# CI's own placement, by wirelength alone
$(FLOW_BUILD)/place_global_ci.odb: $(FLOW_BUILD)/pdn.odb flow/place_global.tcl $(FLOW_COMMON)
	$(FLOW_TIME) $(ORFS) run RUN_SCRIPT=flow/place_global.tcl RUN_LOG_NAME_STEM=place_global_ci \
	    PLACE_GLOBAL_QUICK=1 PLACE_GLOBAL_DB=$(abspath $@)

# signoff's early run reads CI's placement from results.
$(FLOW_BUILD)/results/place_global_ci.odb: $(FLOW_BUILD)/place_global_ci.odb
	mkdir -p $(dir $@)
	cp $< $@

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------
CHECK_FLOORPLAN = openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-placed check-floorplan-bad
check-floorplan: $(FLOW_BUILD)/place_global_ci.odb
	CHECK_ODB=$< CHECK_CONFIG=$(FLOW_SETTINGS) CHECK_STAGE=global $(CHECK_FLOORPLAN)

check-floorplan-placed: $(FLOW_BUILD)/place.odb
	CHECK_ODB=$< CHECK_CONFIG=$(FLOW_SETTINGS) CHECK_STAGE=detail $(CHECK_FLOORPLAN)

# The check must fail on a broken layout and on settings that the layout
# breaks, each for the planted reasons.
check-floorplan-bad: $(FLOW_BUILD)/place.odb
	FLOW_BUILD=$(FLOW_BUILD) openroad -no_init -no_splash -threads 1 -exit tests/cases/bad_floorplan.tcl
	CHECK_ODB=$(FLOW_BUILD)/bad_floorplan.odb CHECK_CONFIG=$(FLOW_SETTINGS) $(CHECK_FLOORPLAN) \
	    > $(FLOW_BUILD)/bad_floorplan.log 2>&1 || true
	grep -q 'is R90, not R0 or MY' $(FLOW_BUILD)/bad_floorplan.log
	grep -q 'port clk_bt .* is not on the upper west edge' $(FLOW_BUILD)/bad_floorplan.log
	grep -q 'port clk_bt is on M6, not M4' $(FLOW_BUILD)/bad_floorplan.log
	grep -q 'chain 0 ends on a synchronizer.s first stage' $(FLOW_BUILD)/bad_floorplan.log
	grep -q 'failures in' $(FLOW_BUILD)/bad_floorplan.log
	CHECK_ODB=$< CHECK_CONFIG=tests/cases/bad_floorplan.mk $(CHECK_FLOORPLAN) \
	    > $(FLOW_BUILD)/bad_settings.log 2>&1 || true
	grep -q 'utilization .* planned 75% to 80%' $(FLOW_BUILD)/bad_settings.log
	grep -q 'is on M4, not M6' $(FLOW_BUILD)/bad_settings.log
	grep -q 'inside its halo' $(FLOW_BUILD)/bad_settings.log
	grep -q 'routes signals up to M9' $(FLOW_BUILD)/bad_settings.log
	grep -q 'chains per domain' $(FLOW_BUILD)/bad_settings.log
	grep -q 'failures in' $(FLOW_BUILD)/bad_settings.log
	@echo "check-floorplan-bad: the check failed on both bad inputs as planned"

# ------------------------------------------------------------------------------
# CI: synthesis through global placement
# ------------------------------------------------------------------------------
# The stages stop on unconstrained endpoints and unconnected supply pins, and
# the floorplan check on illegal macros. Constraint names that match nothing
# are only warnings in OpenSTA, so the stage logs are searched for them.
.PHONY: flow-ci
flow-ci: $(FLOW_BUILD)/results/place_global_ci.odb check-floorplan
	@! grep -HE 'STA-[0-9]+\] .*(not found|no valid objects)' $(FLOW_LOGS)/1_synth.log $(FLOW_LOGS)/floorplan.log \
	    $(FLOW_LOGS)/pdn.log $(FLOW_LOGS)/place_global_ci.log \
	    || { echo "flow-ci: a constraint matches nothing"; exit 1; }
