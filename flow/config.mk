# =============================================================================
# config.mk    ORFS settings for the flat harebell_sbp block
# =============================================================================

export DESIGN_NAME     = harebell_sbp
export DESIGN_NICKNAME = harebell_sbp
export PLATFORM        = ihp-sg13g2

FLOW_SCRIPTS = flow/scripts

include $(dir $(lastword $(MAKEFILE_LIST)))macros.mk

# -----------------------------------------------------------------------------
# Sources and views
# -----------------------------------------------------------------------------
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export SDC_FILE       = constraints/flow.sdc

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lef/$(macro).lef)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/gds/$(macro).gds)

# The kit characterises its SRAMs fast at -55 C, the cells at -40 C
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680
export REMOVE_ABC_BUFFERS     = 1

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
export PRE_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/floorplan.tcl
export MAKE_TRACKS          = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL        = $(FLOW_SCRIPTS)/fastroute.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PRE_PDN_TCL          = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL              = $(FLOW_SCRIPTS)/pdn.tcl

# Wire parasitics of every stage's estimates, raised to match extraction
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

export CORE_UTILIZATION_TARGET = 0.53
export CORE_ASPECT             = 1.25
export CORE_SPACING            = 10.08
export MACRO_CHANNEL           = 40

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export PLACE_DENSITY         = 0.65
export GPL_TIMING_DRIVEN     = 0
export SCAN_CHAINS           = 8

# Repair aims inside the SDC's transition limits by this many percent, for the
# growth of slew from placement estimates to the sign-off extraction
export SLEW_MARGIN = 15

# -----------------------------------------------------------------------------
# Clock tree and routing
# -----------------------------------------------------------------------------
export HOLD_SLACK_MARGIN = 0.05
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Settings from the clock tree on are kept in a file of their own, so that a
# change there reruns the flow from the clock tree only
include $(dir $(lastword $(MAKEFILE_LIST)))backend.mk
