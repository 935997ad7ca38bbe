// =============================================================================
// demod_schedule.sv    Sweep counter, channel issue and sample hold
// =============================================================================

module demod_schedule
  import harebell_pkg::*;
#(
  parameter int CYCLE_BITS = $clog2(4 * CHANNELS + 9)
) (
  input  logic                    clock,
  input  logic                    reset_n,
  input  logic                    sample_valid,
  input  logic [SAMPLE_BITS-1:0]  sample_i,
  input  logic [SAMPLE_BITS-1:0]  sample_q,
  input  logic [4:0]              decimation,
  input  logic                    mode_switch,
  output logic                    busy,
  output logic [CYCLE_BITS-1:0]   sweep_cycle,
  output logic                    issue_valid,
  output logic [CHANNEL_BITS-1:0] issue_channel,
  output logic [SAMPLE_BITS-1:0]  held_i,
  output logic [SAMPLE_BITS-1:0]  held_q,
  output logic                    dump,
  output logic [2:0]              dump_shift
);

  // Last channel's pending flag leaves in this cycle
  localparam logic [CYCLE_BITS-1:0] LAST_CYCLE = CYCLE_BITS'(4 * CHANNELS + 8);

  logic       start;
  logic [4:0] sample_index;
  logic [4:0] last_index;

  assign start      = sample_valid & ~busy;
  assign last_index = decimation - 5'd1;

  // ---------------------------------------------------------------------------
  // Sweep counter
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy        <= 1'b0;
      sweep_cycle <= '0;
    end else if (start) begin
      busy        <= 1'b1;
      sweep_cycle <= CYCLE_BITS'(1);
    end else if (busy && sweep_cycle == LAST_CYCLE) begin
      busy        <= 1'b0;
      sweep_cycle <= '0;
    end else if (busy) begin
      sweep_cycle <= sweep_cycle + CYCLE_BITS'(1);
    end
  end

  // Channel c is issued in cycle 4c + 1
  assign issue_valid   = busy && sweep_cycle[1:0] == 2'd1 && (sweep_cycle >> 2) < CYCLE_BITS'(CHANNELS);
  assign issue_channel = sweep_cycle[CHANNEL_BITS+1:2];

  // ---------------------------------------------------------------------------
  // Sample hold and dump counter
  // ---------------------------------------------------------------------------
  logic [2:0] shift_for_decimation;

  always_comb begin
    casez (decimation)
      5'b1???? : shift_for_decimation = 3'd4;
      5'b01??? : shift_for_decimation = 3'd3;
      5'b001?? : shift_for_decimation = 3'd2;
      5'b0001? : shift_for_decimation = 3'd1;
      default  : shift_for_decimation = 3'd0;
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      held_i       <= '0;
      held_q       <= '0;
      dump         <= 1'b0;
      dump_shift   <= '0;
      sample_index <= '0;
    end else if (mode_switch) begin
      sample_index <= '0;
    end else if (start) begin
      held_i     <= sample_i;
      held_q     <= sample_q;
      dump_shift <= shift_for_decimation;
      if (sample_index >= last_index) begin
        dump         <= 1'b1;
        sample_index <= '0;
      end else begin
        dump         <= 1'b0;
        sample_index <= sample_index + 5'd1;
      end
    end
  end

endmodule
