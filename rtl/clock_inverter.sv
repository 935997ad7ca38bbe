// =============================================================================
// clock_inverter.sv    Clock inversion cell with a slow pull-down
// =============================================================================

module clock_inverter (
  input  logic clock,
  output logic inverted_clock
);

  // A NAND with one input tied high, not an inverter, so that its slow fall
  // cancels the slow fall of the combining NAND and keeps core_clk's duty.
  sg13g2_nand2_1 u_cell (
    .A(clock),
    .B(1'b1),
    .Y(inverted_clock)
  );

endmodule
