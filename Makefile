# =============================================================================
# Makefile    Build, test and sign-off targets of harebell_sbp
# =============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/harebell_sbp.toml
CORES   ?= 8
PYTHON  ?= python3

.PHONY: all test model-test bench early floorplan-check ci signoff clean-signoff

all: place

# -----------------------------------------------------------------------------
# Flow stages (synth, floorplan, place, cts, route, final, views)
# -----------------------------------------------------------------------------
include flow/flow.mk

# -----------------------------------------------------------------------------
# Tests
# -----------------------------------------------------------------------------
model-test:
	$(PYTHON) -m pytest -q model/tests

bench:
	signoff run $(CONFIG) -j $(CORES) --only lock,design,bench,mutants --out build/signoff/function

early: place
	signoff run $(CONFIG) -j $(CORES) --early $(PLACED_ODB) --out build/signoff/early

floorplan-check: place
	$(PYTHON) tools/check_floorplan.py --odb $(PLACED_ODB) --config flow/config.mk

test: model-test bench place early floorplan-check

ci: test

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
signoff: final
	signoff run $(CONFIG) -j $(CORES) --out build/signoff/harebell_sbp
