# ==============================================================================
# eco/eco2.mk : ECO 2, the derivative's dec4 history macro clocks
# ==============================================================================
# Included by flow/backend.mk for the derivative alone, after its finish
# rules. The stage resizes the clock buffers of the two dec4 history macros
# on the routed layout (eco/eco2.tcl), and its result is the derivative's
# signed-off layout.

ECO2_DIR    = $(BUILD)/eco2
ECO2_BUFFER = BUFx12f_ASAP7_75t_L

$(ECO2_DIR)/eco.odb: $(FINAL_DIR)/final.odb $(FINAL_DIR)/final.def eco/eco2.tcl scripts/eco_crossing_nets.py $(FLOW_COMMON)
	mkdir -p $(ECO2_DIR)
	$(ROUTE_LOCK) $(FLOW_TIME) $(ORFS_RUN) RUN_SCRIPT=eco/eco2.tcl RUN_LOG_NAME_STEM=eco2 \
	    ECO2_START=$(abspath $(FINAL_DIR)/final.odb) ECO2_START_DEF=$(abspath $(FINAL_DIR)/final.def) \
	    ECO2_RESULTS=$(abspath $(ECO2_DIR)) ECO2_BUFFER=$(ECO2_BUFFER)

$(ECO2_DIR)/eco.def $(ECO2_DIR)/eco.v: $(ECO2_DIR)/eco.odb
	@test -f $@ || { echo "$@ was not written by the ECO stage"; exit 1; }

$(ECO2_DIR)/eco.gds: $(ECO2_DIR)/eco.def
	$(FLOW_TIME) $(ORFS) do-klayout_tech do-klayout \
	    OBJECTS_DIR=$(abspath $(ECO2_DIR)/klayout) RESULTS_DIR=$(abspath $(ECO2_DIR))
	$(FLOW_TIME) $(ORFS) do-gds-merged-btrx -f flow/backend.mk \
	    OBJECTS_DIR=$(abspath $(ECO2_DIR)/klayout) GDS_DEF=$(abspath $<) GDS_OUT=$(abspath $@)

.PHONY: eco2
eco2: $(ECO2_DIR)/eco.odb $(ECO2_DIR)/eco.gds
