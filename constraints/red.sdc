# =============================================================================
# red.sdc    RED mode, core_clk from clk_red
# =============================================================================

source constraints/common.sdc

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Test muxes pass the references and scan is off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds scan_clk low outside test
set_case_analysis 0 [get_ports scan_clk]

set reference clk_red
source constraints/clock_mux.sdc

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Interfaces
# -----------------------------------------------------------------------------
set sample_budget 5.2
source constraints/interfaces.sdc

set scan_reference core_clk
set scan_period    $core_period
source constraints/scan.sdc

# -----------------------------------------------------------------------------
# Transition limits
# -----------------------------------------------------------------------------
source constraints/transitions.sdc
