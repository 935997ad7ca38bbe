# =============================================================================
# scan.sdc    Scan chain ports
# =============================================================================

# Chains start and end on registers of the clock named by scan_reference
# (scan_clk in shift, core_clk in the functional modes), whose period is
# scan_period. Each port gets 30% of that period at the tester.
set scan_budget [expr {0.3 * $scan_period}]
set scan_clock  [at_mean_arrival $scan_reference]

set_input_delay  {*}$scan_clock -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_clock -min 0.0          [get_ports {scan_in[*]}]
set_output_delay {*}$scan_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$scan_clock -min 0.0          [get_ports {scan_out[*]}]
