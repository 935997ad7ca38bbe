// =============================================================================
// clock_combine.sv    NAND of two inverted gated clocks
// =============================================================================

module clock_combine (
  input  logic inverted_clock0,
  input  logic inverted_clock1,
  output logic clock_out
);

  sg13g2_nand2_2 u_cell (
    .A(inverted_clock0),
    .B(inverted_clock1),
    .Y(clock_out)
  );

endmodule
