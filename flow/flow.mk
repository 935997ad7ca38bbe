# =============================================================================
# flow.mk    Synthesis, floorplan and placement through ORFS
# =============================================================================

FLOW_CONFIG  := flow/config.mk
FLOW_WORK    ?= build/flow
FLOW_CORES   ?= 8
FLOW_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/harebell_sbp/base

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
FLOW_SYNTH_INPUTS     = $(sort $(wildcard rtl/*.sv)) $(wildcard constraints/*.sdc) $(FLOW_CONFIG)
FLOW_FLOORPLAN_INPUTS = $(addprefix flow/scripts/,outline.tcl floorplan.tcl tracks.tcl fastroute.tcl \
                        macros.tcl pins.tcl scan_swap.tcl pdn.tcl)
FLOW_PLACE_INPUTS     = flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl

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

.PHONY: synth floorplan place FORCE
synth: $(FLOW_WORK)/synth.done
floorplan: $(FLOW_WORK)/floorplan.done
place: $(FLOW_WORK)/place.done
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

# Picture of the placed block
.PHONY: place-picture
place-picture: $(FLOW_WORK)/place.done
	QT_QPA_PLATFORM=offscreen PICTURE_DATABASE=$(FLOW_RESULTS)/3_place.odb PICTURE_WIDTH=400 \
	  PICTURE_FILE=$(abspath $(FLOW_WORK))/placed.png openroad -no_splash -threads 1 -exit flow/scripts/picture.tcl
