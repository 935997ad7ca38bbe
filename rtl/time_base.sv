// =============================================================================
// time_base.sv    Seconds and fraction disciplined by PPS
// =============================================================================

module time_base
  import harebell_pkg::*;
(
  input  logic                     clock,
  input  logic                     reset_n,
  input  logic                     pps,
  input  logic                     core_mode_red,
  output logic [SECONDS_BITS-1:0]  seconds,
  output logic [FRACTION_BITS-1:0] fraction,
  output logic [FRACTION_BITS-1:0] pps_fraction
);

  // ---------------------------------------------------------------------------
  // PPS edge
  // ---------------------------------------------------------------------------
  logic pps_synchronized;
  logic pps_previous;
  logic pps_edge;

  synchronizer u_pps_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (pps),
    .data_out (pps_synchronized)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pps_previous <= 1'b0;
    end else begin
      pps_previous <= pps_synchronized;
    end
  end

  assign pps_edge = pps_synchronized & ~pps_previous;

  // ---------------------------------------------------------------------------
  // Count in 1/230.4 MHz units
  // ---------------------------------------------------------------------------
  logic [FRACTION_BITS:0] step;
  logic [FRACTION_BITS:0] sum;
  logic                   carry;
  logic                   past_half;

  assign step      = core_mode_red ? (FRACTION_BITS + 1)'(STEP_RED) : (FRACTION_BITS + 1)'(STEP_PRI);
  assign sum       = {1'b0, fraction} + step;
  assign carry     = sum >= (FRACTION_BITS + 1)'(FRACTION_WRAP);
  assign past_half = fraction >= FRACTION_BITS'(FRACTION_HALF);

  // The edge restarts the fraction and counts a second only past the half,
  // so a wrap just before the edge is not counted twice.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      seconds      <= '0;
      fraction     <= '0;
      pps_fraction <= '0;
    end else if (pps_edge) begin
      fraction     <= '0;
      pps_fraction <= fraction;
      if (past_half) begin
        seconds <= seconds + 1'b1;
      end
    end else if (carry) begin
      fraction <= FRACTION_BITS'(sum - (FRACTION_BITS + 1)'(FRACTION_WRAP));
      seconds  <= seconds + 1'b1;
    end else begin
      fraction <= sum[FRACTION_BITS-1:0];
    end
  end

endmodule
