// =============================================================================
// store_fifo.sv    Asynchronous beat FIFO with Gray pointers
// =============================================================================

module store_fifo #(
  parameter int WIDTH = 33
) (
  // Write side
  input  logic             write_clock,
  input  logic             write_reset_n,
  input  logic             write_clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             space_for_two,

  // Read side
  input  logic             read_clock,
  input  logic             read_reset_n,
  input  logic             pop,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  localparam int DEPTH        = 8;
  localparam int POINTER_BITS = 4;

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  logic [WIDTH-1:0]        entries [DEPTH];
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_gray;

  always_ff @(posedge write_clock) begin
    if (push) begin
      entries[write_binary[2:0]] <= push_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Write pointer
  // ---------------------------------------------------------------------------
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_binary_synced;
  logic [POINTER_BITS-1:0] used;

  assign write_next = write_binary + POINTER_BITS'(push);

  // A clear jumps the pointer back to zero. The read side is held in reset or
  // idle until the clear has ended, so the jump is never read as a count.
  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else begin
      write_binary <= write_next;
      write_gray   <= write_next ^ (write_next >> 1);
    end
  end

  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_read_sync
    synchronizer u_sync (
      .clock    (write_clock),
      .reset_n  (write_reset_n),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_synced[bit_index])
    );
  end

  always_comb begin
    read_binary_synced[POINTER_BITS-1] = read_gray_synced[POINTER_BITS-1];
    for (int index = POINTER_BITS - 2; index >= 0; index--) begin
      read_binary_synced[index] = read_binary_synced[index + 1] ^ read_gray_synced[index];
    end
  end

  assign used          = write_binary - read_binary_synced;
  assign space_for_two = used <= POINTER_BITS'(DEPTH - 2);

  // ---------------------------------------------------------------------------
  // Read pointer
  // ---------------------------------------------------------------------------
  logic [POINTER_BITS-1:0] read_next;
  logic [POINTER_BITS-1:0] write_gray_synced;

  assign read_next = read_binary + POINTER_BITS'(pop);

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else begin
      read_binary <= read_next;
      read_gray   <= read_next ^ (read_next >> 1);
    end
  end

  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_write_sync
    synchronizer u_sync (
      .clock    (read_clock),
      .reset_n  (read_reset_n),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_synced[bit_index])
    );
  end

  assign empty     = read_gray == write_gray_synced;
  assign read_data = entries[read_binary[2:0]];

endmodule
