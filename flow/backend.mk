# =============================================================================
# backend.mk    ORFS settings from clock tree to GDS
# =============================================================================

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# The own script builds the core_clk root, trunk and gate clones and hands
# the tap nets to the tree builder. Liberty's fanout limit of 8 binds the
# tree's leaves too. The constraints are read again after the tree, so that
# port budgets follow its mean arrival before timing repair.
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/cts_repair.tcl
export FLOW_SDC_FILE          = constraints/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# 1 puts an inverter pair behind each gate clone, held beside the gate, with
# buf_2 leaves (run 020); 0 builds the tree of run 018 with a buf_16 root
export CLOCK_GATE_DRIVERS    ?= 0
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size 8 \
                                -sink_clustering_max_diameter 150 -distance_between_buffers 300 \
                                -repair_clock_nets -apply_ndr none

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_setup.tcl

# Decap cells break Metal1 spacing (M1.b), so only fillers are used
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# The stock metrics trace report_checks from the clock ports, which does not
# end where an input selects the clock ahead of a reference pin
export SKIP_REPORT_METRICS = 1
