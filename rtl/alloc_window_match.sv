// =============================================================================
// alloc_window_match.sv    Circular frequency window compare
// =============================================================================

module alloc_window_match #(
  parameter int BITS = 11
) (
  input  logic signed [BITS-1:0] frequency,
  input  logic signed [BITS-1:0] lower,
  input  logic signed [BITS-1:0] upper,
  input  logic                   wrap,
  input  logic                   match_all,
  output logic                   match
);

  logic above_lower;
  logic below_upper;

  assign above_lower = frequency >= lower;
  assign below_upper = frequency <= upper;

  // A window that wraps past +/- half the sample rate is the union of its ends
  assign match = match_all | (wrap ? (above_lower | below_upper) : (above_lower & below_upper));

endmodule
