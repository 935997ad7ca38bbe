// =============================================================================
// serial_divider.sv    Restoring divider, one quotient bit a cycle
// =============================================================================

module serial_divider #(
  parameter int DIVISOR_BITS  = 8,
  parameter int QUOTIENT_BITS = 20
) (
  input  logic                                  clock,
  input  logic                                  reset_n,
  input  logic                                  start,
  input  logic [DIVISOR_BITS+QUOTIENT_BITS-1:0] dividend,
  input  logic [DIVISOR_BITS-1:0]               divisor,
  output logic                                  busy,
  output logic [QUOTIENT_BITS-1:0]              quotient
);

  localparam int STEP_BITS = $clog2(QUOTIENT_BITS + 1);

  logic [DIVISOR_BITS-1:0]  remainder;
  logic [DIVISOR_BITS-1:0]  divisor_held;
  logic [QUOTIENT_BITS-1:0] shifter;
  logic [STEP_BITS-1:0]     steps;
  logic [DIVISOR_BITS:0]    partial;
  logic [DIVISOR_BITS+1:0]  difference;
  logic                     fits;

  assign partial    = {remainder, shifter[QUOTIENT_BITS-1]};
  assign difference = {1'b0, partial} - {2'b00, divisor_held};
  assign fits       = ~difference[DIVISOR_BITS+1];
  assign busy       = steps != '0;
  assign quotient   = shifter;

  // The upper dividend bits are loaded as the first remainder, which is
  // correct only when they are below the divisor (quotient fits its width).
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      remainder    <= '0;
      divisor_held <= '0;
      shifter      <= '0;
      steps        <= '0;
    end else if (start) begin
      remainder    <= dividend[DIVISOR_BITS+QUOTIENT_BITS-1:QUOTIENT_BITS];
      divisor_held <= divisor;
      shifter      <= dividend[QUOTIENT_BITS-1:0];
      steps        <= STEP_BITS'(QUOTIENT_BITS);
    end else if (busy) begin
      remainder    <= fits ? difference[DIVISOR_BITS-1:0] : partial[DIVISOR_BITS-1:0];
      shifter      <= {shifter[QUOTIENT_BITS-2:0], fits};
      steps        <= steps - 1'b1;
    end
  end

endmodule
