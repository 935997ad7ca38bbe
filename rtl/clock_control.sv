// =============================================================================
// clock_control.sv    Test muxes and glitch-free core clock mux
// =============================================================================

module clock_control (
  input  logic clk_pri,
  input  logic clk_red,
  input  logic pclk,
  input  logic dl_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic pri_reset_n,
  input  logic red_reset_n,
  input  logic core_reset_n,
  input  logic mode_select_red,
  output logic core_clock,
  output logic pri_clock,
  output logic red_clock,
  output logic apb_clock,
  output logic downlink_clock,
  output logic pri_open,
  output logic red_open,
  output logic core_mode_red,
  output logic mode_switch
);

  // ---------------------------------------------------------------------------
  // Test muxes
  // ---------------------------------------------------------------------------
  clock_mux u_pri_test_mux (
    .clock0    (clk_pri),
    .clock1    (scan_clk),
    .select    (scan_mode),
    .clock_out (pri_clock)
  );

  clock_mux u_red_test_mux (
    .clock0    (clk_red),
    .clock1    (scan_clk),
    .select    (scan_mode),
    .clock_out (red_clock)
  );

  clock_mux u_apb_test_mux (
    .clock0    (pclk),
    .clock1    (scan_clk),
    .select    (scan_mode),
    .clock_out (apb_clock)
  );

  clock_mux u_downlink_test_mux (
    .clock0    (dl_clk),
    .clock1    (scan_clk),
    .select    (scan_mode),
    .clock_out (downlink_clock)
  );

  // ---------------------------------------------------------------------------
  // PRI side
  // ---------------------------------------------------------------------------
  logic pri_enable;
  logic red_enable;
  logic pri_request_red;
  logic pri_sees_red_open;

  // Synchronisers reset to the safe state: request for the other side, other
  // gate open. Neither gate can then open before both have seen the truth.
  synchronizer #(.RESET_VALUE(1'b1)) u_pri_request_sync (
    .clock    (pri_clock),
    .reset_n  (pri_reset_n),
    .data_in  (mode_select_red),
    .data_out (pri_request_red)
  );

  synchronizer #(.RESET_VALUE(1'b1)) u_pri_other_sync (
    .clock    (pri_clock),
    .reset_n  (pri_reset_n),
    .data_in  (red_enable),
    .data_out (pri_sees_red_open)
  );

  always_ff @(posedge pri_clock or negedge pri_reset_n) begin
    if (!pri_reset_n) begin
      pri_enable <= 1'b0;
    end else begin
      pri_enable <= !pri_request_red && (pri_enable || !pri_sees_red_open);
    end
  end

  // ---------------------------------------------------------------------------
  // RED side
  // ---------------------------------------------------------------------------
  logic red_request_red;
  logic red_sees_pri_open;

  synchronizer #(.RESET_VALUE(1'b0)) u_red_request_sync (
    .clock    (red_clock),
    .reset_n  (red_reset_n),
    .data_in  (mode_select_red),
    .data_out (red_request_red)
  );

  synchronizer #(.RESET_VALUE(1'b1)) u_red_other_sync (
    .clock    (red_clock),
    .reset_n  (red_reset_n),
    .data_in  (pri_enable),
    .data_out (red_sees_pri_open)
  );

  always_ff @(posedge red_clock or negedge red_reset_n) begin
    if (!red_reset_n) begin
      red_enable <= 1'b0;
    end else begin
      red_enable <= red_request_red && (red_enable || !red_sees_pri_open);
    end
  end

  assign pri_open = pri_enable;
  assign red_open = red_enable;

  // ---------------------------------------------------------------------------
  // Gates and combining stage
  // ---------------------------------------------------------------------------
  logic pri_gated;
  logic red_gated;
  logic red_gate_enable;
  logic pri_inverted;
  logic red_inverted;

  // Scan holds the PRI gate open through its test enable and the RED gate shut
  assign red_gate_enable = red_enable && !scan_mode;

  clock_gate u_pri_gate (
    .clock       (pri_clock),
    .enable      (pri_enable),
    .test_enable (scan_mode),
    .gated_clock (pri_gated)
  );

  clock_gate u_red_gate (
    .clock       (red_clock),
    .enable      (red_gate_enable),
    .test_enable (1'b0),
    .gated_clock (red_gated)
  );

  clock_inverter u_pri_invert (
    .clock          (pri_gated),
    .inverted_clock (pri_inverted)
  );

  clock_inverter u_red_invert (
    .clock          (red_gated),
    .inverted_clock (red_inverted)
  );

  clock_combine u_combine (
    .inverted_clock0 (pri_inverted),
    .inverted_clock1 (red_inverted),
    .clock_out       (core_clock)
  );

  // ---------------------------------------------------------------------------
  // Core-domain mode
  // ---------------------------------------------------------------------------
  logic previous_mode_red;
  logic mode_settled;

  // No reset, so that the true mode is already held when the core domain
  // leaves reset: the RED enable is stable while core_clock is stopped.
  synchronizer #(.RESET_VALUE(1'b0)) u_core_mode_sync (
    .clock    (core_clock),
    .reset_n  (1'b1),
    .data_in  (red_enable),
    .data_out (core_mode_red)
  );

  always_ff @(posedge core_clock) begin
    previous_mode_red <= core_mode_red;
  end

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      mode_settled <= 1'b0;
    end else begin
      mode_settled <= 1'b1;
    end
  end

  assign mode_switch = mode_settled && (core_mode_red != previous_mode_red);

endmodule
