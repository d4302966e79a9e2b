# ==============================================================================
# eco/eco1.mk : ECO 1 sources, synthesis, layout and checks
# ==============================================================================
# Included by the Makefile after flow/backend.mk. The frozen RTL and testbench
# are copied and patched; the layout change is a stage on the signed-off
# routed database.

ECO1_DIR     = build/eco1
ECO1_SRC     = $(ECO1_DIR)/src
ECO1_CONFIG  = signoff/btrx_eco1.toml
ECO1_PATCHES = eco/eco1_rtl.patch eco/eco1_tb.patch eco/eco1_unit_tb.patch

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------
$(ECO1_SRC)/patched: $(ECO1_PATCHES) $(wildcard rtl/*.v) $(wildcard tb/*.sv tb/*.v tb/macros/*.v tb/unit/* tb/scan/*)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/patched

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------
# The same ORFS settings as the frozen synthesis, on the patched copy. Its
# netlist is what equivalence compares the ECO's layout against.
ECO1_FLOW   = $(ECO1_DIR)/flow
ECO1_RTL    = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('eco/eco1_design.json'))['files']))")
ECO1_ORFS   = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(FLOW_SETTINGS) WORK_HOME=$(ECO1_FLOW) FLOW_BUILD=$(ECO1_FLOW) \
              DONT_USE_CELLS="$(FLOW_DONT_USE)" VERILOG_FILES="$(ECO1_RTL)"
ECO1_SYNTH_RESULTS = $(ECO1_FLOW)/results/asap7/btrx/base

$(ECO1_FLOW)/synth.v: $(ECO1_SRC)/patched eco/eco1_design.json $(FLOW_SDC) $(FLOW_SETTINGS)
	rm -rf $(ECO1_SYNTH_RESULTS)
	$(FLOW_TIME) $(ECO1_ORFS) synth
	cp $(ECO1_SYNTH_RESULTS)/1_2_yosys.v $@

.PHONY: eco1-synth
eco1-synth: $(ECO1_FLOW)/synth.v

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
# eco/eco1_hold.list names the macro input pins that get a delay cell, and
# the cell for each (scripts/macro_hold.tcl on the frozen layout).
ECO1_HOLD_LIST = eco/eco1_hold.list

$(ECO1_DIR)/eco.odb: $(FINAL_DIR)/final.odb $(FINAL_DIR)/final.def eco/eco1.tcl scripts/eco_crossing_nets.py \
                    $(ECO1_HOLD_LIST) $(FLOW_COMMON)
	mkdir -p $(ECO1_DIR)
	$(FLOW_TIME) $(ORFS_RUN) RUN_SCRIPT=eco/eco1.tcl RUN_LOG_NAME_STEM=eco1 \
	    ECO1_START=$(abspath $(FINAL_DIR)/final.odb) ECO1_START_DEF=$(abspath $(FINAL_DIR)/final.def) \
	    ECO1_RESULTS=$(abspath $(ECO1_DIR)) \
	    ECO1_HOLD_LIST=$(ECO1_HOLD_LIST)

$(ECO1_DIR)/eco.def $(ECO1_DIR)/eco.v: $(ECO1_DIR)/eco.odb
	@test -f $@ || { echo "$@ was not written by the ECO stage"; exit 1; }

$(ECO1_DIR)/eco.gds: $(ECO1_DIR)/eco.def
	$(FLOW_TIME) $(ORFS) do-klayout_tech do-klayout \
	    OBJECTS_DIR=$(abspath $(ECO1_DIR)/klayout) RESULTS_DIR=$(abspath $(ECO1_DIR))
	$(FLOW_TIME) $(ORFS) do-gds-merged-btrx -f flow/backend.mk \
	    OBJECTS_DIR=$(abspath $(ECO1_DIR)/klayout) GDS_DEF=$(abspath $<) GDS_OUT=$(abspath $@)

.PHONY: eco1
eco1: $(ECO1_DIR)/eco.odb $(ECO1_DIR)/eco.gds

# ------------------------------------------------------------------------------
# Checks of the patched design
# ------------------------------------------------------------------------------
eco1-bench: $(ECO1_SRC)/patched
	$(SIGNOFF) run $(ECO1_CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff_eco1_bench

eco1-hop-latency: $(ECO1_SRC)/patched
	mkdir -p $(ECO1_DIR)/hop_latency
	$(VERILATE) --top-module hop_latency_tb -Mdir $(ECO1_DIR)/hop_latency $(ECO1_SRC)/tb/hop_latency_tb.sv \
	    $(ECO1_RTL) $(ECO1_SRC)/tb/macros/*.v $(ECO1_SRC)/tb/unit/icg_model.v $(KIT_SEQ)
	$(ECO1_DIR)/hop_latency/Vhop_latency_tb | tee $(ECO1_DIR)/hop_latency.log
	grep -q '^PASS hop_latency' $(ECO1_DIR)/hop_latency.log

.PHONY: eco1-bench eco1-hop-latency

# ------------------------------------------------------------------------------
# Hold margin at the macro inputs
# ------------------------------------------------------------------------------
# The margin is derived in runs/r12_eco1.rst, section 3. The check reads the
# ECO's layout with the views' parasitics, one corner a session, in both
# modes, and must fail with a margin above the layout's worst slack.
ECO1_HOLD_MARGIN_PS = 12
HOLD_REPORT_DIR     = $(if $(filter btrx40,$(PRODUCT)),$(BUILD),$(ECO1_DIR))
MACRO_HOLD = HOLD_ODB=$(SIGNED_ODB) HOLD_SPEF_FAST=$(VIEWS_DIR)/$(VIEW_NAME)_fast.spef HOLD_SPEF_SLOW=$(VIEWS_DIR)/$(VIEW_NAME)_slow.spef \
             openroad -no_init -no_splash -threads 4 -exit scripts/macro_hold.tcl

.PHONY: macro-hold macro-hold-bad
macro-hold: $(SIGNED_ODB) $(VIEWS_DIR)/$(VIEW_NAME)_fast.spef $(VIEWS_DIR)/$(VIEW_NAME)_slow.spef $(ICG_VIEWS)
	mkdir -p $(HOLD_REPORT_DIR)
	for mode in func shift; do \
	  HOLD_SDC=constraints/$$mode.sdc HOLD_MODE=$$mode HOLD_MARGIN_PS=$(ECO1_HOLD_MARGIN_PS) \
	    HOLD_REPORT=$(HOLD_REPORT_DIR)/macro_hold_$$mode.rpt $(MACRO_HOLD) || exit 1; \
	done

macro-hold-bad: $(SIGNED_ODB) $(VIEWS_DIR)/$(VIEW_NAME)_fast.spef $(VIEWS_DIR)/$(VIEW_NAME)_slow.spef $(ICG_VIEWS)
	! HOLD_SDC=constraints/func.sdc HOLD_MODE=func HOLD_MARGIN_PS=100 \
	    HOLD_REPORT=$(ECO1_DIR)/macro_hold_bad.rpt $(MACRO_HOLD) > $(ECO1_DIR)/macro_hold_bad.log 2>&1
	grep -q '^FAIL macro hold: [0-9]* pins under 100 ps' $(ECO1_DIR)/macro_hold_bad.log

# The unit benches of the crossings, from the patched copy
eco1-units: $(ECO1_SRC)/patched
	UNIT_BUILD=$(abspath $(ECO1_DIR)/rtl_units) bash $(ECO1_SRC)/tb/unit/run_crossings.sh

.PHONY: eco1-units
