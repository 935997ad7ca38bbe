# =============================================================================
# flow.sdc    Layout constraints, PRI with scan left free
# =============================================================================

# The layout is built against PRI, the tightest mode. scan_mode and scan_en
# are left free, so that the shift paths are timed and get hold repair too.
source constraints/common.sdc

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

set reference clk_pri
source constraints/clock_mux.sdc

# The test muxes pass either scan_clk or the references, never both
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] \
  -group [get_clocks {clk_pri clk_red core_clk pclk dl_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Interfaces
# -----------------------------------------------------------------------------
set sample_budget 3.5
source constraints/interfaces.sdc

set scan_reference scan_clk
set scan_period    40.0
source constraints/scan.sdc

set_input_delay {*}$scan_clock -max $scan_budget [get_ports scan_en]
set_input_delay {*}$scan_clock -min 0.0          [get_ports scan_en]

# scan_mode is static in every mode. It is held to one scan period up to the
# test muxes and reset gates.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports scan_mode]
set_false_path -hold -from [get_ports scan_mode]

# -----------------------------------------------------------------------------
# Transition limits
# -----------------------------------------------------------------------------
source constraints/transitions.sdc
