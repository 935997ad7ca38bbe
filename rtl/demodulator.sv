// =============================================================================
// demodulator.sv    Time-shared demodulator engine
// =============================================================================

module demodulator
  import harebell_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset_n,
  input  logic                      scan_en,
  // Other units' fields of the register set arrive here too
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t                   settings,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      core_mode_red,
  input  logic                      mode_switch,
  input  logic [SECONDS_BITS-1:0]   time_seconds,
  input  logic [FRACTION_BITS-1:0]  time_fraction,

  // Samples
  input  logic                      sample_valid,
  input  logic [SAMPLE_BITS-1:0]    sample_i,
  input  logic [SAMPLE_BITS-1:0]    sample_q,

  // Allocator
  output logic [CHANNEL_BITS-1:0]   issue_channel,
  input  logic                      issue_active,
  input  logic                      issue_seed_pending,
  input  logic [FREQUENCY_BITS-1:0] issue_frequency,
  output logic                      writeback_valid,
  output logic [CHANNEL_BITS-1:0]   writeback_channel,
  output logic [FREQUENCY_BITS-1:0] writeback_frequency,
  output logic                      seed_done_valid,
  output logic [CHANNEL_BITS-1:0]   seed_done_channel,
  output logic                      release_valid,
  output logic [CHANNEL_BITS-1:0]   release_channel,
  output logic                      pending_valid,
  output logic [CHANNEL_BITS-1:0]   pending_channel,

  // Record builder
  input  logic                      message_request,
  input  logic [7:0]                message_address,
  output logic                      message_grant,
  output logic                      message_read_valid,
  output logic [63:0]               message_read_data,

  // Status
  output logic [15:0]               sweep_cycles,
  output logic [COUNTER_BITS-1:0]   sync_loss_count,
  output logic [COUNTER_BITS-1:0]   lock_loss_count
);

  localparam int CYCLE_BITS = $clog2(4 * CHANNELS + 9);

  localparam logic [CHANNEL_BITS-1:0] LAST_CHANNEL = CHANNEL_BITS'(CHANNELS - 1);

  // ---------------------------------------------------------------------------
  // Sweep schedule
  // ---------------------------------------------------------------------------
  logic                   busy;
  logic [CYCLE_BITS-1:0]  sweep_cycle;
  logic                   issue_valid;
  logic [SAMPLE_BITS-1:0] held_i;
  logic [SAMPLE_BITS-1:0] held_q;
  logic                   dump;
  logic [2:0]             dump_shift;

  demod_schedule #(
    .CYCLE_BITS (CYCLE_BITS)
  ) u_schedule (
    .clock         (clock),
    .reset_n       (reset_n),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .decimation    (settings.decimation),
    .mode_switch   (mode_switch),
    .busy          (busy),
    .sweep_cycle   (sweep_cycle),
    .issue_valid   (issue_valid),
    .issue_channel (issue_channel),
    .held_i        (held_i),
    .held_q        (held_q),
    .dump          (dump),
    .dump_shift    (dump_shift)
  );

  // Pipeline registers clock only during a sweep
  logic pipe_clock;

  clock_gate u_pipe_gate (
    .clock       (clock),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clock (pipe_clock)
  );

  // ---------------------------------------------------------------------------
  // State RAMs
  // ---------------------------------------------------------------------------
  logic                      write_7;
  logic [CHANNEL_BITS-1:0]   channel_7;
  logic [127:0]              state_7;
  logic                      state_enable;
  logic [CHANNEL_BITS-1:0]   state_address;
  logic [63:0]               state0_read_data;
  logic [63:0]               state1_read_data;

  // Reads fall in cycles 1 modulo 4 and writes in cycles 0 modulo 4
  assign state_enable  = issue_valid | write_7;
  assign state_address = write_7 ? channel_7 : issue_channel;

  sram_single_port #(
    .WORDS      (64),
    .BITS       (64),
    .BIT_MASKED (1'b0)
  ) u_state0_ram (
    .clock      (clock),
    .enable     (state_enable),
    .write      (write_7),
    .address    (state_address),
    .write_data (state_7[63:0]),
    .write_mask ({64{1'b1}}),
    .read_data  (state0_read_data)
  );

  sram_single_port #(
    .WORDS      (64),
    .BITS       (64),
    .BIT_MASKED (1'b0)
  ) u_state1_ram (
    .clock      (clock),
    .enable     (state_enable),
    .write      (write_7),
    .address    (state_address),
    .write_data (state_7[127:64]),
    .write_mask ({64{1'b1}}),
    .read_data  (state1_read_data)
  );

  // ---------------------------------------------------------------------------
  // Stages 1 and 2: RAM data and allocator lookup captured
  // ---------------------------------------------------------------------------
  logic                      valid_1;
  logic [CHANNEL_BITS-1:0]   channel_1;
  logic                      valid_2;
  logic                      active_2;
  logic                      seed_2;
  logic [CHANNEL_BITS-1:0]   channel_2;
  logic [FREQUENCY_BITS-1:0] frequency_2;
  logic [63:0]               state0_2;
  logic [63:0]               state1_2;
  logic [127:0]              state_2;

  always_ff @(posedge pipe_clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_1  <= 1'b0;
      valid_2  <= 1'b0;
      active_2 <= 1'b0;
      seed_2   <= 1'b0;
    end else begin
      valid_1  <= issue_valid;
      valid_2  <= valid_1;
      active_2 <= issue_active;
      seed_2   <= issue_seed_pending;
    end
  end

  always_ff @(posedge pipe_clock) begin
    channel_1   <= issue_channel;
    channel_2   <= channel_1;
    frequency_2 <= issue_frequency;
    state0_2    <= state0_read_data;
    state1_2    <= state1_read_data;
  end

  // A seeded channel starts from the all-zero state
  assign state_2 = seed_2 ? 128'd0 : {state1_2, state0_2};

  // ---------------------------------------------------------------------------
  // Mixer and tracker
  // ---------------------------------------------------------------------------
  logic signed [13:0]        in_phase_total;
  logic signed [13:0]        quadrature_total;
  logic                      slot_7;
  logic                      writeback_7;
  logic                      seed_done_7;
  logic                      release_7;
  logic                      sync_loss_7;
  logic                      lock_loss_7;
  logic [FREQUENCY_BITS-1:0] new_frequency_7;
  logic [FREQUENCY_BITS-1:0] issue_frequency_7;
  logic                      bit_job_7;
  logic                      sync_job_7;
  logic                      done_7;
  logic                      bit_value_7;
  logic                      bit_word_7;
  logic [5:0]                bit_position_7;
  logic [7:0]                bit_level_7;
  logic                      self_test_7;

  demod_mixer u_mixer (
    .clock            (pipe_clock),
    .phase_index      (state_2[19:12]),
    .in_phase_sum     (state_2[33:20]),
    .quadrature_sum   (state_2[47:34]),
    .sample_i         (held_i),
    .sample_q         (held_q),
    .in_phase_total   (in_phase_total),
    .quadrature_total (quadrature_total)
  );

  demod_tracker u_tracker (
    .clock              (pipe_clock),
    .reset_n            (reset_n),
    .half_bit_dumps     (settings.half_bit_dumps),
    .proportional_shift (settings.proportional_shift),
    .integral_shift     (settings.integral_shift),
    .sync_timeout       (settings.sync_timeout),
    .lock_loss_dumps    (settings.lock_loss_dumps),
    .lock_level         (settings.lock_level),
    .dump               (dump),
    .dump_shift         (dump_shift),
    .valid_2            (valid_2),
    .active_2           (active_2),
    .seed_2             (seed_2),
    .channel_2          (channel_2),
    .frequency_2        (frequency_2),
    .state_2            (state_2),
    .in_phase_total     (in_phase_total),
    .quadrature_total   (quadrature_total),
    .slot_7             (slot_7),
    .write_7            (write_7),
    .writeback_7        (writeback_7),
    .seed_done_7        (seed_done_7),
    .release_7          (release_7),
    .sync_loss_7        (sync_loss_7),
    .lock_loss_7        (lock_loss_7),
    .channel_7          (channel_7),
    .state_7            (state_7),
    .new_frequency_7    (new_frequency_7),
    .issue_frequency_7  (issue_frequency_7),
    .bit_job_7          (bit_job_7),
    .sync_job_7         (sync_job_7),
    .done_7             (done_7),
    .bit_value_7        (bit_value_7),
    .bit_word_7         (bit_word_7),
    .bit_position_7     (bit_position_7),
    .bit_level_7        (bit_level_7),
    .self_test_7        (self_test_7)
  );

  // ---------------------------------------------------------------------------
  // Message RAM
  // ---------------------------------------------------------------------------
  logic        message_enable;
  logic        message_write;
  logic [7:0]  message_ram_address;
  logic [63:0] message_write_data;
  logic [63:0] message_write_mask;
  logic [63:0] message_ram_data;

  demod_message u_message (
    .clock              (clock),
    .pipe_clock         (pipe_clock),
    .reset_n            (reset_n),
    .slot               (sweep_cycle[1:0]),
    .fresh              (slot_7),
    .channel            (channel_7),
    .bit_job            (bit_job_7),
    .sync_job           (sync_job_7),
    .done               (done_7),
    .bit_value          (bit_value_7),
    .bit_word           (bit_word_7),
    .bit_position       (bit_position_7),
    .bit_level          (bit_level_7),
    .frequency          (issue_frequency_7),
    .self_test          (self_test_7),
    .time_seconds       (time_seconds),
    .time_fraction      (time_fraction),
    .start_offset       (settings.start_offset),
    .core_mode_red      (core_mode_red),
    .message_request    (message_request),
    .message_address    (message_address),
    .message_grant      (message_grant),
    .message_read_valid (message_read_valid),
    .message_read_data  (message_read_data),
    .pending_valid      (pending_valid),
    .pending_channel    (pending_channel),
    .ram_enable         (message_enable),
    .ram_write          (message_write),
    .ram_address        (message_ram_address),
    .ram_write_data     (message_write_data),
    .ram_write_mask     (message_write_mask),
    .ram_read_data      (message_ram_data)
  );

  sram_single_port #(
    .WORDS      (256),
    .BITS       (64),
    .BIT_MASKED (1'b1)
  ) u_message_ram (
    .clock      (clock),
    .enable     (message_enable),
    .write      (message_write),
    .address    (message_ram_address),
    .write_data (message_write_data),
    .write_mask (message_write_mask),
    .read_data  (message_ram_data)
  );

  // ---------------------------------------------------------------------------
  // Allocator events
  // ---------------------------------------------------------------------------
  assign writeback_valid     = writeback_7;
  assign writeback_channel   = channel_7;
  assign writeback_frequency = new_frequency_7;
  assign seed_done_valid     = seed_done_7;
  assign seed_done_channel   = channel_7;
  assign release_valid       = release_7;
  assign release_channel     = channel_7;

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sweep_cycles    <= '0;
      sync_loss_count <= '0;
      lock_loss_count <= '0;
    end else begin
      if (slot_7 && channel_7 == LAST_CHANNEL) begin
        sweep_cycles <= 16'(sweep_cycle);
      end
      if (sync_loss_7) begin
        sync_loss_count <= sync_loss_count + 1'b1;
      end
      if (lock_loss_7) begin
        lock_loss_count <= lock_loss_count + 1'b1;
      end
    end
  end

endmodule
