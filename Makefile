# =============================================================================
# Makefile    Build, test and sign-off targets of harebell_sbp
# =============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/harebell_sbp.toml
CORES   ?= 8
PYTHON  ?= python3

all: place

# -----------------------------------------------------------------------------
# Flow stages
# -----------------------------------------------------------------------------
include flow/flow.mk

PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

# -----------------------------------------------------------------------------
# Tests
# -----------------------------------------------------------------------------
.PHONY: model-test bench early check-placed negative-checks test ci

model-test:
	$(PYTHON) -m pytest -q model/tests

bench:
	signoff run $(CONFIG) -j $(CORES) --only lock,design,bench,mutants --out build/signoff/function

early: $(FLOW_WORK)/place.done
	signoff run $(CONFIG) -j $(CORES) --early $(PLACED_ODB) --out build/signoff/early

check-placed: $(FLOW_WORK)/place.done
	CHECK_DATABASE=$(PLACED_ODB) openroad -no_splash -exit -threads 4 tools/check_placed.tcl

# Both placement checks must reject a damaged copy of the database
negative-checks: $(FLOW_WORK)/place.done
	tests/cases/negative_checks.sh $(PLACED_ODB)

test: model-test bench place early check-placed check-floorplan negative-checks

ci: test
