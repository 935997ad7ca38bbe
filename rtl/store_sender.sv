// =============================================================================
// store_sender.sv    Downlink output stage and record confirmation
// =============================================================================

module store_sender (
  input  logic        clock,
  input  logic        reset_n,

  // FIFO read side
  input  logic        fifo_empty,
  input  logic [32:0] fifo_data,
  output logic        fifo_pop,

  // Handshakes with the core side
  output logic        reset_notice,
  input  logic        notice_acknowledge,
  output logic        confirm_request,
  input  logic        confirm_acknowledge,

  // Downlink
  output logic [31:0] dl_data,
  output logic        dl_valid,
  output logic        dl_last,
  input  logic        dl_ready
);

  // ---------------------------------------------------------------------------
  // Reset notice
  // ---------------------------------------------------------------------------
  logic notice_acknowledge_seen;
  logic confirm_acknowledge_seen;
  logic active;

  synchronizer #(.RESET_VALUE(1'b0)) u_notice_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (notice_acknowledge),
    .data_out (notice_acknowledge_seen)
  );

  // Set by every reset of this domain and held until the core side has seen it
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reset_notice <= 1'b1;
    end else if (notice_acknowledge_seen) begin
      reset_notice <= 1'b0;
    end
  end

  assign active = !reset_notice && !notice_acknowledge_seen;

  // ---------------------------------------------------------------------------
  // Output stage
  // ---------------------------------------------------------------------------
  logic accepted;

  assign accepted = dl_valid && dl_ready;
  assign fifo_pop = active && !fifo_empty && (!dl_valid || dl_ready);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      dl_valid <= 1'b0;
      dl_last  <= 1'b0;
      dl_data  <= '0;
    end else if (fifo_pop) begin
      dl_valid <= 1'b1;
      dl_last  <= fifo_data[32];
      dl_data  <= fifo_data[31:0];
    end else if (accepted) begin
      dl_valid <= 1'b0;
      dl_last  <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Record confirmation
  // ---------------------------------------------------------------------------
  synchronizer #(.RESET_VALUE(1'b0)) u_confirm_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (confirm_acknowledge),
    .data_out (confirm_acknowledge_seen)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      confirm_request <= 1'b0;
    end else if (accepted && dl_last) begin
      confirm_request <= 1'b1;
    end else if (confirm_acknowledge_seen) begin
      confirm_request <= 1'b0;
    end
  end

endmodule
