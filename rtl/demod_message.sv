// =============================================================================
// demod_message.sv    Message RAM window and record builder reads
// =============================================================================

module demod_message
  import harebell_pkg::*;
(
  input  logic                      clock,
  input  logic                      pipe_clock,
  input  logic                      reset_n,
  input  logic [1:0]                slot,

  // Channel job, held through its window
  input  logic                      fresh,
  input  logic [CHANNEL_BITS-1:0]   channel,
  input  logic                      bit_job,
  input  logic                      sync_job,
  input  logic                      done,
  input  logic                      bit_value,
  input  logic                      bit_word,
  input  logic [5:0]                bit_position,
  input  logic [7:0]                bit_level,
  input  logic [FREQUENCY_BITS-1:0] frequency,
  input  logic                      self_test,

  // Time of the frame-sync pass
  input  logic [SECONDS_BITS-1:0]   time_seconds,
  input  logic [FRACTION_BITS-1:0]  time_fraction,
  input  logic [FRACTION_BITS-1:0]  start_offset,
  input  logic                      core_mode_red,

  // Record builder
  input  logic                      message_request,
  input  logic [7:0]                message_address,
  output logic                      message_grant,
  output logic                      message_read_valid,
  output logic [63:0]               message_read_data,
  output logic                      pending_valid,
  output logic [CHANNEL_BITS-1:0]   pending_channel,

  // RAM port
  output logic                      ram_enable,
  output logic                      ram_write,
  output logic [7:0]                ram_address,
  output logic [63:0]               ram_write_data,
  output logic [63:0]               ram_write_mask,
  input  logic [63:0]               ram_read_data
);

  localparam logic [28:0] FRACTION_WRAP_WIDE = 29'(FRACTION_WRAP);

  // ---------------------------------------------------------------------------
  // Window of the current channel
  // ---------------------------------------------------------------------------
  logic live;
  logic window_hold;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      window_hold <= 1'b0;
    end else if (fresh) begin
      window_hold <= 1'b1;
    end else if (slot == 2'd3) begin
      window_hold <= 1'b0;
    end
  end

  assign live = fresh | (window_hold & slot != 2'd0);

  logic read_sums;
  logic clear_upper;
  logic write_bit;
  logic write_time;
  logic write_sums;
  logic engine_access;

  assign read_sums     = live & bit_job & slot == 2'd0;
  assign clear_upper   = live & sync_job & slot == 2'd0;
  assign write_bit     = live & bit_job & slot == 2'd1;
  assign write_time    = live & sync_job & slot == 2'd2;
  assign write_sums    = live & (bit_job | sync_job) & slot == 2'd3;
  assign engine_access = read_sums | clear_upper | write_bit | write_time | write_sums;

  // ---------------------------------------------------------------------------
  // Start time, borrowing a second when the fraction goes negative
  // ---------------------------------------------------------------------------
  logic [28:0]              fraction_difference;
  logic [SECONDS_BITS-1:0]  seconds_held;
  logic [63:0]              time_word;
  logic [27:0]              fraction_wrapped;

  assign fraction_wrapped = 28'(fraction_difference + FRACTION_WRAP_WIDE);

  always_ff @(posedge pipe_clock) begin
    fraction_difference <= {1'b0, time_fraction} - {1'b0, start_offset};
    seconds_held        <= time_seconds;
    if (fraction_difference[28]) begin
      time_word <= {seconds_held - 32'd1, fraction_wrapped, 2'b00, self_test, core_mode_red};
    end else begin
      time_word <= {seconds_held, fraction_difference[27:0], 2'b00, self_test, core_mode_red};
    end
  end

  // ---------------------------------------------------------------------------
  // Bit power and sums
  // ---------------------------------------------------------------------------
  logic [11:0] bit_power;
  logic [63:0] read_capture;
  logic [63:0] sums_word;
  logic [7:0]  bit_count;
  logic [27:0] frequency_sum;
  logic        sum_unsigned;
  logic [26:0] power_sum;
  logic        word_unsigned;
  logic        sign_fill;

  assign bit_count     = read_capture[63:56];
  assign frequency_sum = read_capture[55:28];
  assign sum_unsigned  = read_capture[27];
  assign power_sum     = read_capture[26:0];

  // The first word of a burst sets the domain of the frequency sum. A word
  // within a quarter turn of -fs/2 (bits 19:18 of 01 or 10) starts an
  // unsigned sum, so that words dithering across the signed wrap do not cancel.
  assign word_unsigned = (bit_count == 8'd0) ? ^frequency[FREQUENCY_BITS-1 -: 2] : sum_unsigned;
  assign sign_fill     = frequency[FREQUENCY_BITS-1] & ~word_unsigned;

  always_ff @(posedge pipe_clock) begin
    bit_power    <= 12'((16'(bit_level) * 16'(bit_level)) >> 4);
    sums_word    <= {bit_count + 8'd1,
                     frequency_sum + {{(28 - FREQUENCY_BITS){sign_fill}}, frequency},
                     word_unsigned,
                     power_sum + 27'(bit_power)};
  end

  // ---------------------------------------------------------------------------
  // RAM port
  // ---------------------------------------------------------------------------
  logic [1:0]  word;
  logic [63:0] bit_select;

  assign bit_select = 64'd1 << bit_position;

  always_comb begin
    word = 2'd3;
    if (clear_upper) begin
      word = 2'd1;
    end else if (write_bit) begin
      word = {1'b0, bit_word};
    end else if (write_time) begin
      word = 2'd2;
    end
  end

  assign message_grant = message_request & ~engine_access;

  assign ram_enable     = engine_access | message_request;
  assign ram_write      = clear_upper | write_bit | write_time | write_sums;
  assign ram_address    = engine_access ? {channel, word} : message_address;
  assign ram_write_mask = write_bit ? bit_select : {64{1'b1}};

  always_comb begin
    ram_write_data = 64'd0;
    if (write_bit && bit_value) begin
      ram_write_data = bit_select;
    end else if (write_time) begin
      ram_write_data = time_word;
    end else if (write_sums && bit_job) begin
      ram_write_data = sums_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Read capture and builder response
  // ---------------------------------------------------------------------------
  logic read_issued;
  logic grant_delayed;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_issued        <= 1'b0;
      grant_delayed      <= 1'b0;
      message_read_valid <= 1'b0;
      read_capture       <= '0;
      pending_valid      <= 1'b0;
      pending_channel    <= '0;
    end else begin
      read_issued        <= ram_enable & ~ram_write;
      grant_delayed      <= message_grant;
      message_read_valid <= grant_delayed;
      if (read_issued) begin
        read_capture <= ram_read_data;
      end
      pending_valid <= write_sums & done;
      if (write_sums && done) begin
        pending_channel <= channel;
      end
    end
  end

  assign message_read_data = read_capture;

endmodule
