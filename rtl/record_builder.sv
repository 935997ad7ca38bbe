// =============================================================================
// record_builder.sv    Burst records and the time base
// =============================================================================

module record_builder
  import harebell_pkg::*;
(
  input  logic                     clock,
  input  logic                     reset_n,
  input  logic                     scan_en,
  input  logic                     pps,
  input  logic                     core_mode_red,
  input  logic [CHANNELS-1:0]      record_pending,
  output logic                     message_request,
  output logic [7:0]               message_address,
  input  logic                     message_grant,
  input  logic                     message_read_valid,
  input  logic [63:0]              message_read_data,
  output logic                     record_release_valid,
  output logic [CHANNEL_BITS-1:0]  record_release_channel,
  output logic                     store_write_valid,
  input  logic                     store_write_ready,
  output logic [63:0]              store_write_data,
  output logic                     store_write_last,
  output logic [SECONDS_BITS-1:0]  time_seconds,
  output logic [FRACTION_BITS-1:0] time_fraction,
  output logic [FRACTION_BITS-1:0] pps_fraction,
  output logic [COUNTER_BITS-1:0]  record_count
);

  localparam int COUNT_BITS      = 8;
  localparam int SUM_BITS        = 28;
  localparam int MEAN_POWER_BITS = 12;

  // Message word 3
  localparam int COUNT_LSB     = 56;
  localparam int FREQUENCY_LSB = 28;
  localparam int UNSIGNED_BIT  = 27;
  localparam int POWER_LSB     = 0;

  // ---------------------------------------------------------------------------
  // Time base
  // ---------------------------------------------------------------------------
  time_base u_time (
    .clock         (clock),
    .reset_n       (reset_n),
    .pps           (pps),
    .core_mode_red (core_mode_red),
    .seconds       (time_seconds),
    .fraction      (time_fraction),
    .pps_fraction  (pps_fraction)
  );

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    READ,
    DIVIDE,
    WRITE,
    RELEASE
  } state_t;

  state_t                  state;
  logic [CHANNEL_BITS-1:0] channel;
  logic [CHANNEL_BITS-1:0] lowest_pending;
  logic [1:0]              request_word;
  logic [1:0]              receive_word;
  logic [1:0]              write_word;
  logic                    last_word_received;
  logic                    divider_busy;
  logic                    frequency_busy;
  logic                    power_busy;

  always_comb begin
    lowest_pending = '0;
    for (int index = CHANNELS - 1; index >= 0; index--) begin
      if (record_pending[index]) begin
        lowest_pending = CHANNEL_BITS'(index);
      end
    end
  end

  assign last_word_received     = message_read_valid & (receive_word == 2'd3);
  assign divider_busy           = frequency_busy | power_busy;
  assign message_address        = {channel, request_word};
  assign store_write_last       = write_word == 2'd3;
  assign record_release_channel = channel;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state                <= IDLE;
      channel              <= '0;
      request_word         <= '0;
      receive_word         <= '0;
      write_word           <= '0;
      message_request      <= 1'b0;
      store_write_valid    <= 1'b0;
      record_release_valid <= 1'b0;
      record_count         <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (|record_pending) begin
            channel         <= lowest_pending;
            request_word    <= '0;
            receive_word    <= '0;
            message_request <= 1'b1;
            state           <= READ;
          end
        end

        READ: begin
          if (message_request && message_grant) begin
            request_word <= request_word + 1'b1;
            if (request_word == 2'd3) begin
              message_request <= 1'b0;
            end
          end
          if (message_read_valid) begin
            receive_word <= receive_word + 1'b1;
          end
          if (last_word_received) begin
            state <= DIVIDE;
          end
        end

        DIVIDE: begin
          if (!divider_busy) begin
            write_word        <= '0;
            store_write_valid <= 1'b1;
            state             <= WRITE;
          end
        end

        WRITE: begin
          if (store_write_ready) begin
            write_word <= write_word + 1'b1;
            if (store_write_last) begin
              store_write_valid    <= 1'b0;
              record_release_valid <= 1'b1;
              record_count         <= record_count + 1'b1;
              state                <= RELEASE;
            end
          end
        end

        RELEASE: begin
          record_release_valid <= 1'b0;
          state                <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Message words 0 to 2
  // ---------------------------------------------------------------------------
  logic [63:0]              message_head;
  logic [55:0]              message_tail;
  logic [SECONDS_BITS-1:0]  start_seconds;
  logic [FRACTION_BITS-1:0] start_fraction;
  logic                     self_test;
  logic                     mode_red;
  logic [2:0]               word_clock;
  logic [2:0]               word_arrives;

  for (genvar word = 0; word < 3; word++) begin : g_word_gate
    assign word_arrives[word] = message_read_valid & (receive_word == 2'(word));

    clock_gate u_gate (
      .clock       (clock),
      .enable      (word_arrives[word]),
      .test_enable (scan_en),
      .gated_clock (word_clock[word])
    );
  end

  always_ff @(posedge word_clock[0] or negedge reset_n) begin
    if (!reset_n) begin
      message_head <= '0;
    end else begin
      message_head <= message_read_data;
    end
  end

  // Word 1 bits 7:0 are always zero and are not kept
  always_ff @(posedge word_clock[1] or negedge reset_n) begin
    if (!reset_n) begin
      message_tail <= '0;
    end else begin
      message_tail <= message_read_data[63:8];
    end
  end

  always_ff @(posedge word_clock[2] or negedge reset_n) begin
    if (!reset_n) begin
      start_seconds  <= '0;
      start_fraction <= '0;
      self_test      <= 1'b0;
      mode_red       <= 1'b0;
    end else begin
      start_seconds  <= message_read_data[63:32];
      start_fraction <= message_read_data[31:4];
      self_test      <= message_read_data[1];
      mode_red       <= message_read_data[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Means from word 3
  // ---------------------------------------------------------------------------
  logic [COUNT_BITS-1:0]                 bit_count;
  logic [SUM_BITS-1:0]                   frequency_sum;
  logic                                  sum_unsigned;
  logic                                  quotient_unsigned;
  logic [SUM_BITS-1:0]                   frequency_offset;
  logic [SUM_BITS-1:0]                   frequency_dividend;
  logic [COUNT_BITS+MEAN_POWER_BITS-1:0] power_dividend;
  logic [FREQUENCY_BITS-1:0]             frequency_quotient;
  logic [FREQUENCY_BITS-1:0]             mean_frequency;
  logic [MEAN_POWER_BITS-1:0]            mean_power;

  assign bit_count     = message_read_data[COUNT_LSB +: COUNT_BITS];
  assign frequency_sum = message_read_data[FREQUENCY_LSB +: SUM_BITS];
  assign sum_unsigned  = message_read_data[UNSIGNED_BIT];

  // Offset a signed sum by n x 2^19 so that it is never negative, then undo
  // the offset by inverting the quotient's top bit. This gives the floor. An
  // unsigned sum is divided as it is.
  assign frequency_offset   = sum_unsigned ? '0 : {1'b0, bit_count, {(FREQUENCY_BITS - 1){1'b0}}};
  assign frequency_dividend = frequency_sum + frequency_offset;
  assign power_dividend     = message_read_data[POWER_LSB +: COUNT_BITS + MEAN_POWER_BITS];

  serial_divider #(
    .DIVISOR_BITS  (COUNT_BITS),
    .QUOTIENT_BITS (FREQUENCY_BITS)
  ) u_frequency_divider (
    .clock    (clock),
    .reset_n  (reset_n),
    .start    (last_word_received),
    .dividend (frequency_dividend),
    .divisor  (bit_count),
    .busy     (frequency_busy),
    .quotient (frequency_quotient)
  );

  serial_divider #(
    .DIVISOR_BITS  (COUNT_BITS),
    .QUOTIENT_BITS (MEAN_POWER_BITS)
  ) u_power_divider (
    .clock    (clock),
    .reset_n  (reset_n),
    .start    (last_word_received),
    .dividend (power_dividend),
    .divisor  (bit_count),
    .busy     (power_busy),
    .quotient (mean_power)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      quotient_unsigned <= 1'b0;
    end else if (last_word_received) begin
      quotient_unsigned <= sum_unsigned;
    end
  end

  assign mean_frequency = {frequency_quotient[FREQUENCY_BITS-1] ^ ~quotient_unsigned,
                           frequency_quotient[FREQUENCY_BITS-2:0]};

  // ---------------------------------------------------------------------------
  // Record words
  // ---------------------------------------------------------------------------
  logic [31:0] header;

  assign header = {record_count, 2'b00, channel, 3'b000, mode_red, 2'b00, self_test, message_head[63]};

  always_comb begin
    case (write_word)
      2'd0:    store_write_data = {header, message_head[63:32]};
      2'd1:    store_write_data = {message_head[31:0], message_tail[55:24]};
      2'd2:    store_write_data = {message_tail[23:0], 8'h00, start_seconds};
      default: store_write_data = {4'h0, start_fraction, mean_frequency, mean_power};
    endcase
  end

endmodule
