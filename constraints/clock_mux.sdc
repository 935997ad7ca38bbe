# =============================================================================
# clock_mux.sdc    core_clk at the glitch-free mux output
# =============================================================================

set pri_gate u_clock.u_pri_gate.u_cell
set red_gate u_clock.u_red_gate.u_cell
set combiner u_clock.u_combine.u_cell

set closed_gate [expr {$reference eq "clk_pri" ? $red_gate : $pri_gate}]

# The closed gate's output is held low. The enables stay free, so that both
# gates' setup and hold checks on GATE are timed in every mode.
set_case_analysis 0 [get_pins $closed_gate/GCLK]

# The latency is traced through the gate and combining cells only, never
# through the enable registers in front of the gates
set core_period [get_property [get_clocks $reference] period]
create_generated_clock -name core_clk -source [get_ports $reference] \
  -master_clock $reference -divide_by 1 -combinational [get_pins $combiner/Y]

# The reference ends at the mux output, where core_clk takes over. The stop
# is put on the pins that the output drives, because a stop on the output
# itself also cuts the reference from core_clk's source, which then gets no
# latency for the mux path.
set combined_loads [get_pins -of_objects [get_nets -of_objects [get_pins $combiner/Y]] -filter "direction==input"]
set_sense -type clock -stop_propagation -clocks [get_clocks $reference] $combined_loads

set_clock_uncertainty -setup [expr {$reference eq "clk_pri" ? 0.26 : 0.39}] [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
