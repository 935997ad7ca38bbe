// =============================================================================
// beacon_source.sv    Digitizer model with beacon bursts and noise
// =============================================================================

`timescale 1ns / 1ps

module beacon_source
  import harebell_tb_pkg::*;
(
  input  logic        clk_pri,
  input  logic        clk_red,
  output logic [11:0] smp_i,
  output logic [11:0] smp_q,
  output logic        smp_valid
);

  // Samples change this long after the reference edge
  localparam real DRIVE_NS = 1.0;

  // ---------------------------------------------------------------------------
  // Settings, written by the test
  // ---------------------------------------------------------------------------
  bit           use_red;
  bit           hold;
  int           pri_interval;
  int           red_interval;
  real          pri_period;
  real          red_period;
  real          noise_sigma;
  real          dc_offset;
  real          data_ns;
  random_source noise;

  // Recorded samples, played in place of the bursts once loaded
  logic [23:0]  trace[$];
  int           trace_position;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  beacon        bursts[$];
  longint       sample_count;
  realtime      last_strobe;
  int           clipped;

  function automatic void add(beacon item);
    bursts.push_back(item);
  endfunction

  function automatic real sample_period_ns(bit red);
    return red ? red_interval * red_period : pri_interval * pri_period;
  endfunction

  // ---------------------------------------------------------------------------
  // Sample value
  // ---------------------------------------------------------------------------
  function automatic logic [11:0] quantize(real value);
    int level;
    level = round_half_up(value);
    if (level > 2047) begin
      level = 2047;
      clipped++;
    end
    if (level < -2048) begin
      level = -2048;
      clipped++;
    end
    return level[11:0];
  endfunction

  task automatic make_sample(real time_ns);
    real sum_i;
    real sum_q;
    real angle;
    beacon kept[$];

    if (trace.size() > 0) begin
      {smp_i, smp_q} = trace_position < trace.size() ? trace[trace_position] : 24'h0;
      trace_position++;
      return;
    end

    sum_i = dc_offset;
    sum_q = dc_offset;
    foreach (bursts[k]) begin
      if (bursts[k].on_air(time_ns)) begin
        angle = TWO_PI * bursts[k].frequency_hz * time_ns * 1.0e-9
              + bursts[k].phase + bursts[k].modulation(time_ns);
        sum_i += bursts[k].amplitude * $cos(angle);
        sum_q += bursts[k].amplitude * $sin(angle);
      end
      if (time_ns < bursts[k].end_ns() && time_ns < bursts[k].stop_ns) begin
        kept.push_back(bursts[k]);
      end
    end
    bursts = kept;

    if (noise_sigma > 0.0) begin
      sum_i += noise_sigma * noise.gaussian();
      sum_q += noise_sigma * noise.gaussian();
    end
    smp_i = quantize(sum_i);
    smp_q = quantize(sum_q);
  endtask

  // ---------------------------------------------------------------------------
  // Strobes on the selected reference
  // ---------------------------------------------------------------------------
  task automatic reference_edge(bit red);
    if (red) @(posedge clk_red);
    else     @(posedge clk_pri);
  endtask

  initial begin
    use_red        = 1'b0;
    hold           = 1'b1;
    pri_interval   = 450;
    red_interval   = 400;
    pri_period     = 8.68;
    red_period     = 13.02;
    noise_sigma    = 0.0;
    dc_offset      = 0.0;
    data_ns        = DRIVE_NS;
    sample_count   = 0;
    clipped        = 0;
    trace_position = 0;
    smp_i          = '0;
    smp_q          = '0;
    smp_valid      = 1'b0;
    noise          = new(1);
  end

  initial begin
    bit      red;
    real     period;
    int      interval;
    realtime edge_time;
    bit      late;

    #1;
    forever begin
      if (hold) wait (!hold);
      red      = use_red;
      period   = red ? red_period : pri_period;
      interval = red ? red_interval : pri_interval;
      reference_edge(red);
      edge_time = $realtime;

      if (hold) begin
        #(period / 2.0);
      end else begin
        late = data_ns > DRIVE_NS;
        #(DRIVE_NS);
        if (!late) make_sample(edge_time);
        smp_valid       = 1'b1;
        sample_count    = sample_count + 1;
        last_strobe     = edge_time;
        // Late data follow the strobe and are zero outside its cycle, where
        // the interface leaves them undefined
        if (late) begin
          #(data_ns - DRIVE_NS);
          make_sample(edge_time);
        end
        reference_edge(red);
        #(DRIVE_NS);
        smp_valid = 1'b0;
        if (late) begin
          smp_i = '0;
          smp_q = '0;
        end
        #((interval - 1) * period - DRIVE_NS - period / 2.0);
      end
    end
  end

endmodule
