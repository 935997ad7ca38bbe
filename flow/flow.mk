# =============================================================================
# flow.mk    Synthesis, floorplan and placement through ORFS
# =============================================================================

FLOW_CONFIG  := flow/config.mk

include flow/macros.mk
FLOW_WORK    ?= build/flow
FLOW_CORES   ?= 8
FLOW_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/harebell_sbp/base
FINAL_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/harebell_sbp/eco

# ABC can hang under a long TMPDIR, so the flow gets a short one. Settings
# for a trial run can be passed in FLOW_OVERRIDES; they count in the stamps.
FLOW_MAKE     = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(FLOW_WORK) \
                NUM_CORES=$(FLOW_CORES) $(FLOW_OVERRIDES)

# -----------------------------------------------------------------------------
# Stage inputs
# -----------------------------------------------------------------------------
# Each stage reruns when the content of its inputs or of an earlier stage's
# inputs changes. A stamp holds the hash and is rewritten only when it differs,
# so make sees a new date only then.
FLOW_SYNTH_INPUTS     = $(sort $(wildcard rtl/*.sv)) $(wildcard constraints/*.sdc) $(FLOW_CONFIG) flow/macros.mk
FLOW_FLOORPLAN_INPUTS = $(addprefix flow/scripts/,outline.tcl floorplan.tcl tracks.tcl fastroute.tcl \
                        macros.tcl pins.tcl scan_swap.tcl pdn.tcl layer_rc.tcl)
FLOW_PLACE_INPUTS     = $(addprefix flow/scripts/,scan_stitch.tcl reset_tree.tcl tree_cells.tcl place_repair.tcl)
FLOW_CTS_INPUTS       = flow/backend.mk $(sort $(wildcard flow/scripts/clock_*.tcl flow/scripts/cts_*.tcl))
FLOW_ROUTE_INPUTS     = flow/scripts/route_setup.tcl flow/scripts/macro_antennas.tcl

define flow_stamp
	@mkdir -p $(dir $@)
	@{ $(if $(2),cat $(2);) sha256sum $(1); echo "$(FLOW_OVERRIDES)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_WORK)/synth.hash: FORCE
	$(call flow_stamp,$(FLOW_SYNTH_INPUTS))

$(FLOW_WORK)/floorplan.hash: $(FLOW_WORK)/synth.hash FORCE
	$(call flow_stamp,$(FLOW_FLOORPLAN_INPUTS),$(FLOW_WORK)/synth.hash)

$(FLOW_WORK)/place.hash: $(FLOW_WORK)/floorplan.hash FORCE
	$(call flow_stamp,$(FLOW_PLACE_INPUTS),$(FLOW_WORK)/floorplan.hash)

$(FLOW_WORK)/cts.hash: $(FLOW_WORK)/place.hash FORCE
	$(call flow_stamp,$(FLOW_CTS_INPUTS),$(FLOW_WORK)/place.hash)

$(FLOW_WORK)/route.hash: $(FLOW_WORK)/cts.hash FORCE
	$(call flow_stamp,$(FLOW_ROUTE_INPUTS),$(FLOW_WORK)/cts.hash)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
$(FLOW_WORK)/synth.done: $(FLOW_WORK)/synth.hash
	$(FLOW_MAKE) clean_synth
	$(FLOW_MAKE) synth
	touch $@

$(FLOW_WORK)/floorplan.done: $(FLOW_WORK)/floorplan.hash $(FLOW_WORK)/synth.done
	$(FLOW_MAKE) do-floorplan
	touch $@

$(FLOW_WORK)/place.done: $(FLOW_WORK)/place.hash $(FLOW_WORK)/floorplan.done
	$(FLOW_MAKE) do-place
	touch $@

$(FLOW_WORK)/cts.done: $(FLOW_WORK)/cts.hash $(FLOW_WORK)/place.done
	$(FLOW_MAKE) do-cts
	touch $@

# Global and detailed routing are separate stages, so that a run can be
# judged at global route before the long detailed route starts
$(FLOW_WORK)/grt.done: $(FLOW_WORK)/route.hash $(FLOW_WORK)/cts.done
	$(FLOW_MAKE) do-5_1_grt
	touch $@

$(FLOW_WORK)/route.done: $(FLOW_WORK)/grt.done
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(FLOW_WORK)/final.done: $(FLOW_WORK)/route.done
	$(FLOW_MAKE) do-finish
	$(FLOW_MAKE) do-gds
	touch $@

# The last repair runs on the routed block with the sign-off parasitics of
# the base variant: setup and electrical repair against the flow's
# constraints, setup and hold against each sign-off mode in turn, port hold
# in each mode with the fast corner alone, then a full reroute.
# Its result, the eco variant, is the one signed off. The extraction's
# verdict also judges the open items, so only its SPEF files are required.
ECO_PARASITICS = build/signoff/base_parasitics
# PRI comes last: its session with both corners repairs setup at the slow
# corner after the other modes' fast-corner hold cells (run 011: the shift
# session's delay cell behind smp_valid left PRI setup at -0.114 ns, since
# that session sees neither PRI nor the slow corner)
ECO_MODES      = shift red pri
# A second round reads the extraction of the rerouted block and gives the
# buffers behind long wires a larger cell (flow/scripts/eco_upsize.tcl).
# Each reroute routes every net again, and can route a long net on a detour
# (run 024: net5496, 528 fF, 1.052 ns at its load against 1.0 ns after the
# second round; _59350_/A2 at 1.041 ns after the third), so up to two more
# rounds follow, each only while its extraction shows a pin over the limit.
ECO_ROUTED_PARASITICS = build/signoff/eco_parasitics
ECO_LATER_PARASITICS  = build/signoff/eco_parasitics
ECO_LATER_ROUNDS      = third fourth
FLOW_ECO_INPUTS = $(addprefix flow/scripts/,eco.tcl eco_parasitics.tcl eco_mode.tcl eco_route.tcl eco_upsize.tcl) \
                  $(wildcard constraints/*.sdc)
ECO_MAKE        = $(FLOW_MAKE) FLOW_VARIANT=eco ECO_PARASITICS=$(abspath $(ECO_PARASITICS))/parasitics

$(FLOW_WORK)/eco.hash: $(FLOW_WORK)/route.hash FORCE
	$(call flow_stamp,$(FLOW_ECO_INPUTS),$(FLOW_WORK)/route.hash)

$(FLOW_WORK)/eco.done: $(FLOW_WORK)/eco.hash $(FLOW_WORK)/final.done
	-signoff run $(CONFIG) -D variant=base --only parasitics --out $(ECO_PARASITICS)
	test -s $(ECO_PARASITICS)/parasitics/slow_1p08V_125C.spef
	test -s $(ECO_PARASITICS)/parasitics/fast_1p32V_m40C.spef
	@mkdir -p $(FINAL_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(FINAL_RESULTS)/
	$(ECO_MAKE) run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco
	input=6_eco_repair.odb; for mode in $(ECO_MODES); do \
	  $(ECO_MAKE) run RUN_SCRIPT=flow/scripts/eco_mode.tcl RUN_LOG_NAME_STEM=6_eco_$$mode \
	    ECO_MODE=$$mode ECO_INPUT=$$input ECO_OUTPUT=6_eco_$$mode.odb || exit 1; \
	  $(ECO_MAKE) run RUN_SCRIPT=flow/scripts/eco_mode.tcl RUN_LOG_NAME_STEM=6_eco_$${mode}_fast \
	    CORNERS=fast ECO_MODE=$$mode ECO_INPUT=6_eco_$$mode.odb ECO_OUTPUT=6_eco_$${mode}_fast.odb || exit 1; \
	  input=6_eco_$${mode}_fast.odb; \
	done
	$(ECO_MAKE) run RUN_SCRIPT=flow/scripts/eco_mode.tcl RUN_LOG_NAME_STEM=6_eco_pri_slow \
	  CORNERS=slow ECO_MODE=pri ECO_INPUT=6_eco_$(lastword $(ECO_MODES))_fast.odb ECO_OUTPUT=6_eco_pri_slow.odb
	$(ECO_MAKE) run RUN_SCRIPT=flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route \
	  ECO_INPUT=6_eco_pri_slow.odb
	$(ECO_MAKE) do-6_report
	-signoff run $(CONFIG) --only parasitics --out $(ECO_ROUTED_PARASITICS)
	test -s $(ECO_ROUTED_PARASITICS)/parasitics/slow_1p08V_125C.spef
	$(ECO_MAKE) run RUN_SCRIPT=flow/scripts/eco_upsize.tcl RUN_LOG_NAME_STEM=6_eco_upsize \
	  UPSIZE_SPEF=$(abspath $(ECO_ROUTED_PARASITICS))/parasitics/slow_1p08V_125C.spef
	$(ECO_MAKE) run RUN_SCRIPT=flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route_upsize \
	  ECO_INPUT=6_eco_upsize.odb
	$(ECO_MAKE) do-6_report
	for round in $(ECO_LATER_ROUNDS); do \
	  signoff run $(CONFIG) --only parasitics --out $(ECO_LATER_PARASITICS)_$$round; \
	  test -s $(ECO_LATER_PARASITICS)_$$round/parasitics/slow_1p08V_125C.spef || exit 1; \
	  $(ECO_MAKE) run RUN_SCRIPT=flow/scripts/eco_upsize.tcl RUN_LOG_NAME_STEM=6_eco_upsize_$$round \
	    UPSIZE_SPEF=$(abspath $(ECO_LATER_PARASITICS))_$$round/parasitics/slow_1p08V_125C.spef || exit 1; \
	  test "$$(cat $(FINAL_RESULTS)/6_eco_upsize_over.txt)" != 0 || break; \
	  $(ECO_MAKE) run RUN_SCRIPT=flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route_$$round \
	    ECO_INPUT=6_eco_upsize.odb || exit 1; \
	  $(ECO_MAKE) do-6_report || exit 1; \
	done
	$(ECO_MAKE) do-gds
	touch $@

.PHONY: synth floorplan place cts grt route final eco FORCE
synth: $(FLOW_WORK)/synth.done
floorplan: $(FLOW_WORK)/floorplan.done
place: $(FLOW_WORK)/place.done
cts: $(FLOW_WORK)/cts.done
grt: $(FLOW_WORK)/grt.done
route: $(FLOW_WORK)/route.done
final: $(FLOW_WORK)/final.done
eco: $(FLOW_WORK)/eco.done
FORCE:

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
# Cells of each unit from a synthesis that keeps the hierarchy
.PHONY: unit-cells
unit-cells:
	@mkdir -p $(FLOW_WORK)/unit_cells
	$(FLOW_MAKE) run-yosys RUN_YOSYS_ARGS="-c flow/scripts/unit_cells.tcl" \
	  UNIT_CELLS_DIR=$(abspath $(FLOW_WORK)/unit_cells) > $(FLOW_WORK)/unit_cells/unit_cells.log 2>&1

# Slow-corner timing of the placed block in each sign-off mode
FLOW_MODES = pri red shift

.PHONY: place-timing
place-timing: $(FLOW_WORK)/place.done
	@for mode in $(FLOW_MODES); do \
	  $(FLOW_MAKE) run RUN_SCRIPT=flow/scripts/mode_timing.tcl RUN_LOG_NAME_STEM=timing_$$mode \
	    TIMING_MODE=$$mode TIMING_DATABASE=$(FLOW_RESULTS)/3_place.odb \
	    TIMING_REPORT=$(abspath $(FLOW_WORK))/timing_$$mode.rpt > /dev/null || exit 1; \
	  head -4 $(FLOW_WORK)/timing_$$mode.rpt; \
	done

# Floorplan and scan targets of the placed block
.PHONY: check-floorplan
check-floorplan: $(FLOW_WORK)/place.done
	openroad -python -exit tools/check_floorplan.py $(FLOW_RESULTS)/3_place.odb

# Picture of the signed-off block, committed as doc/layout.png
.PHONY: final-picture
final-picture: $(FLOW_WORK)/eco.done
	QT_QPA_PLATFORM=offscreen PICTURE_DATABASE=$(FINAL_RESULTS)/6_final.odb PICTURE_WIDTH=480 \
	  PICTURE_FILE=$(abspath $(FLOW_WORK))/final.png openroad -no_splash -threads 1 -exit flow/scripts/picture.tcl

# Picture of the placed block
.PHONY: place-picture
place-picture: $(FLOW_WORK)/place.done
	QT_QPA_PLATFORM=offscreen PICTURE_DATABASE=$(FLOW_RESULTS)/3_place.odb PICTURE_WIDTH=400 \
	  PICTURE_FILE=$(abspath $(FLOW_WORK))/placed.png openroad -no_splash -threads 1 -exit flow/scripts/picture.tcl

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------
# Liberty for each mode at each corner, one session each, from the final
# database and the flow's extracted parasitics
VIEW_DIR     = build/views
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES   = pri red shift
VIEW_SRAMS   = $(SRAM_VIEWS)/lib/$(macro)_$(subst m40C,m55C,$(corner)).lib
VIEW_LIBS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib \
               $(foreach macro,$(SRAM_MACROS),$(VIEW_SRAMS))

$(VIEW_DIR)/harebell_sbp.lef: $(FLOW_WORK)/eco.done flow/scripts/abstract.tcl
	@mkdir -p $(VIEW_DIR)
	VIEW_DATABASE=$(FINAL_RESULTS)/6_final.odb VIEW_LEF=$@ VIEW_PIN_ORDER=$(VIEW_DIR)/harebell_sbp.pins \
	  openroad -no_splash -threads 1 -exit flow/scripts/abstract.tcl > $(VIEW_DIR)/abstract.log 2>&1
	cp $(FINAL_RESULTS)/6_final.gds $(FINAL_RESULTS)/6_final.v $(FINAL_RESULTS)/6_final.spef $(VIEW_DIR)/

define view_rule
$(VIEW_DIR)/harebell_sbp_$(1)_$(2).lib: $(FLOW_WORK)/eco.done flow/scripts/views.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(VIEW_DIR)
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIBS="$(foreach corner,$(2),$(VIEW_LIBS))" \
	  VIEW_DATABASE=$(FINAL_RESULTS)/6_final.odb VIEW_SPEF=$(FINAL_RESULTS)/6_final.spef VIEW_LIBERTY=$$@ \
	  $(if $(filter slow%,$(2)),VIEW_SDC=$(VIEW_DIR)/harebell_sbp_$(1).sdc) \
	  openroad -no_splash -threads 1 -exit flow/scripts/views.tcl > $(VIEW_DIR)/view_$(1)_$(2).log 2>&1
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(mode),$(corner)))))

.PHONY: views
views: $(VIEW_DIR)/harebell_sbp.lef \
       $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/harebell_sbp_$(mode)_$(corner).lib))
