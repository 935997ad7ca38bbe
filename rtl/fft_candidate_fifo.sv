// =============================================================================
// fft_candidate_fifo.sv    Eight-entry carrier candidate FIFO
// =============================================================================

module fft_candidate_fifo
  import harebell_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic                  flush,
  input  logic                  push,
  input  logic [BIN_BITS-1:0]   push_bin,
  input  logic [POWER_BITS-1:0] push_power,
  output logic                  full,
  output logic                  candidate_valid,
  input  logic                  candidate_ready,
  output logic [BIN_BITS-1:0]   candidate_bin,
  output logic [POWER_BITS-1:0] candidate_power
);

  localparam int DEPTH         = 8;
  localparam int POINTER_BITS  = 3;
  localparam int ENTRY_BITS    = BIN_BITS + POWER_BITS;

  logic [ENTRY_BITS-1:0]   entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    pop;

  assign full            = (count == (POINTER_BITS + 1)'(DEPTH));
  assign candidate_valid = (count != '0);
  assign pop             = candidate_valid & candidate_ready;

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        entries[entry] <= '0;
      end
    end else if (push) begin
      entries[write_pointer] <= {push_bin, push_power};
    end
  end

  assign {candidate_bin, candidate_power} = entries[read_pointer];

endmodule
