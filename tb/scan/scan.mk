# =============================================================================
# scan.mk  scan shift simulation of the gate-level netlist
# =============================================================================

SCAN_NETLIST ?= build/flow/results/final.v
SCAN_SIM     ?= verilator
SCAN_JOBS    ?= 4
SCAN_RUN      = FLOW_HOME=$(FLOW_HOME) $(PYTHON) tb/scan/scan_shift.py --simulator $(SCAN_SIM) --jobs $(SCAN_JOBS)

.PHONY: scan-shift scan-shift-bad

scan-shift:
	mkdir -p $(BUILD)/scan
	set -o pipefail; $(SCAN_RUN) --netlist $(SCAN_NETLIST) --build $(BUILD)/scan/shift | tee $(BUILD)/scan/shift.log

# Chain 2 must fail in the trace and chain 5 in the shift, the other six pass.
scan-shift-bad:
	mkdir -p $(BUILD)/scan/bad
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/cases/bad_scan_chains.py $(SCAN_NETLIST) $(BUILD)/scan/bad/bad.v --build $(BUILD)/scan/bad
	set -o pipefail; ! $(SCAN_RUN) --netlist $(BUILD)/scan/bad/bad.v --build $(BUILD)/scan/bad | tee $(BUILD)/scan/bad.log
	grep -q '^FAIL scan chain 2: broken in the netlist, SI of .* tied by TIELOx1_ASAP7_75t_L scan_fault_tie$$' $(BUILD)/scan/bad.log
	grep -q '^FAIL scan chain 5: [0-9]* flops in the netlist, output is .*, first mismatch at cycle' $(BUILD)/scan/bad.log
	test "$$(grep -c '^PASS scan chain [013467]:' $(BUILD)/scan/bad.log)" -eq 6
	grep -q '^FAIL scan_shift: 2 failures$$' $(BUILD)/scan/bad.log
	@echo "PASS scan-shift-bad: chain 2 caught by the trace, chain 5 by the shift"
