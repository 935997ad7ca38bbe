# =============================================================================
# eco.tcl    Slew, capacitance and setup repair on the routed block
# =============================================================================

# The flow's last repair runs on global-route estimates. This step repairs
# what extraction shows on the routed block, with the sign-off parasitics of
# each corner. Without an estimate for the nets that it changes, the
# resizer falls back to wire-load models (EST-0027), which left weak buffers
# on long enable nets in run 006.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
source flow/scripts/eco_parasitics.tcl

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
remove_fillers

# Run 009's reroute left four pins up to 6% over the slew limit
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.06 -setup_margin 0.05
detailed_placement
check_placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

orfs_write_db $::env(RESULTS_DIR)/6_eco_repair.odb
