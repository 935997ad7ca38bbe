# =============================================================================
# transitions.sdc    Data and clock-path transition limits
# =============================================================================

# Both limits hold at the slow corner and bind there. Every clock is
# created before this file is read.
set_max_transition 1.00 [current_design]
set_max_transition -clock_path 0.30 [all_clocks]
