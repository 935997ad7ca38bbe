# =============================================================================
# shift.sdc    Scan shift, every tree on scan_clk
# =============================================================================

source constraints/common.sdc

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# The test muxes pass scan_clk to every tree and the flops shift
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# scan_mode shuts the RED gate, but the gate cell's model does not carry a
# constant enable through to its output, so the output is held low here
set_case_analysis 0 [get_pins u_clock.u_red_gate.u_cell/GCLK]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Ports at the tester
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set scan_reference scan_clk
set scan_period    40.0
source constraints/scan.sdc

set functional_inputs  [get_ports {smp_i[*] smp_q[*] smp_valid pps apb_paddr[*] apb_psel apb_penable
                                   apb_pwrite apb_pwdata[*] dl_ready}]
set functional_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq dl_data[*] dl_valid dl_last}]

set_input_delay  {*}$scan_clock -max $scan_budget $functional_inputs
set_input_delay  {*}$scan_clock -min 0.0          $functional_inputs
set_output_delay {*}$scan_clock -max $scan_budget $functional_outputs
set_output_delay {*}$scan_clock -min 0.0          $functional_outputs

# -----------------------------------------------------------------------------
# Functional crossings
# -----------------------------------------------------------------------------
# Every register takes SCD while scan_en is 1 (the scan flop's mux selects
# it, and shift holds scan_en at 1 by case analysis), so the functional
# crossings between trees carry no data in shift. Their D paths run from the
# short pclk, dl_clk and reference trees into the core_clk tree, and keep one
# scan period as a bound and no hold check. tools/check_shift_exceptions.tcl
# tests this reason at every endpoint of both hold false paths below.
set synchroniser_inputs [get_pins {*_sync*.first_stage*/D}]
set_max_delay -ignore_clock_latency 40.0 -to $synchroniser_inputs
set_false_path -hold -to $synchroniser_inputs

# The held words of the register handshake and the FIFO cross the same way
# into functional D pins. Their scan outputs feed the next SCD or lockup
# latch in the chain, which shifts data in this mode, so those paths keep
# their setup and hold checks (the lockup latches and SCD pins carry no
# synthesis register name).
set held_words [get_cells {u_apb.u_slave.request_* u_store.u_fifo.entries*}]
set register_inputs [get_pins -hierarchical {*$_*DFF*/D}]
set_max_delay -ignore_clock_latency 40.0 -from $held_words -to $register_inputs
set_false_path -hold -from $held_words -to $register_inputs

# -----------------------------------------------------------------------------
# Transition limits
# -----------------------------------------------------------------------------
source constraints/transitions.sdc
