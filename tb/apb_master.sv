// =============================================================================
// apb_master.sv    APB3 master for the register file
// =============================================================================

`timescale 1ns / 1ps

module apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] apb_paddr,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [31:0] apb_pwdata,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  // Inputs change this long after the pclk edge, like the 11 ns budget
  localparam real DRIVE_NS = 2.0;

  // Longest access, past the 4096-cycle MODE limit
  localparam int TIMEOUT_CYCLES = 6000;

  realtime last_end;
  int      timeouts;
  int      last_wait;
  realtime last_setup;
  realtime last_complete;

  initial begin
    apb_paddr   = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_pwdata  = '0;
    last_end    = -1.0;
    timeouts    = 0;
    last_wait   = 0;
  end

  // ---------------------------------------------------------------------------
  // One transfer
  // ---------------------------------------------------------------------------
  // A transfer that follows another at once starts its setup phase in the
  // cycle after the previous one completed, with psel held high. The result
  // completed is 0 when presetn cut the transfer or the slave never answered.
  task automatic transfer(input  bit          write,
                          input  logic [11:0] address,
                          input  logic [31:0] data,
                          output logic [31:0] read_data,
                          output bit          error,
                          output bit          completed);
    int cycles;

    read_data = '0;
    error     = 1'b0;
    completed = 1'b0;

    if (last_end != $realtime) begin
      @(posedge pclk);
      #(DRIVE_NS);
    end

    // Setup phase
    apb_paddr   = address;
    apb_pwrite  = write;
    apb_pwdata  = write ? data : 32'hDEAD_BEEF;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    last_setup  = $realtime;

    // Access phase
    @(posedge pclk);
    #(DRIVE_NS);
    apb_penable = 1'b1;

    // Completion is seen half a cycle before the edge that ends it
    cycles = 0;
    forever begin
      @(negedge pclk);
      if (!presetn) break;
      if (apb_pready) begin
        read_data = apb_prdata;
        error     = apb_pslverr;
        completed = 1'b1;
        break;
      end
      cycles++;
      if (cycles >= TIMEOUT_CYCLES) begin
        timeouts++;
        break;
      end
    end
    last_wait = cycles;

    @(posedge pclk);
    last_complete = $realtime;
    #(DRIVE_NS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    last_end    = $realtime;
  endtask

endmodule
