# =============================================================================
# Makefile    Build, test and sign-off targets of harebell_sbp
# =============================================================================

SHELL   := /bin/bash
CONFIG  := signoff/harebell_sbp.toml
CORES   ?= 8
PYTHON  ?= python3
PYTHON_EXE ?= python3

all: place

# -----------------------------------------------------------------------------
# Flow stages
# -----------------------------------------------------------------------------
include flow/flow.mk

PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

# -----------------------------------------------------------------------------
# Tests
# -----------------------------------------------------------------------------
.PHONY: model-test bench handshake-resets handshake-resets-negative early check-placed negative-checks test ci

model-test:
	$(PYTHON) -m pytest -q model/tests

bench:
	signoff run $(CONFIG) -j $(CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

# The register handshake under a reset of one side, on gate netlists of the
# RTL with a delay on every gate and skew on the crossing wires
handshake-resets:
	$(PYTHON) tools/handshake_reset/handshake_reset.py rtl --work build/handshake_reset

# The same cases on a copy of rtl/ with the handshake of commit 789c8ae, which
# must fail every one
handshake-resets-negative:
	tests/cases/handshake_reset_old.sh build/handshake_reset/old

early: $(FLOW_WORK)/place.done
	signoff run $(CONFIG) -j $(CORES) --early $(PLACED_ODB) --out build/signoff/early

check-placed: $(FLOW_WORK)/place.done
	CHECK_DATABASE=$(PLACED_ODB) openroad -no_splash -exit -threads 4 tools/check_placed.tcl

# Both placement checks must reject a damaged copy of the database
negative-checks: $(FLOW_WORK)/place.done
	tests/cases/negative_checks.sh $(PLACED_ODB)

test: model-test bench handshake-resets place early check-placed check-floorplan negative-checks negative-layout-checks

ci: test

# -----------------------------------------------------------------------------
# Own checks on the final layout
# -----------------------------------------------------------------------------
# Each reads the final database, its SPEF and its GDS unless given others. A
# SPEF path may hold {corner}; with SPEF empty, parasitics are estimated from
# placement.
DATABASE       ?= $(FINAL_RESULTS)/6_final.odb
SPEF           ?= $(FINAL_RESULTS)/6_final.spef
GDS            ?= $(FINAL_RESULTS)/6_final.gds
SYNTH_NETLIST   = $(FLOW_RESULTS)/1_2_yosys.v
CHECKS          = build/checks
LAYOUT_NETLIST  = $(CHECKS)/$(basename $(notdir $(DATABASE))).v

CLOCK_MODES  = pri red
SLEW_MODES   = pri red shift
SLEW_CORNERS = slow typ fast

.PHONY: clock-tree clock-slew clock-phase shift-exceptions utilisation gds-keepout power-sources scan-shift reset-simulation \
        layout-checks negative-layout-checks negative-simulations own-checks views signoff

$(LAYOUT_NETLIST): $(DATABASE)
	@mkdir -p $(CHECKS)
	DATABASE=$(DATABASE) NETLIST=$@ openroad -no_splash -exit -threads 4 tools/gate_level/write_netlist.tcl

clock-tree:
	@mkdir -p $(CHECKS); status=0; \
	for mode in $(CLOCK_MODES); do \
	  log=$(CHECKS)/clock_tree_$$mode.log; \
	  CHECK_DATABASE=$(DATABASE) CHECK_SPEF='$(SPEF)' CHECK_MODE=$$mode \
	    openroad -no_splash -exit -threads 4 tools/check_clock_tree.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(FIGURE|MISS|check_|Error)' $$log; \
	done; exit $$status

# Every mode's SDC sets a clock-path limit, so a mode without one misses
clock-slew:
	@mkdir -p $(CHECKS); status=0; \
	for mode in $(SLEW_MODES); do for corner in $(SLEW_CORNERS); do \
	  log=$(CHECKS)/clock_slew_$${mode}_$$corner.log; \
	  CHECK_DATABASE=$(DATABASE) CHECK_SPEF='$(SPEF)' CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    openroad -no_splash -exit -threads 4 tools/check_clock_slew.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(FIGURE|MISS|check_|No set|Error)' $$log; \
	  if grep -q 'N/A' $$log; then echo "MISS $$mode: no clock-path transition limit"; status=1; fi; \
	done; done; exit $$status

# A report for judging a tree: core_clk's shortest sink high phase and the
# gates' shortest low phase at each corner (make clock-phase DATABASE=... SPEF=)
clock-phase:
	@set -o pipefail; for corner in $(SLEW_CORNERS); do \
	  CHECK_DATABASE=$(DATABASE) CHECK_SPEF='$(SPEF)' CHECK_MODE=pri CHECK_CORNER=$$corner \
	    openroad -no_splash -exit -threads 4 tools/clock_phase.tcl 2>&1 | grep -E '^(FIGURE|Error)' || exit 1; \
	done

shift-exceptions:
	@mkdir -p $(CHECKS); log=$(CHECKS)/shift_exceptions.log; \
	CHECK_DATABASE=$(DATABASE) openroad -no_splash -exit -threads 2 tools/check_shift_exceptions.tcl > $$log 2>&1; \
	status=$$?; grep -E '^(FIGURE|MISS|check_|Error)' $$log; exit $$status

utilisation:
	openroad -python -exit tools/check_utilisation.py $(DATABASE) $(SYNTH_NETLIST)

gds-keepout:
	$(PYTHON_EXE) tools/check_gds_keepout.py $(GDS)

# [power] table of signoff/harebell_sbp.toml, from the assumed chip straps
power-sources:
	@set -o pipefail; openroad -python -exit tools/power_sources.py $(DATABASE) | \
	  grep -v -E '^(OpenROAD|Features|This program|Components|\[WARNING ORD-0039)'

scan-shift: $(LAYOUT_NETLIST)
	$(PYTHON) tools/scan_shift/scan_shift.py $(LAYOUT_NETLIST) --work $(CHECKS)/scan_shift

# Both netlists are run before the status is given
reset-simulation: $(LAYOUT_NETLIST)
	status=0; \
	for netlist in $(SYNTH_NETLIST) $(LAYOUT_NETLIST); do \
	  $(PYTHON) tools/reset_simulation/reset_simulation.py $$netlist \
	    --work $(CHECKS)/reset_$$(basename $$netlist .v) || status=1; \
	done; exit $$status

layout-checks: clock-tree clock-slew shift-exceptions utilisation gds-keepout scan-shift reset-simulation

# Every own check must reject its bad input
negative-layout-checks: $(FLOW_WORK)/place.done
	tests/cases/negative_layout_checks.sh $(PLACED_ODB) $(SYNTH_NETLIST)

negative-simulations: $(FLOW_WORK)/place.done
	$(MAKE) --no-print-directory $(CHECKS)/3_place.v DATABASE=$(PLACED_ODB)
	tests/cases/negative_simulations.sh $(CHECKS)/3_place.v $(SYNTH_NETLIST) $(CHECKS)/negative

# Each check runs and reports even when an earlier one misses
own-checks: $(FLOW_WORK)/eco.done
	@status=0; \
	for target in layout-checks negative-layout-checks negative-simulations; do \
	  $(MAKE) --no-print-directory -k $$target || status=1; \
	done; exit $$status

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# The Liberty rules of flow/flow.mk read each corner's SPEF from
# VIEW_PARASITICS, which sign-off extracts from the final database. Views of
# a copied database are built with FINAL_RESULTS and VIEW_PARASITICS set to
# the copy, VIEW_DIR to a folder of one's own, and -o $(FLOW_WORK)/eco.done,
# so that the flow does not run again.
VIEW_PARASITICS ?= build/signoff/views/parasitics
export VIEW_PARASITICS

VIEW_SPEFS     = $(foreach corner,$(VIEW_CORNERS),$(VIEW_PARASITICS)/$(corner).spef)
VIEW_LIBERTIES = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/harebell_sbp_$(mode)_$(corner).lib))
VIEW_COMPARE   = $(VIEW_DIR)/compare

# The extraction's verdict also judges the open items, so only its SPEF
# files are required
$(VIEW_SPEFS) &: $(FLOW_WORK)/eco.done
	-signoff run $(CONFIG) --only parasitics --out $(patsubst %/,%,$(dir $(VIEW_PARASITICS)))
	@for spef in $(VIEW_SPEFS); do test -s $$spef || { echo "missing $$spef"; exit 1; }; done

$(VIEW_LIBERTIES): $(VIEW_SPEFS)

$(VIEW_DIR)/harebell_sbp_%.spef: $(VIEW_PARASITICS)/%.spef
	cp $< $@

views: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/harebell_sbp_$(corner).spef)

# The PRI model at the slow corner against the block's own timing, and a
# model with one arc shifted, which must be refused
.PHONY: views-compare
views-compare: $(VIEW_DIR)/harebell_sbp.lef $(VIEW_DIR)/harebell_sbp_pri_slow_1p08V_125C.lib $(VIEW_DIR)/harebell_sbp_slow_1p08V_125C.spef
	$(PYTHON) tools/compare_views.py --views $(VIEW_DIR) --work $(VIEW_COMPARE)
	$(PYTHON) tests/cases/compare_views_shifted.py $(VIEW_DIR) $(VIEW_COMPARE) $(VIEW_COMPARE)/shifted

# -----------------------------------------------------------------------------
# Clock switching simulation
# -----------------------------------------------------------------------------
# One run a corner on the final database with the sign-off parasitics, or on
# NETLIST with SWITCH_SPEF or SDF. make -j3 switching runs the corners together.
SWITCH_CORNERS     = slow typ fast
SWITCH_TARGETS     = $(addprefix switching-,$(SWITCH_CORNERS))
SWITCH_DATABASE   ?= $(FINAL_RESULTS)/6_final.odb
SWITCH_PARASITICS ?= build/signoff/harebell_sbp/parasitics
SWITCH_SPEF_slow   = $(SWITCH_PARASITICS)/slow_1p08V_125C.spef
SWITCH_SPEF_typ    = $(SWITCH_PARASITICS)/typ_1p20V_25C.spef
SWITCH_SPEF_fast   = $(SWITCH_PARASITICS)/fast_1p32V_m40C.spef
switch_inputs      = $(if $(SDF),--netlist $(NETLIST) --sdf $(SDF),$(if $(NETLIST),--netlist $(NETLIST),--database $(SWITCH_DATABASE)) --spef $(or $(SWITCH_SPEF),$(SWITCH_SPEF_$(1))))

.PHONY: switching switching-corner switching-negative $(SWITCH_TARGETS)
switching: $(SWITCH_TARGETS)

switching-corner: switching-$(CORNER)

$(SWITCH_TARGETS): switching-%:
	@status=0; \
	$(PYTHON) tools/switching/run_switching.py --corner $* --out build/switching/$* $(call switch_inputs,$*) || status=1; \
	$(PYTHON) tools/switching/phase_split.py build/switching/$*/delays.sdf > build/switching/$*/phase_split.txt || status=1; \
	sed 's/^/phase split $*: /' build/switching/$*/phase_split.txt; \
	exit $$status

# The monitor must pass a delay-free copy, fail a skewed SDF and a bypassed gate
# on phases, and fail stuck downlink data and a stuck record address on records
switching-negative:
	$(PYTHON) tests/cases/switching_bad_inputs.py build/switching/typ/netlist.v build/switching/typ/delays.sdf \
	  --out build/switching/negative

# -----------------------------------------------------------------------------
# Long runs
# -----------------------------------------------------------------------------
# Bench runs too long for sign-off's bench list, outside make test and run by
# make signoff beside the sign-off command. The bench is built once with
# Verilator and the options of sign-off's bench, and the runs go side by
# side. A run passes when it exits within its time-out with BENCH PASS as its
# last bench line and no BENCH FAIL or error.
LONG_DIR     ?= build/long_runs
LONG_JOBS    ?= 4
LONG_TIMEOUT ?= 1800
LONG_BENCH    = $(LONG_DIR)/obj/bench
LONG_RUNS     = store pps_second pps_before_half decimation

long_store           = +test=store
long_pps_second      = +test=pps_second
long_pps_before_half = +test=pps_second +margin=-100
long_decimation      = +test=decimation

design_list  = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
LONG_SOURCES = $(call design_list,d["files"] + d["bench"]["files"])
LONG_SRAMS   = $(call design_list,d["macros"] + ["RM_IHPSG13_1P_core_behavioral_bm_bist"])
LONG_PERIOD  = $(call design_list,[str(d["clocks"][0]["period_ns"])])
SRAM_MODELS  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

.PHONY: long-runs long-runs-negative

$(LONG_DIR)/cells.v:
	@mkdir -p $(LONG_DIR)
	$(PYTHON) tools/gate_level/cell_models.py $@

$(LONG_BENCH): $(LONG_SOURCES) $(LONG_DIR)/cells.v design.json
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique \
	  --x-assign unique --output-split-cfuncs 1000 -j $(LONG_JOBS) -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
	  --Mdir $(LONG_DIR)/obj -o bench --top-module harebell_sbp_tb -Itb -Irtl \
	  $(LONG_DIR)/cells.v $(foreach sram,$(LONG_SRAMS),$(SRAM_MODELS)/$(sram).v) $(LONG_SOURCES) \
	  > $(LONG_DIR)/build.log 2>&1 || { tail -20 $(LONG_DIR)/build.log; exit 1; }

long-runs: $(LONG_BENCH)
	@$(MAKE) --no-print-directory -k -j $(LONG_JOBS) $(addprefix long-run-,$(LONG_RUNS))

# An unknown run and a run cut by its time-out must both fail, and
# red_timing must fail on RTL without the dump restart at a switch
long-runs-negative: $(LONG_BENCH)
	tests/cases/long_runs_bad.sh $(LONG_DIR)
	tests/cases/dump_restart_removed.sh $(LONG_DIR)/dump_restart

long-run-%:
	@log=$(LONG_DIR)/$*.log; start=$$(date +%s); \
	timeout $(LONG_TIMEOUT) $(LONG_BENCH) +verilator+seed+1 $(long_$*) +period_ns=$(LONG_PERIOD) > $$log 2>&1; \
	code=$$?; seconds=$$(( $$(date +%s) - start )); \
	last=$$(grep -E 'BENCH (PASS|FAIL)' $$log | tail -1); \
	if [ $$code -eq 124 ]; then result="FAIL timed out after $(LONG_TIMEOUT) s"; \
	elif [ $$code -ne 0 ]; then result="FAIL exit code $$code"; \
	elif grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log || [ "$$last" != "BENCH PASS" ]; then \
	  result="FAIL $$(grep -m1 -E 'BENCH FAIL|%Error|Assertion failed' $$log)"; \
	else result=PASS; fi; \
	printf 'long run %-16s %5d s  %s\n' $* $$seconds "$$result"; \
	test "$$result" = PASS

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# The whole block from a clean checkout to GDS, the hand-off views, the own
# checks and the sign-off command. Every step runs even when one misses. The
# sign-off command starts once the ECO is done and runs beside the views and
# the own checks (its log is build/signoff.log). The clock checks and the
# switching simulation read the views' extraction of the final block, which
# is sign-off's: on run 018 the flow's extraction read the core_clk
# insertion 0.09 ns shorter (2.610 against 2.701 ns).
signoff:
	@status=0; \
	$(MAKE) --no-print-directory eco || exit 1; \
	signoff run $(CONFIG) -j $(CORES) --record > build/signoff.log 2>&1 & signoff=$$!; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory views-compare || status=1; \
	$(MAKE) --no-print-directory own-checks SPEF='$(VIEW_PARASITICS)/{corner}.spef' || status=1; \
	$(MAKE) --no-print-directory -j3 switching SWITCH_PARASITICS=$(VIEW_PARASITICS) > build/switching.log 2>&1 & \
	switching=$$!; \
	$(MAKE) --no-print-directory long-runs > build/long_runs.log 2>&1 & long_runs=$$!; \
	wait $$signoff || status=1; cat build/signoff.log; \
	wait $$switching || status=1; \
	cat build/switching.log; \
	wait $$long_runs || status=1; cat build/long_runs.log; \
	$(MAKE) --no-print-directory switching-negative || status=1; \
	exit $$status
