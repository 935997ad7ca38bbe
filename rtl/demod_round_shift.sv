// =============================================================================
// demod_round_shift.sv    Loop correction, shifted with rounding
// =============================================================================

module demod_round_shift (
  input  logic signed [13:0] error,
  input  logic [3:0]         shift,
  output logic [19:0]        correction
);

  // The value is error x 2^12, rounded half away from zero after the shift
  logic signed [25:0] scaled;
  logic signed [25:0] biased;
  logic signed [25:0] shifted;
  logic [3:0]         first_shift;

  assign scaled      = {error, 12'd0};
  assign biased      = error[13] ? {error - 14'sd1, 12'hFFF} : scaled;
  assign first_shift = shift - 4'd1;
  assign shifted     = biased >>> first_shift;

  assign correction = (shift == 4'd0) ? 20'(scaled) : 20'((shifted + 26'sd1) >>> 1);

endmodule
