// =============================================================================
// reset_synchronizer.sv    Asynchronous assert, synchronous release
// =============================================================================

module reset_synchronizer (
  input  logic clock,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;
  logic reset_n;

  // Scan holds every asynchronous reset inactive
  assign reset_n = reset_in_n | scan_mode;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign reset_out_n = second_stage | scan_mode;

endmodule
