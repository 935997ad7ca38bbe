// =============================================================================
// fft_power_search.sv    Power averaging and local-peak search
// =============================================================================

module fft_power_search
  import harebell_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  abort,
  input  logic                  first_frame,
  input  logic [POWER_BITS-1:0] threshold,

  // Power pass
  input  logic [POWER_BITS-1:0] power_level,
  input  logic                  power_read,
  input  logic [BIN_BITS-1:0]   power_read_address,
  input  logic                  average_load,
  input  logic                  power_write,
  input  logic [BIN_BITS-1:0]   power_write_address,
  input  logic                  power_done,

  // Power RAM
  output logic                  ram_enable,
  output logic                  ram_write,
  output logic [BIN_BITS-1:0]   ram_address,
  output logic [POWER_BITS-1:0] ram_write_data,
  input  logic [POWER_BITS-1:0] ram_read_data,

  // Candidates
  input  logic                  fifo_full,
  output logic                  push,
  output logic [BIN_BITS-1:0]   push_bin,
  output logic [POWER_BITS-1:0] push_power,
  output logic                  searching,
  output logic                  frame_done
);

  // ---------------------------------------------------------------------------
  // Power RAM read capture
  // ---------------------------------------------------------------------------
  logic                  read_issued;
  logic [POWER_BITS-1:0] stored_power;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= ram_enable & ~ram_write;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stored_power <= '0;
    end else if (read_issued) begin
      stored_power <= ram_read_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Exponential average
  // ---------------------------------------------------------------------------
  logic signed [POWER_BITS:0] average_error;
  logic signed [POWER_BITS:0] average_step;
  logic        [POWER_BITS-1:0] average;

  assign average_error = $signed({1'b0, power_level}) - $signed({1'b0, stored_power});
  assign average_step  = average_error >>> 2;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      average <= '0;
    end else if (average_load) begin
      if (first_frame) begin
        average <= power_level;
      end else begin
        average <= stored_power + average_step[POWER_BITS-1:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Peak search
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    IDLE,
    READ,
    WAIT,
    EXAMINE
  } state_t;

  localparam int READS = 514;

  state_t                state;
  logic [BIN_BITS:0]     read_count;
  logic [POWER_BITS-1:0] lower_power;
  logic [POWER_BITS-1:0] centre_power;
  logic                  peak;
  logic                  last_read;

  // Reads run 511, 0, 1, ... 511, 0 so that every bin has both neighbours
  assign peak      = (read_count >= 10'd2)
                   & (centre_power >= threshold)
                   & (centre_power > lower_power)
                   & (centre_power >= stored_power);
  assign last_read = (read_count == 10'(READS - 1));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state        <= IDLE;
      read_count   <= '0;
      lower_power  <= '0;
      centre_power <= '0;
      frame_done   <= 1'b0;
    end else if (abort) begin
      state      <= IDLE;
      frame_done <= 1'b0;
    end else begin
      frame_done <= 1'b0;
      case (state)
        IDLE: begin
          if (power_done) begin
            state      <= READ;
            read_count <= '0;
          end
        end

        READ: begin
          state <= WAIT;
        end

        WAIT: begin
          state <= EXAMINE;
        end

        EXAMINE: begin
          if (!(peak && fifo_full)) begin
            lower_power  <= centre_power;
            centre_power <= stored_power;
            read_count   <= read_count + 1'b1;
            if (last_read) begin
              state      <= IDLE;
              frame_done <= 1'b1;
            end else begin
              state <= READ;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign searching  = (state != IDLE);
  assign push       = (state == EXAMINE) & peak & ~fifo_full & ~abort;
  assign push_bin   = BIN_BITS'(read_count - 10'd2);
  assign push_power = centre_power;

  // ---------------------------------------------------------------------------
  // Power RAM port
  // ---------------------------------------------------------------------------
  always_comb begin
    ram_enable     = power_read | power_write;
    ram_write      = power_write;
    ram_address    = power_write ? power_write_address : power_read_address;
    ram_write_data = average;
    if (state == READ) begin
      ram_enable  = 1'b1;
      ram_write   = 1'b0;
      ram_address = BIN_BITS'(read_count - 10'd1);
    end
  end

endmodule
