// =============================================================================
// alloc_channel_table.sv    Channel flags, NCO words and compare array
// =============================================================================

module alloc_channel_table
  import harebell_pkg::*;
#(
  parameter int COMPARE_BITS = 11
) (
  input  logic                      clock,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic                      mode_switch,

  // Candidate window and seed
  input  logic [COMPARE_BITS-1:0]   window_lower,
  input  logic [COMPARE_BITS-1:0]   window_upper,
  input  logic                      window_wrap,
  input  logic                      window_all,
  output logic                      channel_blocked,
  input  logic                      seed_request,
  input  logic [FREQUENCY_BITS-1:0] write_data,
  output logic                      seed_taken,

  // Demodulator
  input  logic [CHANNEL_BITS-1:0]   issue_channel,
  output logic                      issue_active,
  output logic                      issue_seed_pending,
  output logic [FREQUENCY_BITS-1:0] issue_frequency,
  input  logic                      writeback_valid,
  input  logic [CHANNEL_BITS-1:0]   writeback_channel,
  input  logic                      seed_done_valid,
  input  logic [CHANNEL_BITS-1:0]   seed_done_channel,
  input  logic                      release_valid,
  input  logic [CHANNEL_BITS-1:0]   release_channel,
  input  logic                      pending_valid,
  input  logic [CHANNEL_BITS-1:0]   pending_channel,

  // Record builder
  input  logic                      record_release_valid,
  input  logic [CHANNEL_BITS-1:0]   record_release_channel,

  // Guard table
  output logic                      insert_valid,
  output logic [COMPARE_BITS-1:0]   insert_frequency,

  // Status
  output logic [CHANNELS-1:0]       record_pending,
  output logic [CHANNEL_BITS:0]     active_count,
  output logic [CHANNEL_BITS:0]     switch_drops
);

  logic [CHANNELS-1:0]       active;
  logic [CHANNELS-1:0]       seed_pending;
  logic [CHANNELS-1:0]       carried;
  logic [CHANNELS-1:0]       guard_wait;
  logic [FREQUENCY_BITS-1:0] frequency [CHANNELS];

  logic [CHANNELS-1:0]       writeback_hit;
  logic [CHANNELS-1:0]       seed_done_hit;
  logic [CHANNELS-1:0]       release_hit;
  logic [CHANNELS-1:0]       pending_hit;
  logic [CHANNELS-1:0]       record_release_hit;

  logic [CHANNELS-1:0]       release_effective;
  logic [CHANNELS-1:0]       record_release_effective;
  logic [CHANNELS-1:0]       switch_drop;
  logic [CHANNELS-1:0]       free;
  logic [CHANNELS-1:0]       seed_hit;
  logic [CHANNELS-1:0]       insert_hit;
  logic [CHANNELS-1:0]       frequency_write;
  logic [CHANNELS-1:0]       eligible;
  logic [CHANNELS-1:0]       window_match;

  logic [CHANNELS-1:0]       active_next;
  logic [CHANNELS-1:0]       seed_pending_next;
  logic [CHANNELS-1:0]       record_pending_next;
  logic [CHANNELS-1:0]       carried_next;
  logic [CHANNELS-1:0]       guard_wait_next;

  // ---------------------------------------------------------------------------
  // Event decode
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      writeback_hit[channel]      = writeback_valid & (writeback_channel == CHANNEL_BITS'(channel));
      seed_done_hit[channel]      = seed_done_valid & (seed_done_channel == CHANNEL_BITS'(channel));
      release_hit[channel]        = release_valid & (release_channel == CHANNEL_BITS'(channel));
      pending_hit[channel]        = pending_valid & (pending_channel == CHANNEL_BITS'(channel));
      record_release_hit[channel] = record_release_valid & (record_release_channel == CHANNEL_BITS'(channel));
    end
  end

  assign release_effective        = release_hit & active & ~record_pending;
  assign record_release_effective = record_release_hit & record_pending;
  assign switch_drop              = {CHANNELS{mode_switch}} & active & ~record_pending & ~pending_hit & ~release_hit;

  // ---------------------------------------------------------------------------
  // Seed the lowest free channel
  // ---------------------------------------------------------------------------
  assign free = ~active & ~guard_wait & ~pending_hit;

  always_comb begin
    logic found;
    found = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      seed_hit[channel] = seed_request & free[channel] & ~found;
      found = found | free[channel];
    end
  end

  assign seed_taken = seed_request & (|free);

  // ---------------------------------------------------------------------------
  // Flag updates
  // ---------------------------------------------------------------------------
  assign active_next         = seed_hit | pending_hit | (active & ~release_effective & ~record_release_effective & ~switch_drop);
  assign record_pending_next = pending_hit | (record_pending & ~record_release_effective);
  assign seed_pending_next   = seed_hit | (seed_pending & active_next & ~seed_done_hit);
  assign carried_next        = active_next & ~seed_hit & (carried | {CHANNELS{mode_switch}} | (pending_hit & ~active));
  assign guard_wait_next     = {CHANNELS{~mode_switch}} & ((guard_wait & ~insert_hit) | release_effective | (record_release_effective & ~carried));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active         <= '0;
      seed_pending   <= '0;
      record_pending <= '0;
      carried        <= '0;
      guard_wait     <= '0;
    end else begin
      active         <= active_next;
      seed_pending   <= seed_pending_next;
      record_pending <= record_pending_next;
      carried        <= carried_next;
      guard_wait     <= guard_wait_next;
    end
  end

  // ---------------------------------------------------------------------------
  // NCO words and compare array
  // ---------------------------------------------------------------------------
  // A write-back counts only for a channel that was active and past its seed,
  // so a channel reseeded while an old pass is in flight keeps the seed word.
  // Seeds and write-backs share write_data and never fall in one cycle.
  assign frequency_write = seed_hit | (writeback_hit & active & ~seed_pending);
  assign eligible        = (active & ~carried) | guard_wait;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic                      gated_clock;
    logic [FREQUENCY_BITS-1:0] word;

    clock_gate u_gate (
      .clock       (clock),
      .enable      (frequency_write[channel]),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock or negedge reset_n) begin
      if (!reset_n) begin
        word <= '0;
      end else begin
        word <= write_data;
      end
    end

    assign frequency[channel] = word;

    alloc_window_match #(
      .BITS (COMPARE_BITS)
    ) u_match (
      .frequency (frequency[channel][FREQUENCY_BITS-1 -: COMPARE_BITS]),
      .lower     (window_lower),
      .upper     (window_upper),
      .wrap      (window_wrap),
      .match_all (window_all),
      .match     (window_match[channel])
    );
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      channel_blocked <= 1'b0;
    end else begin
      channel_blocked <= |(eligible & window_match);
    end
  end

  // ---------------------------------------------------------------------------
  // Guard insertion, lowest waiting channel first
  // ---------------------------------------------------------------------------
  always_comb begin
    logic found;
    found            = 1'b0;
    insert_frequency = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      insert_hit[channel] = guard_wait[channel] & ~found;
      found = found | guard_wait[channel];
      if (insert_hit[channel]) begin
        insert_frequency = frequency[channel][FREQUENCY_BITS-1 -: COMPARE_BITS];
      end
    end
  end

  assign insert_valid = |guard_wait;

  // ---------------------------------------------------------------------------
  // Issue lookup
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      issue_active       <= 1'b0;
      issue_seed_pending <= 1'b0;
      issue_frequency    <= '0;
    end else if (int'(issue_channel) < CHANNELS) begin
      issue_active       <= active[issue_channel];
      issue_seed_pending <= seed_pending[issue_channel];
      issue_frequency    <= frequency[issue_channel];
    end else begin
      issue_active       <= 1'b0;
      issue_seed_pending <= 1'b0;
      issue_frequency    <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Counts
  // ---------------------------------------------------------------------------
  logic [CHANNEL_BITS:0] active_total;

  always_comb begin
    switch_drops = '0;
    active_total = '0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      switch_drops = switch_drops + (CHANNEL_BITS + 1)'(switch_drop[channel]);
      active_total = active_total + (CHANNEL_BITS + 1)'(active[channel]);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active_count <= '0;
    end else begin
      active_count <= active_total;
    end
  end

endmodule
