// =============================================================================
// downlink_receiver.sv    Downlink sink with random back-pressure
// =============================================================================

`timescale 1ns / 1ps

module downlink_receiver
  import harebell_tb_pkg::*;
(
  input  logic        dl_clk,
  input  logic        dl_rst_n,
  input  logic        rst_n,
  input  logic [31:0] dl_data,
  input  logic        dl_valid,
  input  logic        dl_last,
  output logic        dl_ready
);

  // ---------------------------------------------------------------------------
  // Settings, written by the test
  // ---------------------------------------------------------------------------
  int           ready_percent;
  int           stop_after;
  random_source random;

  // Outputs are judged only once the first reset has acted
  bit           armed = 1'b0;

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  record_t      records[$];
  int           beat;
  int           errors;
  string        last_error;
  event         protocol_fault;
  logic [31:0]  beats[8];
  logic [31:0]  cut_beats[8];
  int           cut_length;
  event         beat_taken;

  // Previous cycle, for the valid and ready rules
  bit           stalled;
  logic [31:0]  stalled_data;
  logic         stalled_last;

  function automatic void protocol_error(string text);
    last_error = text;
    errors++;
    -> protocol_fault;
  endfunction

  initial begin
    ready_percent = 100;
    stop_after    = -1;
    random        = new(7);
    beat          = 0;
    cut_length    = 0;
    errors        = 0;
    stalled       = 1'b0;
    dl_ready      = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Resets cut the record in progress
  // ---------------------------------------------------------------------------
  always @(negedge dl_rst_n or negedge rst_n) begin
    if (beat != 0) begin
      cut_beats  = beats;
      cut_length = beat;
    end
    beat    = 0;
    stalled = 1'b0;
  end

  always @(posedge dl_rst_n) begin
    dl_ready = ready_percent >= 100 && stop_after < 0;
  end

  // ---------------------------------------------------------------------------
  // Beats, seen half a cycle before the edge that moves them
  // ---------------------------------------------------------------------------
  // Ready for the coming rising edge is set here too, at the falling edge,
  // so that the receiver wakes once a cycle.
  always @(negedge dl_clk) begin
    if (armed) check_cycle();
  end

  task automatic check_cycle();
    dl_ready = dl_rst_n
            && !(stop_after >= 0 && beat >= stop_after)
            && (ready_percent >= 100 || (ready_percent > 0 && random.range(0, 99) < ready_percent));

    if (!dl_rst_n || !rst_n) begin
      if (dl_valid) protocol_error("dl_valid high in reset");
      stalled = 1'b0;
    end else begin
      if (stalled) begin
        if (!dl_valid)
          protocol_error("dl_valid withdrawn before dl_ready");
        else if (dl_data !== stalled_data || dl_last !== stalled_last)
          protocol_error("beat changed while stalled");
      end
      stalled      = dl_valid && !dl_ready;
      stalled_data = dl_data;
      stalled_last = dl_last;

      if (dl_valid && dl_ready) begin
        beats[beat] = dl_data;
        if (dl_last !== (beat == 7))
          protocol_error($sformatf("dl_last %0b on beat %0d", dl_last, beat));
        if (beat == 7) begin
          records.push_back({beats[7], beats[6], beats[5], beats[4],
                             beats[3], beats[2], beats[1], beats[0]});
          beat = 0;
        end else begin
          beat++;
        end
        -> beat_taken;
      end
    end
  endtask

endmodule
