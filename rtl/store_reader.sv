// =============================================================================
// store_reader.sv    Head record reads into the downlink FIFO
// =============================================================================

module store_reader (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        link_clear,
  input  logic        record_ready,
  input  logic        space_for_two,

  // Record RAM
  input  logic        ram_free,
  output logic        ram_read,
  output logic [1:0]  read_word,
  input  logic [63:0] captured_word,

  // FIFO write side
  output logic        push,
  output logic [32:0] push_data,

  // Record confirmation
  input  logic        confirm_request_seen,
  output logic        confirm_acknowledge,
  output logic        head_advance
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CAPTURE,
    PUSH_HIGH,
    PUSH_LOW,
    CONFIRM,
    RELEASE
  } state_t;

  state_t      state;
  logic [31:0] low_half;

  assign ram_read     = state == READ && ram_free && space_for_two;
  assign push         = state == PUSH_HIGH || state == PUSH_LOW;
  assign head_advance = state == CONFIRM && confirm_request_seen;

  always_comb begin
    if (state == PUSH_HIGH) begin
      push_data = {1'b0, captured_word[63:32]};
    end else begin
      push_data = {read_word == 2'd3, low_half};
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state               <= IDLE;
      read_word           <= 2'd0;
      low_half            <= '0;
      confirm_acknowledge <= 1'b0;
    end else if (link_clear) begin
      state               <= IDLE;
      read_word           <= 2'd0;
      confirm_acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (record_ready) begin
            state <= READ;
          end
        end
        READ: begin
          if (ram_read) begin
            state <= CAPTURE;
          end
        end
        CAPTURE: begin
          state <= PUSH_HIGH;
        end
        PUSH_HIGH: begin
          low_half <= captured_word[31:0];
          state    <= PUSH_LOW;
        end
        PUSH_LOW: begin
          read_word <= read_word + 2'd1;
          if (read_word == 2'd3) begin
            state <= CONFIRM;
          end else begin
            state <= READ;
          end
        end
        CONFIRM: begin
          if (confirm_request_seen) begin
            confirm_acknowledge <= 1'b1;
            state               <= RELEASE;
          end
        end
        RELEASE: begin
          if (!confirm_request_seen) begin
            confirm_acknowledge <= 1'b0;
            state               <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
