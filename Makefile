# =============================================================================
# Makefile  build, test and sign-off of the btrx block
# =============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
JOBS    ?= 8

# -----------------------------------------------------------------------------
# Products
# -----------------------------------------------------------------------------
# The block (four channel-filter slices) and the 40-tap derivative btrx40
# share every source. PRODUCT picks the configuration and its build folder.
PRODUCT ?= btrx
ifeq ($(PRODUCT),btrx)
CONFIG      := signoff/btrx.toml
DESIGN_JSON := design.json
BUILD       := build
else ifeq ($(PRODUCT),btrx40)
CONFIG      := signoff/btrx40.toml
DESIGN_JSON := btrx40/design.json
BUILD       := build/btrx40
else
$(error PRODUCT is $(PRODUCT), not btrx or btrx40)
endif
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
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff_bench

function-ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out $(BUILD)/signoff_function

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(JOBS) --out $(BUILD)/signoff_mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(JOBS) --out $(BUILD)/signoff_coverage

KIT_SEQ    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RTL_FILES  = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
RTL_DEFINES = $(shell $(PYTHON) -c "import json; print(' '.join(f'{k}={v}' for k, v in (json.load(open('$(DESIGN_JSON)')).get('defines') or {}).items()))")
VERILATE   = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 $(addprefix -D,$(RTL_DEFINES))

TB_DIR     = tb
SIM_MODELS = $(TB_DIR)/macros/*.v $(TB_DIR)/unit/icg_model.v $(KIT_SEQ)

hop-latency:
	mkdir -p $(BUILD)/hop_latency
	$(VERILATE) --top-module hop_latency_tb -Mdir $(BUILD)/hop_latency $(TB_DIR)/hop_latency_tb.sv $(RTL_FILES) $(SIM_MODELS)
	$(BUILD)/hop_latency/Vhop_latency_tb | tee $(BUILD)/hop_latency.log
	grep -q '^PASS hop_latency' $(BUILD)/hop_latency.log

xstate:
	mkdir -p $(BUILD)/xstate
	iverilog -g2012 $(addprefix -D,$(RTL_DEFINES)) -o $(BUILD)/xstate/xstate.vvp $(TB_DIR)/xstate_tb.v $(RTL_FILES) $(SIM_MODELS)
	vvp -n $(BUILD)/xstate/xstate.vvp | tee $(BUILD)/xstate.log
	grep -q '^PASS xstate' $(BUILD)/xstate.log

# Each own test must fail on its broken input: a limit below the design's
# figure, and one converter bit driven unknown.
hop-latency-bad: hop-latency
	$(BUILD)/hop_latency/Vhop_latency_tb +limit_ps=23000 > $(BUILD)/hop_latency_bad.log 2>&1 || true
	grep -q '^FAIL hop_latency: [0-9]* strobes over the limit' $(BUILD)/hop_latency_bad.log
	! grep -q '^PASS' $(BUILD)/hop_latency_bad.log

xstate-bad: xstate
	vvp -n $(BUILD)/xstate/xstate.vvp +x_input > $(BUILD)/xstate_bad.log 2>&1 || true
	grep -q '^FAIL xstate: .* is X or Z' $(BUILD)/xstate_bad.log
	! grep -q '^PASS' $(BUILD)/xstate_bad.log

# -----------------------------------------------------------------------------
# Implementation flow
# -----------------------------------------------------------------------------

include flow/flow.mk
include flow/backend.mk
include flow/picture.mk
include flow/readback.mk
SCAN_NETLIST = $(SIGNED_NETLIST)
include tb/scan/scan.mk

early: $(FLOW_BUILD)/results/place_global_ci.odb
	$(SIGNOFF) run $(CONFIG) --early $< -j $(JOBS) --out $(BUILD)/signoff_early

# -----------------------------------------------------------------------------
# Continuous integration and sign-off
# -----------------------------------------------------------------------------

# The flow and the RTL checks run side by side, one job each.
ci:
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-flow ci-btrx40-flow ci-rtl

ci-rtl: model-test units function-ci hop-latency xstate ci-btrx40-rtl
ci-flow: flow-ci early check-floorplan

# The project's own checks, and each of them on its broken input
checks: own-checks scan-shift hop-latency xstate check-floorplan-placed macro-hold
checks-bad: own-checks-bad scan-shift-bad hop-latency-bad xstate-bad check-floorplan-bad macro-hold-bad

# Each product is built, checked and signed off in one make of its own.
.PHONY: signoff-btrx40 signoff-product ci-btrx40-flow ci-btrx40-rtl
signoff:
	$(MAKE) --no-print-directory PRODUCT=btrx signoff-product
signoff-btrx40:
	$(MAKE) --no-print-directory PRODUCT=btrx40 signoff-product

signoff-product: $(SIGNED_ODB) $(SIGNED_GDS) views units checks checks-bad \
                 views-readback views-readback-bad
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out $(BUILD)/signoff_full

ci-btrx40-flow:
	$(MAKE) --no-print-directory PRODUCT=btrx40 flow-ci early
ci-btrx40-rtl:
	$(MAKE) --no-print-directory PRODUCT=btrx40 bench hop-latency xstate

clean:
	rm -rf build/*
