# =============================================================================
# Makefile  build, test and sign-off of the btrx block
# =============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/btrx.toml
JOBS    ?= 8

.PHONY: all ci model-test cases units bench mutants coverage early check-floorplan \
        hop-latency xstate signoff clean

all: ci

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
	bash tb/unit/run_all.sh

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff_bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(JOBS) --out build/signoff_mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(JOBS) --out build/signoff_coverage

hop-latency:
	bash tb/run_hop_latency.sh

xstate:
	bash tb/run_xstate.sh

# -----------------------------------------------------------------------------
# Implementation flow
# -----------------------------------------------------------------------------

include flow/flow.mk

early: build/flow/results/place_global.odb
	$(SIGNOFF) run $(CONFIG) --early $< -j $(JOBS) --out build/signoff_early

# -----------------------------------------------------------------------------
# Continuous integration and sign-off
# -----------------------------------------------------------------------------

ci: model-test bench flow-ci early check-floorplan

signoff:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out build/signoff_full

clean:
	rm -rf build/*
