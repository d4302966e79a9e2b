# =============================================================================
# scan.mk  scan shift simulation of the gate-level netlist
# =============================================================================

SCAN_NETLIST ?= build/flow/results/final.v
SCAN_SIM     ?= verilator
SCAN_JOBS    ?= 4
SCAN_RUN      = FLOW_HOME=$(FLOW_HOME) $(PYTHON) tb/scan/scan_shift.py --simulator $(SCAN_SIM) --jobs $(SCAN_JOBS)

.PHONY: scan-shift scan-shift-bad

scan-shift:
	mkdir -p build/scan
	set -o pipefail; $(SCAN_RUN) --netlist $(SCAN_NETLIST) --build build/scan/shift | tee build/scan/shift.log

# Chain 2 must fail in the trace and chain 5 in the shift, the other six pass.
scan-shift-bad:
	mkdir -p build/scan/bad
	FLOW_HOME=$(FLOW_HOME) $(PYTHON) tests/cases/bad_scan_chains.py $(SCAN_NETLIST) build/scan/bad/bad.v --build build/scan/bad
	set -o pipefail; ! $(SCAN_RUN) --netlist build/scan/bad/bad.v --build build/scan/bad | tee build/scan/bad.log
	grep -q '^FAIL scan chain 2: broken in the netlist, SI of .* tied by TIELOx1_ASAP7_75t_L scan_fault_tie$$' build/scan/bad.log
	grep -q '^FAIL scan chain 5: [0-9]* flops in the netlist, output is .*, first mismatch at cycle' build/scan/bad.log
	test "$$(grep -c '^PASS scan chain [013467]:' build/scan/bad.log)" -eq 6
	grep -q '^FAIL scan_shift: 2 failures$$' build/scan/bad.log
	@echo "PASS scan-shift-bad: chain 2 caught by the trace, chain 5 by the shift"
