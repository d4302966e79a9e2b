# =============================================================================
# Makefile  build, test and sign-off of the btrx block
# =============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/btrx.toml
JOBS    ?= 8
FLOW_HOME ?= /opt/orfs/flow

.PHONY: all ci ci-rtl ci-flow model-test cases units bench function-ci mutants coverage early check-floorplan \
        hop-latency xstate hop-latency-bad xstate-bad checks checks-bad signoff clean

all: ci

# Sources whose content is unchanged keep their recorded dates, so that a
# stage is redone only when the content of its inputs changes.
CONTENT_DATES := $(shell bash scripts/content_dates.sh build/.content_dates >/dev/null 2>&1 || echo failed)
ifneq ($(CONTENT_DATES),)
$(error scripts/content_dates.sh failed)
endif

# -----------------------------------------------------------------------------
# Reference model and test cases
# -----------------------------------------------------------------------------

model-test:
	$(PYTHON) -m pytest model -q

cases:
	$(PYTHON) model/gen_cases.py

# -----------------------------------------------------------------------------
# RTL verification
# -----------------------------------------------------------------------------

units:
	bash tb/unit/run_clocks.sh
	bash tb/unit/run_frontend.sh
	bash tb/unit/run_backend.sh
	bash tb/unit/run_crossings.sh

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff_bench

function-ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff_function

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(JOBS) --out build/signoff_mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(JOBS) --out build/signoff_coverage

KIT_SEQ    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL_FILES  = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SIM_MODELS = tb/macros/*.v tb/unit/icg_model.v $(KIT_SEQ)
VERILATE   = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3

hop-latency:
	mkdir -p build/hop_latency
	$(VERILATE) --top-module hop_latency_tb -Mdir build/hop_latency tb/hop_latency_tb.sv $(RTL_FILES) $(SIM_MODELS)
	build/hop_latency/Vhop_latency_tb | tee build/hop_latency.log
	grep -q '^PASS hop_latency' build/hop_latency.log

xstate:
	mkdir -p build/xstate
	iverilog -g2012 -o build/xstate/xstate.vvp tb/xstate_tb.v $(RTL_FILES) $(SIM_MODELS)
	vvp -n build/xstate/xstate.vvp | tee build/xstate.log
	grep -q '^PASS xstate' build/xstate.log

# Each own test must fail on its broken input: a limit below the design's
# figure, and one converter bit driven unknown.
hop-latency-bad: hop-latency
	build/hop_latency/Vhop_latency_tb +limit_ps=23000 > build/hop_latency_bad.log 2>&1 || true
	grep -q '^FAIL hop_latency: [0-9]* strobes over the limit' build/hop_latency_bad.log
	! grep -q '^PASS' build/hop_latency_bad.log

xstate-bad: xstate
	vvp -n build/xstate/xstate.vvp +x_input > build/xstate_bad.log 2>&1 || true
	grep -q '^FAIL xstate: .* is X or Z' build/xstate_bad.log
	! grep -q '^PASS' build/xstate_bad.log

# -----------------------------------------------------------------------------
# Implementation flow
# -----------------------------------------------------------------------------

include flow/flow.mk
include flow/backend.mk
include flow/picture.mk
include flow/readback.mk
include eco/eco1.mk
SCAN_NETLIST = $(SIGNED_NETLIST)
include tb/scan/scan.mk

early: build/flow/results/place_global_ci.odb
	$(SIGNOFF) run $(CONFIG) --early $< -j $(JOBS) --out build/signoff_early

# -----------------------------------------------------------------------------
# Continuous integration and sign-off
# -----------------------------------------------------------------------------

# The flow and the RTL checks run side by side, one job each.
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-flow ci-rtl

ci-rtl: model-test units function-ci hop-latency xstate eco1-bench eco1-units
ci-flow: flow-ci early check-floorplan

# The project's own checks, and each of them on its broken input
checks: own-checks scan-shift hop-latency xstate check-floorplan-placed macro-hold eco1-hop-latency eco1-units
checks-bad: own-checks-bad scan-shift-bad hop-latency-bad xstate-bad check-floorplan-bad macro-hold-bad

# The frozen layout and ECO 1's layout are signed off one after the other.
signoff: $(FINAL_DIR)/final.odb $(FINAL_DIR)/final.gds $(SIGNED_ODB) $(SIGNED_GDS) $(ECO1_FLOW)/synth.v \
         views units checks checks-bad
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out build/signoff_full
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(JOBS) --out build/signoff_eco1

clean:
	rm -rf build/*
