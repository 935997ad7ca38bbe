// =============================================================================
// harebell_sbp_tb.sv    Self-checking testbench of the beacon processor
// =============================================================================

`timescale 1ns / 1ps

module harebell_sbp_tb;

  import harebell_tb_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  logic clk_pri  = 1'b0;
  logic clk_red  = 1'b0;
  logic pclk     = 1'b0;
  logic dl_clk   = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n;
  logic presetn;
  logic dl_rst_n;
  logic pps;

  real  pri_period;
  real  red_period;
  real  red_high;
  bit   clocks_ready = 1'b0;
  bit   red_running;
  bit   pri_running;
  bit   scan_running;

  localparam real PCLK_PERIOD     = 25.0;
  localparam real DL_CLK_PERIOD   = 50.0;
  localparam real SCAN_CLK_PERIOD = 40.0;

  // The RED reference runs 150 ppm slow, so that its phase against clk_pri
  // walks through every value during a run instead of repeating every 26 ns.
  localparam real RED_NOMINAL     = 13.02;
  localparam real RED_SKEW        = 1.00015;

  real  pri_phase;
  real  red_phase;
  real  pclk_phase;
  real  dl_phase;

  // A stopped clock sleeps until it runs again and then resumes on the grid
  // of edges that it had before it stopped. Ticking through the stop would
  // cost a simulator step at every missed edge.
  function automatic real resume_delay(realtime stopped_at, real step);
    longint step_ps;
    longint idle_ps;
    step_ps = longint'(step * 1000.0);
    idle_ps = longint'(($realtime - stopped_at) * 1000.0);
    return real'(step_ps - idle_ps % step_ps) / 1000.0;
  endfunction

  initial begin
    realtime stopped_at;
    wait (clocks_ready);
    #(pri_phase);
    forever begin
      if (pri_running) begin
        #(pri_period / 2.0);
      end else begin
        stopped_at = $realtime;
        wait (pri_running);
        #(resume_delay(stopped_at, pri_period / 2.0));
      end
      if (pri_running) clk_pri = ~clk_pri;
    end
  end

  initial begin
    realtime stopped_at;
    real     half;
    wait (clocks_ready);
    #(red_phase);
    forever begin
      half = clk_red ? red_high * red_period : (1.0 - red_high) * red_period;
      if (red_running) begin
        #(half);
      end else begin
        stopped_at = $realtime;
        wait (red_running);
        #(resume_delay(stopped_at, half));
      end
      if (red_running) clk_red = ~clk_red;
    end
  end

  initial begin
    wait (clocks_ready);
    #(pclk_phase);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  initial begin
    wait (clocks_ready);
    #(dl_phase);
    forever #(DL_CLK_PERIOD / 2.0) dl_clk = ~dl_clk;
  end

  initial begin
    realtime stopped_at;
    wait (clocks_ready);
    forever begin
      if (scan_running) begin
        #(SCAN_CLK_PERIOD / 2.0);
      end else begin
        stopped_at = $realtime;
        wait (scan_running);
        #(resume_delay(stopped_at, SCAN_CLK_PERIOD / 2.0));
      end
      if (scan_running) scan_clk = ~scan_clk;
    end
  end

  // ===========================================================================
  // Design and bench components
  // ===========================================================================
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        smp_valid;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [31:0] dl_data;
  logic        dl_valid;
  logic        dl_last;
  logic        dl_ready;
  logic [7:0]  scan_out;
  logic        irq;

  harebell_sbp dut (
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_valid   (smp_valid),
    .clk_pri     (clk_pri),
    .clk_red     (clk_red),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .dl_clk      (dl_clk),
    .dl_rst_n    (dl_rst_n),
    .dl_data     (dl_data),
    .dl_valid    (dl_valid),
    .dl_last     (dl_last),
    .dl_ready    (dl_ready),
    .scan_clk    (scan_clk),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out),
    .pps         (pps),
    .irq         (irq)
  );

  apb_master apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  beacon_source source (
    .clk_pri   (clk_pri),
    .clk_red   (clk_red),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .smp_valid (smp_valid)
  );

  downlink_receiver downlink (
    .dl_clk   (dl_clk),
    .dl_rst_n (dl_rst_n),
    .rst_n    (rst_n),
    .dl_data  (dl_data),
    .dl_valid (dl_valid),
    .dl_last  (dl_last),
    .dl_ready (dl_ready)
  );

  // ===========================================================================
  // Verdict
  // ===========================================================================
  string        test;
  int           seed;
  int           failures;
  random_source random;

  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL %s (at %0.1f ns)", text, $realtime);
    if (failures >= 10) begin
      $display("BENCH FAIL too many failures");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0.3f us] %s", $realtime / 1000.0, text);
  endfunction

  always @(downlink.protocol_fault) fail($sformatf("downlink protocol: %0s", downlink.last_error));

  // The simulated time limit of each run, well above what it needs
  realtime watchdog_ns;

  initial begin
    wait (clocks_ready);
    #(watchdog_ns);
    $display("BENCH FAIL watchdog after %0.1f us in %s", watchdog_ns / 1000.0, test);
    $finish;
  end

  // ===========================================================================
  // Register access
  // ===========================================================================
  int channels;

  task automatic access(input  bit          write,
                        input  logic [11:0] address,
                        input  logic [31:0] data,
                        output logic [31:0] read_data,
                        output bit          error);
    bit completed;
    apb.transfer(write, address, data, read_data, error, completed);
    if (!completed) fail($sformatf("APB %0s of 0x%03h never completed", write ? "write" : "read", address));
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit          error;
    access(1'b1, address, data, unused, error);
    if (error) fail($sformatf("pslverr on write of 0x%03h", address));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    bit error;
    access(1'b0, address, 32'h0, data, error);
    if (error) fail($sformatf("pslverr on read of 0x%03h", address));
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, expected, mask));
  endtask

  task automatic expect_error(bit write, logic [11:0] address, logic [31:0] data = 32'h0);
    logic [31:0] unused;
    bit          error;
    access(write, address, data, unused, error);
    if (!error) fail($sformatf("no pslverr on %0s of 0x%03h", write ? "write" : "read", address));
  endtask

  function automatic int counter_value(logic [31:0] data);
    return int'(data[15:0]);
  endfunction

  task automatic read_counter(input logic [11:0] address, output int value);
    logic [31:0] data;
    read_reg(address, data);
    value = counter_value(data);
  endtask

  // ===========================================================================
  // Settings
  // ===========================================================================
  // A bit takes 12 samples instead of 640 (PRI) or 480 (RED), as 6 dumps of
  // one sample per half-bit. The carrier keeps its 64 bits. The loop is widened
  // to keep its natural frequency near 0.8 rad a bit, as at the true rate,
  // and the tolerance covers the bit-rate sidebands of the preamble, which
  // at the true rate fall inside one bin. Four dumps a half-bit are too few
  // for the transition tracker, which then steps at every half-bit. A dump
  // of one sample also lets a second burst into the lock count, so the lock
  // count is given its full range to avoid releasing a burst that is locked.
  typedef struct {
    int     decimation_pri;
    int     half_pri;
    int     decimation_red;
    int     half_red;
    int     proportional_shift;
    int     integral_shift;
    int     lock_dumps;
    int     lock_level;
    int     sync_timeout;
    int     tolerance;
    int     guard_frames;
    int     threshold;
    int     dc_shift;
    longint start_offset;
  } settings_t;

  settings_t settings;

  // Samples come every 400 reference cycles in the workload, as in RED. The
  // other runs send one every 200 cycles, which halves their run time and is
  // well above the 4 x CHANNELS + 9 cycles that the demodulator needs.
  //
  // The lock, window and band-edge runs count their bursts, frames and checks
  // in samples alone, so they send one every 140 cycles, as the trace does.
  // Reseed and RED timing place register reads between a sweep and the next
  // strobe, and detect cuts a record with a downlink reset timed in ns, so
  // these keep 200.
  localparam int WORKLOAD_INTERVAL = 400;
  localparam int SHORT_INTERVAL    = 200;
  localparam int FAST_INTERVAL     = 140;

  function automatic void default_settings();
    settings.decimation_pri     = 1;
    settings.half_pri           = 6;
    settings.decimation_red     = 1;
    settings.half_red           = 6;
    settings.proportional_shift = 2;
    settings.integral_shift     = 8;
    settings.lock_dumps         = 255;
    settings.lock_level         = 2;
    settings.sync_timeout       = 128;
    settings.tolerance          = 72 * 2048;
    settings.guard_frames       = 2;
    settings.threshold          = 176;
    settings.dc_shift           = 10;
    settings.start_offset       = 0;
  endfunction

  function automatic real sample_period(bit red);
    return source.sample_period_ns(red);
  endfunction

  function automatic int samples_per_bit(bit red);
    return red ? 2 * settings.half_red * settings.decimation_red
               : 2 * settings.half_pri * settings.decimation_pri;
  endfunction

  function automatic real bit_period(bit red);
    return samples_per_bit(red) * sample_period(red);
  endfunction

  function automatic real units_per_ns(bit red);
    return red ? 3.0 / red_period : 2.0 / pri_period;
  endfunction

  // Burst start to the last frame-sync sample, in time units
  function automatic longint offset_for(int carrier_samples, bit red);
    real samples;
    samples = carrier_samples + PREAMBLE_BITS * samples_per_bit(red) - 1;
    return longint'($floor(samples * sample_period(red) * units_per_ns(red) + 0.5));
  endfunction

  task automatic apply_settings();
    write_reg(REG_THRESHOLD,    32'(settings.threshold));
    write_reg(REG_TOLERANCE,    32'(settings.tolerance));
    write_reg(REG_GUARD_FRAMES, 32'(settings.guard_frames));
    write_reg(REG_DC_SHIFT,     32'(settings.dc_shift));
    write_reg(REG_TIMING_PRI,   32'((settings.half_pri << 8) | settings.decimation_pri));
    write_reg(REG_TIMING_RED,   32'((settings.half_red << 8) | settings.decimation_red));
    write_reg(REG_LOOP_GAIN,    32'((settings.integral_shift << 8) | settings.proportional_shift));
    write_reg(REG_SYNC_TIMEOUT, 32'(settings.sync_timeout));
    write_reg(REG_LOCK,         32'((settings.lock_level << 16) | settings.lock_dumps));
    write_reg(REG_START_OFFSET, 32'(settings.start_offset));
  endtask

  task automatic load_tables();
    for (int n = 0; n < 256; n++) write_reg(REG_WINDOW + 12'(4 * n), 32'(window_coefficient(n)));
    for (int k = 0; k < 256; k++) write_reg(REG_TWIDDLE + 12'(4 * k), twiddle_word(k));
  endtask

  // ===========================================================================
  // Time base
  // ===========================================================================
  // Anchors are TIME_SECONDS reads. A time is converted through the latest
  // anchor with no switch, reset or PPS edge between the two.
  realtime anchor_at[$];
  longint  anchor_value[$];
  bit      anchor_red[$];
  realtime disturb_from[$];
  realtime disturb_to[$];
  bit      mode_red;

  function automatic void disturbance(realtime from_ns, realtime to_ns);
    disturb_from.push_back(from_ns);
    disturb_to.push_back(to_ns);
  endfunction

  // Reading TIME_SECONDS latches the fraction somewhere inside the access,
  // so the anchor is placed in the middle of it
  task automatic anchor_time();
    logic [31:0] seconds;
    logic [31:0] fraction;
    realtime     at;
    read_reg(REG_TIME_SECONDS, seconds);
    at = (apb.last_setup + apb.last_complete) / 2.0;
    read_reg(REG_TIME_FRACTION, fraction);
    if (fraction[31:28] !== 4'h0) fail($sformatf("TIME_FRACTION upper bits set: 0x%08h", fraction));
    anchor_at.push_back(at);
    anchor_value.push_back(longint'(seconds) * FRACTION_WRAP + longint'(fraction[27:0]));
    anchor_red.push_back(mode_red);
  endtask

  function automatic bit units_at(realtime time_ns, output longint units);
    realtime low;
    realtime high;
    bit      clear;
    for (int i = anchor_at.size() - 1; i >= 0; i--) begin
      low   = anchor_at[i] < time_ns ? anchor_at[i] : time_ns;
      high  = anchor_at[i] < time_ns ? time_ns : anchor_at[i];
      clear = 1'b1;
      foreach (disturb_from[d]) begin
        if (disturb_from[d] < high && disturb_to[d] > low) clear = 1'b0;
      end
      if (clear) begin
        units = anchor_value[i] + longint'($floor((time_ns - anchor_at[i]) * units_per_ns(anchor_red[i]) + 0.5));
        return 1'b1;
      end
    end
    units = 0;
    return 1'b0;
  endfunction

  // ===========================================================================
  // Resets and mode
  // ===========================================================================
  // Minimum lengths: one cycle of the slowest clock that each reset reaches
  localparam real CORE_RESET_NS     = 50.0;
  localparam real APB_RESET_NS      = 25.0;
  localparam real DOWNLINK_RESET_NS = 50.0;

  int last_sequence;

  // Power-on: both resets low together with pclk running
  //
  // The resets are applied twice, with both references running, whatever
  // the run does later. A simulator resets a flop only at a falling edge of
  // its reset or at a clock edge. From a random start a reset synchroniser
  // can start low, and a flop behind it then sees no falling edge, nor a
  // clock edge when its clock gate is shut in reset (the demodulator
  // pipeline). The first pass brings every synchroniser output high, so
  // that it falls in the second.
  task automatic power_on();
    bit pri_wanted;
    bit red_wanted;

    pri_wanted  = pri_running;
    red_wanted  = red_running;
    pri_running = 1'b1;
    red_running = 1'b1;
    rst_n       = 1'b1;
    presetn     = 1'b1;
    dl_rst_n    = 1'b1;
    #(1.0);

    // First pass
    rst_n    = 1'b0;
    presetn  = 1'b0;
    dl_rst_n = 1'b0;
    #(300.0);
    rst_n    = 1'b1;
    presetn  = 1'b1;
    dl_rst_n = 1'b1;
    wait_core_ready();

    // Second pass
    rst_n    = 1'b0;
    presetn  = 1'b0;
    dl_rst_n = 1'b0;
    #(200.0 + random.range(0, 200));
    pri_running    = pri_wanted;
    red_running    = red_wanted;
    downlink.armed = 1'b1;
    fork
      begin #(random.range(0, 100)); rst_n    = 1'b1; end
      begin #(random.range(0, 100)); presetn  = 1'b1; end
      begin #(random.range(0, 100)); dl_rst_n = 1'b1; end
    join
    mode_red        = 1'b0;
    source.use_red  = 1'b0;
    last_sequence   = -1;
    wait_core_ready();
    disturbance(0.0, $realtime);
  endtask

  // Poll until a core register answers without pslverr
  task automatic wait_core_ready();
    logic [31:0] data;
    bit          error;
    for (int tries = 0; tries < 100; tries++) begin
      access(1'b0, REG_ID, 32'h0, data, error);
      if (!error) begin
        if (data !== ID_VALUE) fail($sformatf("ID reads 0x%08h", data));
        return;
      end
    end
    fail("core registers never answered after reset");
  endtask

  // Core reset alone, at its minimum length unless told otherwise
  task automatic core_reset(real length_ns = CORE_RESET_NS);
    realtime from_ns;
    from_ns = $realtime;
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    last_sequence = -1;
    disturbance(from_ns, $realtime + 500.0);
  endtask

  // MODE write, with samples held while the core clock may pause
  realtime switch_shortest;
  realtime switch_longest;
  int      switches;

  task automatic switch_mode(bit red, bit back_to_back = 1'b0);
    realtime     from_ns;
    realtime     length;
    logic [31:0] unused;
    bit          error;
    bit          completed;

    from_ns     = $realtime;
    source.hold = 1'b1;
    if (back_to_back) apb.last_end = $realtime;
    apb.transfer(1'b1, REG_MODE, 32'(red), unused, error, completed);
    if (!completed) fail("MODE write never completed");
    if (error) fail($sformatf("pslverr on MODE write %0d", red));
    length = apb.last_complete - apb.last_setup;
    if (red != mode_red) begin
      switches++;
      if (switches == 1 || length < switch_shortest) switch_shortest = length;
      if (length > switch_longest) switch_longest = length;
    end
    mode_red       = red;
    source.use_red = red;
    disturbance(from_ns, $realtime + 100.0);
  endtask

  // ===========================================================================
  // Beacons
  // ===========================================================================
  beacon sent[$];
  int    beacon_count;

  function automatic realtime strobe_time(longint index);
    return source.last_strobe + real'(index - source.sample_count) * sample_period(source.use_red);
  endfunction

  // A burst on the sample grid, on air from the strobe of sample start_index
  function automatic beacon make_beacon(real bin, real amplitude, longint start_index, int carrier_samples,
                                        bit long_message, bit self_test = 1'b0);
    beacon item;
    bit    red;
    red               = source.use_red;
    item              = new(beacon_count++);
    item.frequency_hz = bin * 1.0e9 / (FRAME_SAMPLES * sample_period(red));
    item.amplitude    = amplitude;
    item.phase        = TWO_PI * random.uniform();
    item.start_ns     = strobe_time(start_index) - 0.5;
    item.bit_ns       = bit_period(red);
    item.carrier_ns   = carrier_samples * sample_period(red);
    item.long_message = long_message;
    item.self_test    = self_test;
    item.seeded_red   = red;
    item.start_offset = settings.start_offset;
    item.compose(random);
    return item;
  endfunction

  function automatic beacon make_tone(real bin, real amplitude, longint start_index);
    beacon item;
    item               = make_beacon(bin, amplitude, start_index, 0, 1'b0);
    item.modulated     = 1'b0;
    item.expect_record = 1'b0;
    return item;
  endfunction

  function automatic void launch(beacon item);
    sent.push_back(item);
    source.add(item);
  endfunction

  task automatic wait_sample(longint index);
    while (source.sample_count < index) @(posedge smp_valid);
  endtask

  // The sample by which the candidates of a frame have been decided. A
  // frame's transform, power pass and search take about 11,800 cycles.
  localparam int SEARCH_CYCLES = 14000;

  function automatic longint decided(longint first, int frame);
    return first + (frame + 1) * FRAME_SAMPLES + (SEARCH_CYCLES + source.pri_interval - 1) / source.pri_interval + 4;
  endfunction

  // Start the strobes and return the index of the first, which is frame
  // index 0 when the detector was enabled while samples were held
  task automatic release_samples(output longint first);
    longint sent_so_far;
    sent_so_far = source.sample_count;
    source.hold = 1'b0;
    wait_sample(sent_so_far + 1);
    first = sent_so_far + 1;
  endtask

  // ===========================================================================
  // Scoreboard
  // ===========================================================================
  // The start time may be off by one dump either way, plus a sample of
  // pipeline. The mean frequency must be within 1/8 of a bin: the widened
  // loop swings by about a bin within a bit, and the record averages one
  // word a bit.
  localparam int FREQUENCY_TOLERANCE = 256;

  int      records_checked;
  int      record_reads;
  int      allowed_duplicate;
  int      duplicates;
  record_t last_record;

  function automatic longint start_tolerance(bit red);
    int decimation;
    decimation = red ? settings.decimation_red : settings.decimation_pri;
    return longint'((2 * decimation + 1) * sample_period(red) * units_per_ns(red)) + 400;
  endfunction

  function automatic int wrap_frequency(longint word);
    longint value;
    value = word % 1048576;
    if (value >= 524288) value -= 1048576;
    if (value < -524288) value += 1048576;
    return int'(value);
  endfunction

  function automatic int expected_frequency(beacon item);
    real word;
    word = item.frequency_hz * sample_period(item.seeded_red) * 1.0e-9 * 1048576.0;
    return wrap_frequency(longint'($floor(word + 0.5)));
  endfunction

  // Mean power of a clean bit from the half-bit sums
  function automatic real expected_power(beacon item);
    int  decimation;
    int  half;
    real half_sum;
    real level;
    decimation = item.seeded_red ? settings.decimation_red : settings.decimation_pri;
    half       = item.seeded_red ? settings.half_red : settings.half_pri;
    half_sum   = half * real'(decimation) / real'(1 << ($clog2(decimation + 1) - 1))
               * item.amplitude * (127.0 / 2048.0) * $sin(MODULATION_RAD);
    level      = 2.0 * half_sum / 4.0;
    if (level > 255.0) level = 255.0;
    return level * level / 16.0;
  endfunction

  function automatic longint record_start(record_t record);
    return longint'($signed(record.beat5)) * FRACTION_WRAP + longint'(record.beat6[27:0]);
  endfunction

  function automatic void check_record(record_t record);
    logic [127:0] payload;
    beacon        item;
    int           sequence_number;
    int           frequency;
    int           expected;
    longint       start;
    longint       true_start;
    bit           start_known;
    real          power;

    payload         = record_payload(record);
    sequence_number = int'(record.beat0[31:16]);

    // A record sent again after a downlink reset that followed its last beat
    if (sequence_number == allowed_duplicate && record == last_record) begin
      duplicates++;
      allowed_duplicate = -1;
      note($sformatf("record %0d received again after the downlink reset", sequence_number));
      return;
    end
    records_checked++;

    if (record.beat0[15:14] !== 2'b00 || record.beat0[7:5] !== 3'b000 || record.beat0[3:2] !== 2'b00)
      fail($sformatf("record %0d has reserved bits set in beat 0: 0x%08h", sequence_number, record.beat0));
    if (record.beat4[7:0] !== 8'h00 || record.beat6[31:28] !== 4'h0)
      fail($sformatf("record %0d has reserved bits set in beat 4 or 6", sequence_number));
    if (sequence_number <= last_sequence)
      fail($sformatf("sequence number %0d after %0d", sequence_number, last_sequence));
    last_sequence = sequence_number;
    last_record   = record;
    if (int'(record.beat0[13:8]) >= channels)
      fail($sformatf("record %0d from channel %0d of %0d", sequence_number, record.beat0[13:8], channels));

    item = null;
    foreach (sent[k]) begin
      if (sent[k].modulated && sent[k].payload() == payload) item = sent[k];
    end
    if (item == null) begin
      fail($sformatf("record %0d (channel %0d) matches no burst: beat1 0x%08h beat2 0x%08h",
                     sequence_number, record.beat0[13:8], record.beat1, record.beat2));
      return;
    end
    if (item.received) begin
      fail($sformatf("burst %0d recorded twice (sequence %0d)", item.number, sequence_number));
      return;
    end
    item.received = 1'b1;
    if (!item.expect_record) fail($sformatf("burst %0d gave a record", item.number));

    if (record.beat0[0] !== item.long_message)
      fail($sformatf("burst %0d long flag %0b", item.number, record.beat0[0]));
    if (record.beat0[1] !== item.self_test)
      fail($sformatf("burst %0d self-test flag %0b", item.number, record.beat0[1]));
    if (record.beat0[4] !== item.seeded_red)
      fail($sformatf("burst %0d mode bit %0b, sent in %0s", item.number, record.beat0[4],
                     item.seeded_red ? "RED" : "PRI"));

    frequency = record_frequency(record);
    expected  = expected_frequency(item);
    if (wrap_frequency(frequency - expected) > FREQUENCY_TOLERANCE ||
        wrap_frequency(frequency - expected) < -FREQUENCY_TOLERANCE)
      fail($sformatf("burst %0d mean frequency %0d, carrier %0d", item.number, frequency, expected));

    // Recorded start: the time of the frame-sync decision less START_OFFSET
    start               = record_start(record);
    item.recorded_start = start;
    start_known = units_at(item.frame_sync_ns() - sample_period(item.seeded_red), true_start);
    true_start  = true_start - item.start_offset;
    if (!start_known)
      fail($sformatf("burst %0d has no time reading to check its start against", item.number));
    else if (start - true_start > start_tolerance(item.seeded_red) ||
             true_start - start > start_tolerance(item.seeded_red))
      fail($sformatf("burst %0d start %0d units, expected %0d (difference %0d)",
                     item.number, start, true_start, start - true_start));

    power = real'(record.beat7[11:0]);
    if (power < 0.5 * expected_power(item) || power > 2.0 * expected_power(item) + 2.0)
      fail($sformatf("burst %0d mean power %0.0f, expected about %0.0f", item.number, power,
                     expected_power(item)));

    note($sformatf("record %0d: burst %0d on channel %0d, %0s%0s, %0s, frequency %0d (%0d off), start %0d units off, power %0.0f",
                   sequence_number, item.number, record.beat0[13:8], item.long_message ? "long" : "short",
                   item.self_test ? " self-test" : "", item.seeded_red ? "RED" : "PRI",
                   frequency, wrap_frequency(frequency - expected), start - true_start, power));
  endfunction

  function automatic void check_arrivals();
    while (record_reads < downlink.records.size()) begin
      check_record(downlink.records[record_reads]);
      record_reads++;
    end
  endfunction

  task automatic wait_records(int count, real limit_us);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (downlink.records.size() < count && $realtime < deadline) begin
      @(posedge dl_clk);
      check_arrivals();
    end
    check_arrivals();
    if (downlink.records.size() < count)
      fail($sformatf("%0d records after %0.0f us, expected %0d", downlink.records.size(), limit_us, count));
  endtask

  function automatic void check_all_received();
    foreach (sent[k]) begin
      if (sent[k].expect_record && !sent[k].received)
        fail($sformatf("burst %0d (%0.1f kHz, amplitude %0.0f) gave no record",
                       sent[k].number, sent[k].frequency_hz / 1000.0, sent[k].amplitude));
    end
  endfunction

  // ===========================================================================
  // Common steps
  // ===========================================================================
  task automatic expect_count(logic [11:0] address, int expected, string name);
    int value;
    read_counter(address, value);
    if (value != expected) fail($sformatf("%s is %0d, expected %0d", name, value, expected));
  endtask

  task automatic expect_active(int expected);
    logic [31:0] status;
    read_reg(REG_STATUS, status);
    if (int'(status[15:8]) != expected)
      fail($sformatf("STATUS shows %0d active channels, expected %0d", status[15:8], expected));
  endtask

  task automatic store_count(output int count);
    logic [31:0] status;
    read_reg(REG_STATUS, status);
    count = int'(status[23:16]);
  endtask

  // Power-on, tables and settings, then the detector and demodulator are
  // enabled with samples held, so that frame 0 starts with the first sample
  task automatic bring_up();
    source.hold = 1'b1;
    power_on();
    read_counter(REG_CHANNELS, channels);
    load_tables();
    apply_settings();
    write_reg(REG_CONTROL, 32'h3);
    anchor_time();
  endtask

  task automatic finish_run();
    check_arrivals();
    if (apb.timeouts != 0) fail($sformatf("%0d APB accesses timed out", apb.timeouts));
    note($sformatf("%0d samples, %0d clipped, %0d records checked, %0d repeated", source.sample_count,
                   source.clipped, records_checked, duplicates));
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures in %s", failures, test);
    $finish;
  endtask

  // ===========================================================================
  // Run: sustained workload
  // ===========================================================================
  // Carriers without modulation fill every channel in two groups, a frame
  // apart, and time out a frame apart. The first group writes its channels
  // into the guard ring, so the seeds of frame 2 check the frequency word of
  // each of those channels, and every carrier of the second group must still
  // be blocked by its own channel in frame 2.
  //
  // Each seeded carrier gets a probe three bins above it, which the
  // tolerance of 3.5 bins must still block. A window edge that is one bin
  // short lets the probe seed a free channel. The carriers sit on odd bins,
  // where a lower edge that is one bin short is always seen, and no carrier
  // lies within the tolerance of bin 0, the reset value of every frequency
  // word.
  localparam int FIRST_GROUP  = 15;
  localparam int TONE_SPACING = 14;
  localparam int PROBE_OFFSET = 3;

  task automatic run_workload();
    longint      first;
    int          sweep;
    int          reported;
    int          later;
    int          bin;
    int          dropped;
    logic [31:0] data;

    red_running                 = 1'b0;
    settings.threshold          = 40;
    settings.tolerance          = (4 * PROBE_OFFSET + 2) * 512;
    settings.guard_frames       = 4;
    settings.sync_timeout       = 120;
    settings.proportional_shift = 8;
    settings.integral_shift     = 15;
    source.noise_sigma          = 3.0;
    bring_up();
    release_samples(first);

    // The second group has one carrier more than it has channels. Candidates
    // come in bin order from bin 0 up and then from -256 up, so the one left
    // over in frame 1 is the second group's highest negative bin.
    later   = channels - FIRST_GROUP;
    dropped = -256;
    for (int k = 0; k <= channels; k++) begin
      bin = -233 + TONE_SPACING * k;
      if (k % 2 == 0 && k / 2 < FIRST_GROUP) begin
        launch(make_tone(real'(bin), 40.0, first + 1));
        launch(make_tone(real'(bin + PROBE_OFFSET), 40.0, first + 1));
      end else begin
        launch(make_tone(real'(bin), 80.0, first + FRAME_SAMPLES));
        if (bin < 0 && bin > dropped) dropped = bin;
      end
    end
    for (int k = 0; k <= channels; k++) begin
      bin = -233 + TONE_SPACING * k;
      if (!(k % 2 == 0 && k / 2 < FIRST_GROUP) && bin != dropped)
        launch(make_tone(real'(bin + PROBE_OFFSET), 80.0, first + 2 * FRAME_SAMPLES));
    end

    // First group and its probes in frame 0, the second group in frame 1
    wait_sample(decided(first, 0));
    expect_count(REG_SEED_COUNT, FIRST_GROUP, "SEED_COUNT after frame 0");
    expect_count(REG_CANDIDATE_COUNT, 2 * FIRST_GROUP, "CANDIDATE_COUNT after frame 0");
    wait_sample(decided(first, 1));
    expect_count(REG_SEED_COUNT, channels, "SEED_COUNT after frame 1");
    expect_count(REG_CANDIDATE_COUNT, 4 * FIRST_GROUP + later + 1, "CANDIDATE_COUNT after frame 1");
    expect_active(channels);
    $display("FIGURE full_load_start_ns %0d", longint'($realtime));

    // Sweep length at full load
    read_reg(REG_SWEEP_CYCLES, data);
    sweep = int'(data[15:0]);
    read_reg(REG_CHANNELS, data);
    reported = int'(data);
    $display("FIGURE sweep_cycles %0d", sweep);
    $display("FIGURE channels %0d", reported);
    if (sweep > 400) fail($sformatf("sweep takes %0d cycles, over the 400 of a RED sample", sweep));
    if (sweep != 4 * reported + 4) fail($sformatf("sweep takes %0d cycles at %0d channels", sweep, reported));
    if (reported < 32 || reported > 64) fail($sformatf("CHANNELS reads %0d", reported));

    // Full until the first group times out
    wait_sample(decided(first, 0) + samples_per_bit(1'b0) / 2 * settings.sync_timeout - 26);
    expect_active(channels);
    $display("FIGURE full_load_end_ns %0d", longint'($realtime));
    wait_sample(decided(first, 0) + samples_per_bit(1'b0) / 2 * settings.sync_timeout + 16);
    expect_count(REG_SYNC_LOSS_COUNT, FIRST_GROUP, "SYNC_LOSS_COUNT after the first timeout");
    expect_active(later);

    // Frame 2: the first group is guarded, the second blocked by its own
    // channels, and only the spare carrier is seeded
    wait_sample(decided(first, 2));
    expect_count(REG_SEED_COUNT, channels + 1, "SEED_COUNT after frame 2");
    expect_count(REG_CANDIDATE_COUNT, 6 * FIRST_GROUP + 3 * later + 2, "CANDIDATE_COUNT after frame 2");
    expect_active(later + 1);
    expect_count(REG_LOCK_LOSS_COUNT, 0, "LOCK_LOSS_COUNT");
    expect_count(REG_RECORD_COUNT, 0, "RECORD_COUNT");

    // A switch releases every active channel and counts them
    red_running = 1'b1;
    #(1000.0);
    switch_mode(1'b1);
    #(200.0);
    expect_count(REG_SWITCH_RELEASE_COUNT, later + 1, "SWITCH_RELEASE_COUNT");
    expect_active(0);
  endtask

  // ===========================================================================
  // Run: bursts to records, mode switches and resets
  // ===========================================================================
  // A presetn pulse at each pclk cycle of a core access, then an access in
  // the first cycle after it ends. The core side must not notice.
  task automatic apb_reset_sweep();
    logic [31:0] data;
    bit          error;
    bit          completed;

    for (int k = 0; k < 8; k++) begin
      fork
        apb.transfer(1'b0, REG_SEED_COUNT, 32'h0, data, error, completed);
        begin
          repeat (k + 1) @(posedge pclk);
          #(3.0);
          presetn = 1'b0;
          #(1.0);
          if (irq !== 1'b0) fail("irq high while presetn is low");
          #(APB_RESET_NS - 1.0);
          presetn = 1'b1;
        end
      join
      apb.last_end = $realtime;
      access(1'b0, REG_ID, 32'h0, data, error);
      if (error || data !== ID_VALUE)
        fail($sformatf("access right after presetn (cycle %0d): 0x%08h, pslverr %0b", k, data, error));
    end
  endtask

  // Wait until the receiver has taken a number of beats of the record in
  // progress and the next one is offered
  task automatic wait_offered(int beats);
    for (int cycles = 0; cycles < 20000; cycles++) begin
      @(negedge dl_clk);
      if (downlink.beat == beats && dl_valid) return;
    end
    fail($sformatf("beat %0d of a record was never offered", beats));
  endtask

  task automatic downlink_reset();
    dl_rst_n = 1'b0;
    #(DOWNLINK_RESET_NS);
    dl_rst_n = 1'b1;
  endtask

  // Resets start at a random point of the cycle, but never on a clock edge,
  // where the receiver would see the reset and the old dl_valid together.
  function automatic real reset_delay(int longest);
    return real'(random.range(1, longest)) + 0.37;
  endfunction

  // The store holds a number of records with dl_ready low. The first is cut
  // at every beat position and sent again each time. The last is reset just
  // after its eighth beat, before the store has seen the confirmation, so it
  // comes again in full, and rst_n then cuts the repeat.
  task automatic downlink_resets(int held);
    int          count;
    int          sequence_number;
    logic [31:0] data;
    bit          error;

    downlink.ready_percent = 60;
    for (int k = 0; k < 8; k++) begin
      downlink.stop_after = k;
      wait_offered(k);
      repeat (random.range(0, 2)) @(posedge dl_clk);
      #(reset_delay(40));
      downlink_reset();
      store_count(count);
      if (count != held) fail($sformatf("store holds %0d records after a downlink reset at beat %0d", count, k));
    end
    downlink.stop_after = -1;

    while (downlink.records.size() < held) @(downlink.beat_taken);
    check_arrivals();
    @(posedge dl_clk);
    #(1.0);
    downlink_reset();
    sequence_number   = int'(downlink.records[held - 1].beat0[31:16]);
    allowed_duplicate = sequence_number;

    downlink.stop_after = 4;
    wait_offered(4);
    #(reset_delay(45));
    core_reset();
    apb.last_end = $realtime;
    access(1'b0, REG_ID, 32'h0, data, error);
    if (!error) fail("access in the first cycle after rst_n ended without pslverr");
    wait_core_ready();
    downlink.stop_after = -1;
    if (downlink.cut_length != 4 || downlink.cut_beats[0] !== downlink.records[held - 1].beat0 ||
        downlink.cut_beats[3] !== downlink.records[held - 1].beat3)
      fail($sformatf("the record cut by rst_n (%0d beats) was not the repeat of record %0d",
                     downlink.cut_length, sequence_number));
    allowed_duplicate = -1;
    store_count(count);
    if (count != 0) fail($sformatf("store holds %0d records after rst_n", count));
    expect_count(REG_RECORD_COUNT, 0, "RECORD_COUNT after rst_n");
    expect_reg(REG_MODE, mode_red ? 32'h3 : 32'h4, 32'hF);
    expect_reg(REG_STATUS, 32'(mode_red), 32'h1);
    #(2000.0);
    if (downlink.records.size() != held) fail("a record arrived after rst_n emptied the store");
  endtask

  // A core reset at each cycle of a core access, which must still complete
  task automatic core_reset_sweep();
    logic [31:0] data;
    bit          error;
    bit          completed;

    for (int k = 0; k < 6; k++) begin
      fork
        apb.transfer(1'b0, REG_ID, 32'h0, data, error, completed);
        begin
          repeat (k + 1) @(posedge pclk);
          #(reset_delay(24));
          core_reset();
        end
      join
      if (!completed) fail($sformatf("access cut by rst_n at cycle %0d never completed", k));
      else if (!error && data !== ID_VALUE) fail($sformatf("access cut by rst_n read 0x%08h", data));
      wait_core_ready();
    end
  endtask

  // MODE is kept through a reset of either domain alone, and returns to PRI
  // when all three resets are asserted together
  task automatic kept_mode_resets();
    logic [31:0] data;
    bit          error;

    if (!mode_red) switch_mode(1'b1);
    write_reg(REG_THRESHOLD, 32'h1234);

    core_reset();
    apb.last_end = $realtime;
    access(1'b0, REG_STATUS, 32'h0, data, error);
    if (!error) fail("access in the first cycle after rst_n ended without pslverr");
    wait_core_ready();
    expect_reg(REG_MODE, 32'h3, 32'hF);
    expect_reg(REG_STATUS, 32'h1, 32'h1);
    write_reg(REG_THRESHOLD, 32'h1234);

    #(reset_delay(30));
    presetn = 1'b0;
    #(APB_RESET_NS);
    presetn = 1'b1;
    apb.last_end = $realtime;
    access(1'b0, REG_THRESHOLD, 32'h0, data, error);
    if (error || data !== 32'h1234) fail($sformatf("THRESHOLD after presetn: 0x%08h, pslverr %0b", data, error));

    // The gates are seen again through the pclk synchronisers
    read_reg(REG_MODE, data);
    if (data[0] !== 1'b1) fail("MODE request lost by presetn");
    repeat (4) @(posedge pclk);
    expect_reg(REG_MODE, 32'h3, 32'hF);

    // All three together, from a random point in the cycle
    #(reset_delay(50));
    fork
      core_reset();
      begin
        #(reset_delay(20));
        presetn = 1'b0;
        #(APB_RESET_NS);
        presetn = 1'b1;
      end
      begin
        #(reset_delay(40));
        downlink_reset();
      end
    join
    mode_red       = 1'b0;
    source.use_red = 1'b0;
    wait_core_ready();
    expect_reg(REG_MODE, 32'h4, 32'hF);
    expect_reg(REG_THRESHOLD, 32'h200);
    expect_reg(REG_CONTROL, 32'h0);
    expect_reg(REG_STATUS, 32'h0);
  endtask

  // The carrier that comes up as the PRI bursts end sits on a frequency that
  // adds nothing to their half-bit sums. In RED it lies on the guard entry of
  // the cut burst, which the switches must have cleared.
  localparam int SWITCH_PAIRS = 100;

  task automatic run_detect();
    int            carrier;
    beacon         loud;
    beacon         quiet;
    beacon         faint;
    beacon         crossing;
    longint        first;
    longint        last_sample;
    realtime       begin_ns;
    realtime       window_ns;
    logic [31:0]   data;
    bit            reversal;
    int            count;

    carrier               = int'(CARRIER_BITS) * samples_per_bit(1'b0);
    settings.dc_shift     = 5;
    settings.guard_frames = 8;
    settings.start_offset = offset_for(carrier, 1'b0);
    source.noise_sigma    = 20.0;
    source.dc_offset      = 140.0;
    red_running           = 1'b0;
    bring_up();
    write_reg(REG_IRQ_ENABLE, 32'h1);
    downlink.ready_percent = 0;
    release_samples(first);

    // Two levels starting together, a faint burst cut in its bit-sync ones,
    // and the carrier that will cross the switches
    last_sample = first + carrier + LONG_BITS * samples_per_bit(1'b0);
    loud        = make_beacon(-128.2, 300.0, first + 1, carrier, 1'b1);
    quiet       = make_beacon(127.8, 200.0, first + 1, carrier, 1'b1, 1'b1);
    faint       = make_beacon(42.3, 125.0, first + 1, carrier, 1'b0);
    crossing    = make_beacon(42.47, 170.0, last_sample - 23, 1000000, 1'b0);
    faint.expect_record    = 1'b0;
    faint.stop_ns          = strobe_time(first + 1 + carrier + 40) - 0.5;
    crossing.expect_record = 1'b0;
    launch(loud);
    launch(quiet);
    launch(faint);
    launch(crossing);

    // One channel each from the same frame
    wait_sample(decided(first, 0));
    expect_count(REG_SEED_COUNT, 3, "SEED_COUNT after frame 0");
    expect_count(REG_CANDIDATE_COUNT, 3, "CANDIDATE_COUNT after frame 0");
    expect_active(3);

    // The cut burst times out, and its guard holds its decaying power out
    wait_sample(decided(first, 0) + samples_per_bit(1'b0) / 2 * settings.sync_timeout + 16);
    expect_count(REG_SYNC_LOSS_COUNT, 1, "SYNC_LOSS_COUNT");
    expect_active(2);
    wait_sample(decided(first, 3));
    expect_count(REG_SEED_COUNT, 3, "SEED_COUNT with the guard");

    // A channel whose bit timing ends a dump late decides its last bit at
    // the next strobe, and its record is then built in about 35 cycles.
    // A MODE write 300 ns after that strobe switches while it is pending.
    red_running = 1'b1;
    wait_sample(last_sample + 1);
    #(300.0);
    begin_ns = $realtime;
    switch_mode(1'b1);
    #(50.0);
    source.hold = 1'b0;

    for (int k = 1; k < 2 * SWITCH_PAIRS + 1; k++) begin
      reversal = random.coin(0.3);
      if (!reversal) #(real'(random.range(60, 2300)));
      switch_mode(!mode_red, reversal);
      if (k % 16 == 0) begin
        read_reg(REG_MODE, data);
        if (data[3:0] !== (mode_red ? 4'h3 : 4'h4))
          fail($sformatf("MODE reads 0x%0h after switch %0d to %0s", data[3:0], k, mode_red ? "RED" : "PRI"));
      end
      if (k < 2 * SWITCH_PAIRS) begin
        #(50.0);
        source.hold = 1'b0;
      end
    end
    window_ns = $realtime - begin_ns;
    note($sformatf("%0d switches in %0.1f us (%0.0f PRI cycles), each %0.0f to %0.0f ns",
                   switches, window_ns / 1000.0, window_ns / pri_period, switch_shortest, switch_longest));
    if (window_ns > 40000.0 * pri_period) fail("the switches took more than 40,000 cycles");
    if (switch_longest > 1000.0) fail($sformatf("a switch took %0.0f ns", switch_longest));
    expect_reg(REG_MODE, 32'h3, 32'hF);
    expect_count(REG_SWITCH_RELEASE_COUNT, 0, "SWITCH_RELEASE_COUNT");
    expect_count(REG_RECORD_COUNT, 2, "RECORD_COUNT");
    expect_count(REG_LOCK_LOSS_COUNT, 0, "LOCK_LOSS_COUNT");
    store_count(count);
    if (count != 2) fail($sformatf("store holds %0d records after the switches", count));
    if (irq !== 1'b1) fail("irq low with records in the store");
    expect_reg(REG_IRQ_PENDING, 32'h5, 32'h7);

    // The PRI reference fails. The start time of the next burst is taken
    // into the previous second.
    pri_running           = 1'b0;
    settings.start_offset = 200_000_000;
    write_reg(REG_START_OFFSET, 32'(settings.start_offset));
    anchor_time();
    release_samples(first);
    crossing.carrier_ns    = strobe_time(first + FRAME_SAMPLES + 20) - 0.5 - crossing.start_ns;
    crossing.bit_ns        = bit_period(1'b1);
    crossing.seeded_red    = 1'b1;
    crossing.start_offset  = settings.start_offset;
    crossing.expect_record = 1'b1;

    wait_sample(decided(first, 0));
    expect_count(REG_SEED_COUNT, 4, "SEED_COUNT after the RED frame");
    apb_reset_sweep();
    wait_sample(first + FRAME_SAMPLES + 20 + SHORT_BITS * samples_per_bit(1'b1) + 4);
    for (int tries = 0; tries < 20 && count != 3; tries++) begin
      #(2000.0);
      store_count(count);
    end
    if (count != 3) fail($sformatf("store holds %0d records after the RED burst", count));

    downlink_resets(3);
    if (irq !== 1'b0) fail("irq high after rst_n");
    check_all_received();
    if (loud.recorded_start - quiet.recorded_start > start_tolerance(1'b0) ||
        quiet.recorded_start - loud.recorded_start > start_tolerance(1'b0))
      fail($sformatf("bursts that started together were stamped %0d units apart",
                     loud.recorded_start - quiet.recorded_start));

    core_reset_sweep();
    pri_running = 1'b1;
    #(200.0);
    kept_mode_resets();
  endtask

  // ===========================================================================
  // Run: high channel numbers and lock loss
  // ===========================================================================
  // Carriers seeded in frame 0 hold the low channels while two bursts are
  // seeded in frame 1, so the bursts take the channels after them. The
  // carriers leave the air after frame 1 and time out before the bursts
  // reach frame sync, because a channel left without its carrier soon pulls
  // in to a strong burst nearby. They keep 40 bins from the bursts for the
  // same reason. The tolerance is then widened to cover the sidebands.
  //
  // Dumps here are two samples long, so that the accumulators carry from
  // one sample to the next, and the carrier is kept at 768 samples. The
  // short burst must give a record from its channel. Its last beat is taken
  // while clk_pri is stopped, and the record must still leave the store once
  // the clock runs again, because the confirmation is a level held until the
  // core side acknowledges it. The long burst is cut after the short one
  // has ended, and must be released for lost lock at the 64th dump of noise.
  // The in-phase dump of a locked burst is 16.9 for 300 LSB over two
  // samples, and falls towards the lock level only when the loop's phase
  // error is large. The level of 5 is three noise deviations above a dump
  // of noise alone.
  localparam real HOLDER_BINS[19] = '{-250, -232, -214, -196, -178, -86, -68, -50, -32, -14,
                                      4, 22, 40, 58, 76, 172, 190, 208, 226};
  localparam int  LOCK_DECIMATION = 2;
  localparam int  CUT_BIT         = 114;
  localparam int  LOCK_DUMPS      = 64;

  task automatic run_lock();
    int     carrier;
    int     holders;
    int     count;
    longint first;
    longint cut_sample;
    beacon  kept;
    beacon  cut;
    beacon  holder;

    holders                 = $size(HOLDER_BINS);
    settings.decimation_pri = LOCK_DECIMATION;
    carrier                 = int'(CARRIER_BITS) * samples_per_bit(1'b0) / LOCK_DECIMATION;
    settings.tolerance      = 2 * 2048;
    settings.lock_level     = 5;
    settings.lock_dumps     = LOCK_DUMPS;
    settings.sync_timeout   = 90;
    settings.guard_frames   = 4;
    settings.start_offset   = offset_for(carrier, 1'b0);
    source.noise_sigma      = 20.0;
    red_running             = 1'b0;
    bring_up();
    release_samples(first);

    foreach (HOLDER_BINS[k]) begin
      holder         = make_tone(HOLDER_BINS[k], 100.0, first + 1);
      holder.stop_ns = strobe_time(first + 2 * FRAME_SAMPLES) - 0.5;
      launch(holder);
    end
    kept       = make_beacon(127.8, 300.0, first + FRAME_SAMPLES, carrier, 1'b0);
    cut        = make_beacon(-128.2, 300.0, first + FRAME_SAMPLES, carrier, 1'b1);
    cut_sample = first + FRAME_SAMPLES + carrier + CUT_BIT * samples_per_bit(1'b0);
    cut.stop_ns       = strobe_time(cut_sample) - 0.5;
    cut.expect_record = 1'b0;
    launch(kept);
    launch(cut);
    downlink.stop_after = 7;

    wait_sample(decided(first, 0));
    expect_count(REG_SEED_COUNT, holders, "SEED_COUNT after frame 0");
    wait_sample(decided(first, 1));
    expect_count(REG_SEED_COUNT, holders + 2, "SEED_COUNT after frame 1");
    expect_active(holders + 2);
    write_reg(REG_TOLERANCE, 72 * 2048);

    // The last beat of the short burst moves while the core clock is stopped
    wait_sample(first + FRAME_SAMPLES + carrier + SHORT_BITS * samples_per_bit(1'b0));
    wait_offered(7);
    pri_running = 1'b0;
    #(200.0);
    downlink.stop_after = -1;
    wait_records(1, 1.0);
    #(1000.0);
    pri_running = 1'b1;
    #(200.0);
    store_count(count);
    if (count != 0) fail($sformatf("store holds %0d records after the last beat was taken with the core clock stopped", count));
    if (downlink.records.size() > 0 && int'(downlink.records[0].beat0[13:8]) != holders)
      fail($sformatf("the burst seeded after %0d channels was recorded from channel %0d",
                     holders, downlink.records[0].beat0[13:8]));
    expect_count(REG_SYNC_LOSS_COUNT, holders, "SYNC_LOSS_COUNT");

    // Lock loss at the pass of the 64th noise dump, give or take a few
    wait_sample(cut_sample + LOCK_DECIMATION * (LOCK_DUMPS - 8));
    expect_active(1);
    expect_count(REG_LOCK_LOSS_COUNT, 0, "LOCK_LOSS_COUNT before the lock count is full");
    wait_sample(cut_sample + LOCK_DECIMATION * (LOCK_DUMPS + 6));
    expect_active(0);
    expect_count(REG_LOCK_LOSS_COUNT, 1, "LOCK_LOSS_COUNT");
    expect_count(REG_SYNC_LOSS_COUNT, holders, "SYNC_LOSS_COUNT after the lock loss");
    expect_count(REG_SEED_COUNT, holders + 2, "SEED_COUNT at the end");
    expect_count(REG_RECORD_COUNT, 1, "RECORD_COUNT");
    check_all_received();
  endtask

  // ===========================================================================
  // Run: channel released and seeded again within one sweep
  // ===========================================================================
  // Three carriers and a long burst are seeded in frame 0 and take channels
  // 0 to 3 in bin order. The burst that starts with frame 1 is decided about
  // 50 cycles into sample RESEED_SAMPLE (the search takes three cycles a
  // bin, and the burst lies at search position 325). It must take channel 3,
  // released for lost lock earlier in the same sample, while the state RAM
  // still holds the released burst. A seed decided before the release takes
  // channel 4 instead.
  //
  // Frame sync moves by a sample or two with the noise, because the
  // transition tracker steps on noisy sums before the preamble. The release
  // is therefore not timed from frame sync. The lock level stays above any
  // dump until well after frame sync, so that a lock judged before frame
  // sync would release the channel hundreds of samples early, then falls to
  // zero so that the lock count empties. LOCK is then written with the
  // level above any dump and a lock-loss count of 1 after the pass of
  // channel 3 in the sample before the decision, so the count reaches 1 at
  // the next dump. The sample of the release follows from the completion of
  // that write, at every seed.
  //
  // Two reads bound the seed at the ports. LOCK_LOSS_COUNT and SEED_COUNT,
  // read after the LOCK write in the previous sample, must still be zero and
  // four, and SEED_COUNT, read before the next sample, must already count
  // the seed. The carriers keep more than the widened tolerance apart.
  localparam real RESEED_BINS[4] = '{17.2, 119.2, 221.2, -84.8};
  localparam real RESEED_BIN     = -186.8;
  localparam int  RESEED_CHANNEL = 3;
  localparam int  RESEED_SAMPLE  = 1079;
  localparam int  SEED_READ      = 80;
  localparam int  LEVEL_DROP     = 20;
  localparam int  LEVEL_ABOVE    = 16'hFFFF;

  task automatic run_reseed();
    int          carrier;
    int          value;
    longint      first;
    longint      decision_sample;
    longint      release_sample;
    realtime     armed_at;
    beacon       released;
    beacon       reseeded;

    carrier               = int'(CARRIER_BITS) * samples_per_bit(1'b0);
    settings.tolerance    = 2 * 2048;
    settings.lock_level   = LEVEL_ABOVE;
    settings.lock_dumps   = 255;
    settings.sync_timeout = 600;
    settings.guard_frames = 16;
    settings.start_offset = offset_for(carrier, 1'b0);
    source.noise_sigma    = 20.0;
    red_running           = 1'b0;
    bring_up();
    release_samples(first);

    // The released burst leaves the air after the decision sample, and the
    // new one has a longer carrier, so that it pulls in well before its
    // preamble
    decision_sample = first + RESEED_SAMPLE;
    for (int k = 0; k < 3; k++) launch(make_tone(RESEED_BINS[k], 100.0, first + 1));
    released               = make_beacon(RESEED_BINS[3], 300.0, first + 1, carrier, 1'b1);
    released.expect_record = 1'b0;
    released.stop_ns       = strobe_time(decision_sample + 1) - 0.5;
    reseeded               = make_beacon(RESEED_BIN, 300.0, first + FRAME_SAMPLES, carrier + 256, 1'b0);
    launch(released);
    launch(reseeded);

    wait_sample(decided(first, 0));
    expect_count(REG_SEED_COUNT, 4, "SEED_COUNT after frame 0");
    write_reg(REG_TOLERANCE, 72 * 2048);

    // Lock count emptied after frame sync
    wait_sample(decision_sample - LEVEL_DROP);
    write_reg(REG_LOCK, 32'(255));
    expect_count(REG_LOCK_LOSS_COUNT, 0, "LOCK_LOSS_COUNT with the level above any dump since frame 0");

    // Armed after the pass of the channel, released at its next dump
    wait_sample(decision_sample - 1);
    #(SEED_READ * pri_period);
    write_reg(REG_LOCK, 32'((LEVEL_ABOVE << 16) | 1));
    armed_at       = apb.last_setup;
    release_sample = source.sample_count + 1;
    if (release_sample != decision_sample)
      fail($sformatf("release armed for sample %0d, the seed is decided in sample %0d",
                     release_sample, decision_sample));

    // Lower bound: not yet released or seeded before the sample of the release
    read_counter(REG_LOCK_LOSS_COUNT, value);
    if (value != 0) fail($sformatf("channel %0d was released before sample %0d", RESEED_CHANNEL, release_sample));
    read_counter(REG_SEED_COUNT, value);
    if (value != 4) fail($sformatf("SEED_COUNT is %0d before sample %0d, expected 4", value, release_sample));
    if (apb.last_complete > strobe_time(release_sample))
      fail("LOCK_LOSS_COUNT and SEED_COUNT reads ended after the sample of the release");
    note($sformatf("LOCK armed and counters read from %0.0f to %0.0f ns after the strobe of sample %0d",
                   armed_at - strobe_time(release_sample - 1),
                   apb.last_complete - strobe_time(release_sample - 1), release_sample - 1));

    // Upper bound: seeded before the next pass of the channel
    wait_sample(release_sample);
    #(SEED_READ * pri_period);
    read_counter(REG_SEED_COUNT, value);
    if (value != 5) fail($sformatf("SEED_COUNT is %0d in the sample of the release, expected 5", value));
    if (apb.last_complete > strobe_time(release_sample + 1))
      fail("SEED_COUNT read ended after the sample of the release");
    note($sformatf("SEED_COUNT %0d from %0.0f to %0.0f ns after the strobe of sample %0d", value,
                   apb.last_setup - strobe_time(release_sample),
                   apb.last_complete - strobe_time(release_sample), release_sample));
    expect_count(REG_LOCK_LOSS_COUNT, 1, "LOCK_LOSS_COUNT");

    // The reseeded burst keeps its lock
    write_reg(REG_LOCK, 32'((2 << 16) | 255));

    wait_records(1, 8000.0);
    if (downlink.records.size() > 0 && int'(downlink.records[0].beat0[13:8]) != RESEED_CHANNEL)
      fail($sformatf("the burst seeded after the release was recorded from channel %0d, expected %0d",
                     downlink.records[0].beat0[13:8], RESEED_CHANNEL));
    expect_count(REG_SEED_COUNT, 5, "SEED_COUNT at the end");
    expect_count(REG_LOCK_LOSS_COUNT, 1, "LOCK_LOSS_COUNT at the end");
    expect_count(REG_SYNC_LOSS_COUNT, 0, "SYNC_LOSS_COUNT");
    expect_count(REG_RECORD_COUNT, 1, "RECORD_COUNT");
    expect_active(3);
    check_all_received();
  endtask

  // ===========================================================================
  // Run: RED sample timing and the dump phase after a switch
  // ===========================================================================
  // clk_red is high for 34% of its period, the least that its port allows.
  // RED strobes rise 1 ns after the edge and their data at 5.2 ns, the end
  // of the RED input budget. A capture before the next rising edge would
  // take only zero data, and the tone sent here must be seeded in the first
  // RED frame.
  //
  // Dumps are two samples long in both modes, and one PRI sample before the
  // switch leaves the dump counter at 1. The switch restarts it, so dumps end
  // in the odd RED samples, counting the first as 0. The tone never reaches
  // frame sync, and its channel is released for sync loss at the end of a
  // half-bit, which is always a dump. SYNC_LOSS_COUNT is read once a sample,
  // after the sweep, to find the sample of the release.
  localparam real RED_HIGH         = 0.34;
  localparam real RED_DATA_NS      = 5.2;
  localparam int  PHASE_DECIMATION = 2;
  localparam int  PHASE_TIMEOUT    = 8;
  localparam real PHASE_BIN        = -77.3;

  task automatic run_red_timing();
    longint first;
    longint last_read;
    longint released;
    int     losses;

    settings.decimation_pri = PHASE_DECIMATION;
    settings.decimation_red = PHASE_DECIMATION;
    settings.sync_timeout   = PHASE_TIMEOUT;
    source.noise_sigma      = 20.0;
    bring_up();

    // One PRI sample, then the switch
    release_samples(first);
    source.hold = 1'b1;
    #((4 * channels + 9) * pri_period);
    switch_mode(1'b1);

    source.data_ns = RED_DATA_NS;
    release_samples(first);
    launch(make_tone(PHASE_BIN, 150.0, first + 1));
    wait_sample(decided(first, 0));
    expect_count(REG_CANDIDATE_COUNT, 1, "CANDIDATE_COUNT after the RED frame");
    expect_count(REG_SEED_COUNT, 1, "SEED_COUNT after the RED frame");
    expect_active(1);

    // Sample of the sync-loss release
    released  = -1;
    last_read = decided(first, 0) + 2 * PHASE_DECIMATION * settings.half_red * PHASE_TIMEOUT;
    for (longint sample = decided(first, 0) + 1; sample <= last_read && released < 0; sample++) begin
      wait_sample(sample);
      #((4 * channels + 9) * red_period);
      read_counter(REG_SYNC_LOSS_COUNT, losses);
      if (apb.last_complete > strobe_time(sample + 1))
        fail($sformatf("SYNC_LOSS_COUNT read in RED sample %0d ended after the next strobe", sample - first));
      if (losses != 0) released = sample;
    end
    if (released < 0) begin
      fail("the tone's channel was not released for sync loss");
    end else begin
      note($sformatf("sync loss in RED sample %0d", released - first));
      if ((released - first) % PHASE_DECIMATION != PHASE_DECIMATION - 1)
        fail($sformatf("sync loss in RED sample %0d, where no dump ends after the restart", released - first));
    end
    expect_count(REG_SYNC_LOSS_COUNT, 1, "SYNC_LOSS_COUNT");
    expect_active(0);
  endtask

  // ===========================================================================
  // Run: recorded trace against the reference model
  // ===========================================================================
  // Three short bursts in noise are played from a file that also holds the
  // records the reference model gives for them at the same strobe interval
  // and settings. A mixer or loop error of one step moves the frequency and
  // power sums of a burst without costing it its lock or its bits, so every
  // field but the start time must match exactly. The start time depends on
  // how long the bench took to bring the core up, and is checked in the
  // other runs.
  localparam string TRACE_FILE   = "tests/cases/demod_trace.hex";
  localparam int    TRACE_HEADER = 4;
  localparam int    TRACE_WORDS  = 4096;

  task automatic run_trace();
    logic [31:0] words[TRACE_WORDS];
    record_t     expected[$];
    record_t     record;
    int          record_count;
    int          sample_total;
    int          offset;
    longint      first;
    realtime     deadline;

    // Words the file leaves out keep a value that no header or sample word has
    for (int n = 0; n < TRACE_WORDS; n++) words[n] = 32'hFFFF_FFFF;
    $readmemh(TRACE_FILE, words);
    record_count = int'(words[3]);
    sample_total = int'(words[2]);
    offset       = TRACE_HEADER + 8 * record_count;
    if (words[0] > 64 || words[1] > 1000 || record_count > 16 || sample_total < 1 ||
        offset + sample_total > TRACE_WORDS || words[offset + sample_total - 1][31:24] !== 8'h00) begin
      fail($sformatf("%s does not hold a header, records and samples", TRACE_FILE));
      return;
    end
    for (int r = 0; r < record_count; r++) begin
      for (int b = 0; b < 8; b++) record[32 * b +: 32] = words[TRACE_HEADER + 8 * r + b];
      expected.push_back(record);
    end
    for (int n = 0; n < sample_total; n++) source.trace.push_back(words[offset + n][23:0]);
    source.pri_interval = int'(words[1]);
    source.red_interval = int'(words[1]);

    red_running = 1'b0;
    bring_up();
    if (channels != int'(words[0]))
      fail($sformatf("CHANNELS reads %0d, the trace was made for %0d", channels, words[0]));
    release_samples(first);
    wait_sample(first + sample_total - 1);
    source.hold = 1'b1;

    // Records in the model's order
    deadline = $realtime + 2.0e5;
    while (downlink.records.size() < record_count && $realtime < deadline) @(posedge dl_clk);
    if (downlink.records.size() != record_count)
      fail($sformatf("%0d records from the trace, the model gives %0d", downlink.records.size(), record_count));
    foreach (expected[r]) begin
      if (r >= downlink.records.size()) break;
      record = downlink.records[r];
      if (record.beat0 !== expected[r].beat0 || record_payload(record) !== record_payload(expected[r]))
        fail($sformatf("trace record %0d: beat 0 0x%08h and message 0x%032h, the model gives 0x%08h and 0x%032h",
                       r, record.beat0, record_payload(record), expected[r].beat0, record_payload(expected[r])));
      if (record.beat7 !== expected[r].beat7)
        fail($sformatf("trace record %0d: frequency %0d and power %0d, the model gives %0d and %0d",
                       r, record_frequency(record), record.beat7[11:0],
                       record_frequency(expected[r]), expected[r].beat7[11:0]));
      note($sformatf("trace record %0d: channel %0d, frequency %0d, power %0d", r, record.beat0[13:8],
                     record_frequency(record), record.beat7[11:0]));
    end
    records_checked += downlink.records.size();
    record_reads     = downlink.records.size();
  endtask

  // ===========================================================================
  // Run: one window coefficient on both rails
  // ===========================================================================
  // The window table alternates full scale and zero by address, so the
  // windowed frame is x(n)/2 plus x(n)/2 (-1)^n, with the sign of the second
  // term reversed in the half of the frame read backwards. A tone at bin 128
  // then gives bin 128 and an image split between bins 383 and 385, three
  // peaks a frame. The rails share one coefficient, so no image falls at the
  // mirror bin 256 - 128, where a coefficient taken a sample late on one
  // rail would put it beside the tone and leave one peak a frame. With the
  // reference model's FFT the powers are about 1,250 for the tone, 500 for
  // each image bin and 56 for the next image bins, against the threshold of
  // 176.
  localparam real WINDOW_BIN       = 128.0;
  localparam real WINDOW_AMPLITUDE = 200.0;
  localparam int  WINDOW_PEAKS     = 3;

  task automatic run_window();
    longint first;

    red_running = 1'b0;
    bring_up();

    // Tables are written with the detector stopped
    write_reg(REG_CONTROL, 32'h0);
    for (int n = 0; n < 256; n++) write_reg(REG_WINDOW + 12'(4 * n), n % 2 == 0 ? 32'hFFFF : 32'h0);
    write_reg(REG_CONTROL, 32'h3);

    release_samples(first);
    launch(make_tone(WINDOW_BIN, WINDOW_AMPLITUDE, first + 1));

    wait_sample(decided(first, 0));
    expect_count(REG_CANDIDATE_COUNT, WINDOW_PEAKS, "CANDIDATE_COUNT after frame 0");
    wait_sample(decided(first, 1));
    expect_count(REG_CANDIDATE_COUNT, 2 * WINDOW_PEAKS, "CANDIDATE_COUNT after frame 1");
  endtask

  // ===========================================================================
  // Run: carriers at both ends of the band
  // ===========================================================================
  // The carrier word of bin -256 is 0x80000, the wrap of the 20-bit word, so
  // the loop's word falls on both sides of the wrap from pass to pass. Bin
  // 255 lies one bin below the wrap on the positive side. The scoreboard
  // judges each mean modulo 2^20 with the tolerance of every other bin.
  //
  // The bins are neighbours, so the bursts go one after the other. The
  // detector is restarted between them, so that the averaged power of the
  // first burst cannot seed a channel, and no guard entry is written, so that
  // its frequency cannot block the second.
  localparam real EDGE_BINS[2]   = '{-256.0, 255.0};
  localparam real EDGE_AMPLITUDE = 256.0;

  task automatic run_band_edges();
    int     carrier;
    longint first;
    beacon  burst;

    carrier               = int'(CARRIER_BITS) * samples_per_bit(1'b0);
    settings.guard_frames = 0;
    settings.start_offset = offset_for(carrier, 1'b0);
    red_running           = 1'b0;
    bring_up();

    foreach (EDGE_BINS[k]) begin
      if (k > 0) begin
        source.hold = 1'b1;
        write_reg(REG_CONTROL, 32'h2);
        write_reg(REG_CONTROL, 32'h3);
      end
      release_samples(first);
      burst = make_beacon(EDGE_BINS[k], EDGE_AMPLITUDE, first + 1, carrier, 1'b0);
      launch(burst);
      wait_sample(decided(first, 0));
      expect_count(REG_SEED_COUNT, k + 1, $sformatf("SEED_COUNT after the burst on bin %0.0f", EDGE_BINS[k]));
      wait_records(k + 1, 5000.0);
      if (downlink.records.size() > k)
        note($sformatf("bin %0.0f: beat 7 bits 31:12 read 0x%05h, carrier word 0x%05h", EDGE_BINS[k],
                       downlink.records[k].beat7[31:12], 20'(expected_frequency(burst))));
    end

    expect_count(REG_RECORD_COUNT, 2, "RECORD_COUNT");
    expect_count(REG_SYNC_LOSS_COUNT, 0, "SYNC_LOSS_COUNT");
    expect_count(REG_LOCK_LOSS_COUNT, 0, "LOCK_LOSS_COUNT");
    check_all_received();
  endtask

  // ===========================================================================
  // Run: register map
  // ===========================================================================
  typedef struct {
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] mask;
  } register_t;

  // rst_n at a set of points around the start of a write's access phase,
  // while the slave may still wait for the previous write's handshake. The
  // write must end within the 4096-cycle wait limit, two cycles more for the
  // access phase, and THRESHOLD must read its reset value afterwards. A write
  // still under way two edges before its end must end with pslverr, and
  // nearer the end the outcome is free.
  localparam int  RESET_POINTS     = 12;
  localparam real RESET_POINT_STEP = 7.0;
  localparam int  ACCESS_LIMIT     = 4096 + 2;

  task automatic reset_against_write();
    logic [31:0] unused;
    logic [31:0] data;
    bit          error;
    bit          completed;
    bit          finished;
    bit          low_at_edge[$];
    bit          in_reset;
    real         delay;
    int          overlapped;
    int          refused;

    overlapped = 0;
    refused    = 0;
    for (int k = 0; k < RESET_POINTS; k++) begin
      delay = 3.37 + RESET_POINT_STEP * k;
      write_reg(REG_THRESHOLD, 32'h1000 + 32'(k));

      // Second write back to back, rst_n pulse and access-phase edges
      finished = 1'b0;
      low_at_edge.delete();
      fork
        begin
          apb.transfer(1'b1, REG_THRESHOLD, 32'h2000 + 32'(k), unused, error, completed);
          finished = 1'b1;
        end
        begin
          #(delay);
          core_reset();
        end
        begin
          while (!finished) begin
            @(posedge pclk);
            if (!finished && apb_psel && apb_penable) low_at_edge.push_back(!rst_n);
          end
        end
      join

      if (!completed) begin
        fail($sformatf("write with rst_n at +%0.2f ns never completed", delay));
      end else if (apb.last_wait + 1 > ACCESS_LIMIT) begin
        fail($sformatf("write with rst_n at +%0.2f ns took an access phase of %0d cycles", delay, apb.last_wait + 1));
      end

      // Under way at an edge two or more before the end
      in_reset = 1'b0;
      for (int edge_index = 0; edge_index < low_at_edge.size() - 2; edge_index++) begin
        if (low_at_edge[edge_index]) in_reset = 1'b1;
      end
      if (in_reset) begin
        overlapped++;
        if (!error) fail($sformatf("write overlapped by rst_n at +%0.2f ns ended without pslverr", delay));
      end
      if (error) refused++;

      wait_core_ready();
      read_reg(REG_THRESHOLD, data);
      if (data !== 32'h200)
        fail($sformatf("THRESHOLD reads 0x%08h after rst_n at +%0.2f ns, not its reset value 0x200", data, delay));
    end
    note($sformatf("rst_n against a write: %0d of %0d points overlapped, %0d ended with pslverr",
                   overlapped, RESET_POINTS, refused));
  endtask

  // Core register accesses back to back, outside a switch and a reset
  localparam int WAIT_STATE_ACCESSES = 16;

  task automatic core_wait_states();
    logic [31:0] data;
    int          lengths[$];
    int          shortest;
    int          longest;
    int          allowed_shortest;
    int          allowed_longest;

    for (int k = 0; k < WAIT_STATE_ACCESSES; k++) begin
      write_reg(REG_THRESHOLD, 32'h0100 + 32'(k));
      lengths.push_back(apb.last_wait + 1);
      read_reg(REG_THRESHOLD, data);
      lengths.push_back(apb.last_wait + 1);
      if (data !== 32'h0100 + 32'(k)) fail($sformatf("THRESHOLD reads 0x%08h, expected 0x%08h", data, 32'h0100 + 32'(k)));
    end

    // Shortest and longest access phase
    allowed_shortest = mode_red ? 7 : 6;
    allowed_longest  = 7;
    shortest         = lengths[0];
    longest          = lengths[0];
    foreach (lengths[k]) begin
      if (lengths[k] < shortest) shortest = lengths[k];
      if (lengths[k] > longest) longest = lengths[k];
    end
    if (shortest < allowed_shortest || longest > allowed_longest)
      fail($sformatf("core accesses in %0s took %0d to %0d pclk cycles, expected %0d to %0d",
                     mode_red ? "RED" : "PRI", shortest, longest, allowed_shortest, allowed_longest));
    else
      note($sformatf("core accesses in %0s: %0d to %0d pclk cycles", mode_red ? "RED" : "PRI", shortest, longest));
  endtask

  task automatic run_registers();
    register_t   resets[$];
    register_t   writable[$];
    logic [11:0] read_only[$];
    logic [11:0] unmapped[$];
    logic [31:0] data;
    logic [31:0] pattern;
    bit          error;
    bit          completed;
    int          waited;

    scan_running = 1'b1;
    source.hold  = 1'b1;
    power_on();

    // Reset values
    resets = '{
      '{REG_ID,                   ID_VALUE,      32'hFFFF_FFFF},
      '{REG_CONTROL,              32'h0,         32'hFFFF_FFFF},
      '{REG_MODE,                 32'h4,         32'hFFFF_FFFF},
      '{REG_STATUS,               32'h0,         32'hFFFF_FFFF},
      '{REG_IRQ_PENDING,          32'h0,         32'hFFFF_FFFF},
      '{REG_IRQ_ENABLE,           32'h0,         32'hFFFF_FFFF},
      '{REG_THRESHOLD,            32'h200,       32'hFFFF_FFFF},
      '{REG_TOLERANCE,            32'h1000,      32'hFFFF_FFFF},
      '{REG_GUARD_FRAMES,         32'd32,        32'hFFFF_FFFF},
      '{REG_DC_SHIFT,             32'd10,        32'hFFFF_FFFF},
      '{REG_TIMING_PRI,           32'h1410,      32'hFFFF_FFFF},
      '{REG_TIMING_RED,           32'h0F10,      32'hFFFF_FFFF},
      '{REG_LOOP_GAIN,            32'h0E03,      32'hFFFF_FFFF},
      '{REG_SYNC_TIMEOUT,         32'd288,       32'hFFFF_FFFF},
      '{REG_LOCK,                 32'h0020_0040, 32'hFFFF_FFFF},
      '{REG_START_OFFSET,         32'd50688000,  32'hFFFF_FFFF},
      '{REG_TIME_SECONDS,         32'h0,         32'hFFFF_FFFF},
      '{REG_PPS_FRACTION,         32'h0,         32'hFFFF_FFFF},
      '{REG_SWEEP_CYCLES,         32'h0,         32'hFFFF_FFFF},
      '{REG_CANDIDATE_COUNT,      32'h0,         32'hFFFF_FFFF},
      '{REG_SEED_COUNT,           32'h0,         32'hFFFF_FFFF},
      '{REG_SWITCH_RELEASE_COUNT, 32'h0,         32'hFFFF_FFFF},
      '{REG_SYNC_LOSS_COUNT,      32'h0,         32'hFFFF_FFFF},
      '{REG_LOCK_LOSS_COUNT,      32'h0,         32'hFFFF_FFFF},
      '{REG_RECORD_COUNT,         32'h0,         32'hFFFF_FFFF},
      '{REG_DROP_COUNT,           32'h0,         32'hFFFF_FFFF}
    };
    foreach (resets[k]) expect_reg(resets[k].address, resets[k].value, resets[k].mask);
    read_counter(REG_CHANNELS, channels);
    if (channels < 32 || channels > 64) fail($sformatf("CHANNELS reads %0d", channels));

    // Byte address bits 1:0 are ignored
    expect_reg(12'h001, ID_VALUE);
    expect_reg(12'h003, ID_VALUE);

    // Read-write fields
    writable = '{
      '{REG_CONTROL,      32'h0, 32'h0000_0003},
      '{REG_IRQ_ENABLE,   32'h0, 32'h0000_0007},
      '{REG_THRESHOLD,    32'h0, 32'h0000_FFFF},
      '{REG_TOLERANCE,    32'h0, 32'h000F_FFFF},
      '{REG_GUARD_FRAMES, 32'h0, 32'h0000_00FF},
      '{REG_DC_SHIFT,     32'h0, 32'h0000_000F},
      '{REG_TIMING_PRI,   32'h0, 32'h0000_FF1F},
      '{REG_TIMING_RED,   32'h0, 32'h0000_FF1F},
      '{REG_LOOP_GAIN,    32'h0, 32'h0000_0F0F},
      '{REG_SYNC_TIMEOUT, 32'h0, 32'h0000_0FFF},
      '{REG_LOCK,         32'h0, 32'hFFFF_00FF},
      '{REG_START_OFFSET, 32'h0, 32'h0FFF_FFFF}
    };
    foreach (writable[k]) begin
      write_reg(writable[k].address, 32'hFFFF_FFFF);
      expect_reg(writable[k].address, writable[k].mask);
      pattern = random.next();
      write_reg(writable[k].address, pattern);
      expect_reg(writable[k].address, pattern & writable[k].mask);
      write_reg(writable[k].address, 32'h0);
      expect_reg(writable[k].address, 32'h0);
    end

    // Wait states in PRI
    core_wait_states();
    write_reg(REG_THRESHOLD, 32'h0);

    // Read-only registers refuse writes and keep their value
    read_only = '{REG_ID, REG_STATUS, REG_TIME_SECONDS, REG_TIME_FRACTION, REG_PPS_FRACTION,
                  REG_SWEEP_CYCLES, REG_CHANNELS, REG_CANDIDATE_COUNT, REG_SEED_COUNT,
                  REG_SWITCH_RELEASE_COUNT, REG_SYNC_LOSS_COUNT, REG_LOCK_LOSS_COUNT,
                  REG_RECORD_COUNT, REG_DROP_COUNT};
    foreach (read_only[k]) expect_error(1'b1, read_only[k], 32'hFFFF_FFFF);
    expect_reg(REG_ID, ID_VALUE);
    expect_reg(REG_CHANNELS, 32'(channels));
    expect_reg(REG_SEED_COUNT, 32'h0);

    // Holes in the map
    unmapped = '{12'h018, 12'h01C, 12'h048, 12'h04C, 12'h05C, 12'h068, 12'h06C, 12'h08C,
                 12'h0FC, 12'h100, 12'h3FC, 12'hC00, 12'hFFC};
    foreach (unmapped[k]) begin
      expect_error(1'b0, unmapped[k]);
      expect_error(1'b1, unmapped[k], 32'hFFFF_FFFF);
    end

    // Tables: every entry written and read back while the detector is off
    load_tables();
    for (int n = 0; n < 256; n++) expect_reg(REG_WINDOW + 12'(4 * n), 32'(window_coefficient(n)));
    for (int k = 0; k < 256; k++) expect_reg(REG_TWIDDLE + 12'(4 * k), twiddle_word(k));

    // Demodulator alone leaves the tables open, the detector closes them
    write_reg(REG_CONTROL, 32'h2);
    expect_reg(REG_WINDOW + 12'h004, 32'(window_coefficient(1)));
    write_reg(REG_CONTROL, 32'h1);
    expect_error(1'b0, REG_WINDOW + 12'h008);
    expect_error(1'b1, REG_WINDOW + 12'h008, 32'h0000_1234);
    expect_error(1'b0, REG_TWIDDLE + 12'h3FC);
    expect_error(1'b1, REG_TWIDDLE + 12'h3FC, 32'h1234_5678);
    write_reg(REG_CONTROL, 32'h0);
    expect_reg(REG_WINDOW + 12'h008, 32'(window_coefficient(2)));
    expect_reg(REG_TWIDDLE + 12'h3FC, twiddle_word(255));

    // MODE: the selected mode completes at once and changes nothing
    switch_mode(1'b0);
    if (apb.last_wait > 4) fail($sformatf("MODE write of the selected mode waited %0d cycles", apb.last_wait));
    expect_reg(REG_MODE, 32'h4);
    expect_reg(REG_IRQ_PENDING, 32'h0);

    // A switch sets the sticky switch-done bit, which raises irq when enabled
    write_reg(REG_IRQ_ENABLE, 32'h4);
    switch_mode(1'b1);
    expect_reg(REG_MODE, 32'h3);
    expect_reg(REG_STATUS, 32'h1, 32'h1);
    expect_reg(REG_IRQ_PENDING, 32'h4, 32'h7);
    repeat (6) @(posedge pclk);
    if (irq !== 1'b1) fail("irq low with the switch-done bit pending and enabled");
    write_reg(REG_IRQ_PENDING, 32'h3);
    expect_reg(REG_IRQ_PENDING, 32'h4, 32'h7);
    write_reg(REG_IRQ_PENDING, 32'h4);
    expect_reg(REG_IRQ_PENDING, 32'h0, 32'h7);
    repeat (6) @(posedge pclk);
    if (irq !== 1'b0) fail("irq high after the pending bit was cleared");
    switch_mode(1'b1);
    expect_reg(REG_IRQ_PENDING, 32'h0, 32'h7);

    // APB reset during a switch: the switch goes on and MODE is kept
    fork
      apb.transfer(1'b1, REG_MODE, 32'h0, data, error, completed);
      begin
        repeat (2) @(posedge pclk);
        #(3.0);
        presetn = 1'b0;
        #(APB_RESET_NS);
        presetn = 1'b1;
      end
    join
    mode_red       = 1'b0;
    source.use_red = 1'b0;
    for (waited = 0; waited < 40; waited++) begin
      read_reg(REG_MODE, data);
      if (data[3:0] == 4'h4) break;
    end
    if (data[3:0] != 4'h4) fail($sformatf("MODE reads 0x%0h after presetn cut a switch to PRI", data[3:0]));

    // A reversal written during a switch waits for it, then switches back
    fork
      apb.transfer(1'b1, REG_MODE, 32'h1, data, error, completed);
      begin
        repeat (2) @(posedge pclk);
        #(3.0);
        presetn = 1'b0;
        #(APB_RESET_NS);
        presetn = 1'b1;
      end
    join
    apb.last_end = $realtime;
    access(1'b1, REG_MODE, 32'h0, data, error);
    if (error) fail("pslverr on a MODE write that waited for a switch");
    expect_reg(REG_MODE, 32'h4);

    // MODE write while the core is in reset
    rst_n = 1'b0;
    #(100.0);
    access(1'b1, REG_MODE, 32'h1, data, error);
    if (!error) fail("MODE write in core reset ended without pslverr");
    access(1'b0, REG_ID, 32'h0, data, error);
    if (!error) fail("core access in core reset ended without pslverr");
    rst_n = 1'b1;
    disturbance($realtime - 200.0, $realtime + 3000.0);
    wait_core_ready();
    expect_reg(REG_MODE, 32'h4);

    // Core reset against a waiting write
    reset_against_write();

    // A switch to a stopped reference gives up after 4096 pclk cycles with
    // the request kept, and completes once the reference runs
    red_running = 1'b0;
    #(100.0);
    access(1'b1, REG_MODE, 32'h1, data, error);
    if (!error) fail("MODE write to a stopped reference ended without pslverr");
    if (apb.last_wait < 4000) fail($sformatf("MODE write gave up after %0d cycles", apb.last_wait));
    read_reg(REG_MODE, data);
    if (data[0] !== 1'b1 || data[3] !== 1'b1) fail($sformatf("MODE reads 0x%0h while the switch waits", data[3:0]));

    // A reversal waits behind the stuck switch, gives up as well and is
    // not written
    access(1'b1, REG_MODE, 32'h0, data, error);
    if (!error) fail("MODE write behind a stuck switch ended without pslverr");
    if (apb.last_wait < 4000) fail($sformatf("MODE write behind a stuck switch gave up after %0d cycles", apb.last_wait));
    read_reg(REG_MODE, data);
    if (data[0] !== 1'b1 || data[3] !== 1'b1) fail($sformatf("MODE reads 0x%0h after the reversal gave up", data[3:0]));
    red_running = 1'b1;
    mode_red       = 1'b1;
    source.use_red = 1'b1;
    for (waited = 0; waited < 40; waited++) begin
      read_reg(REG_MODE, data);
      if (data[3:0] == 4'h3) break;
    end
    if (data[3:0] != 4'h3) fail($sformatf("MODE reads 0x%0h after the reference started", data[3:0]));
    wait_core_ready();
    expect_reg(REG_STATUS, 32'h1, 32'h1);

    // Wait states in RED
    core_wait_states();
  endtask

  // ===========================================================================
  // Run: time base and PPS
  // ===========================================================================
  // Time is checked against the bench's own count of reference time. An
  // edge at or past half a second needs half a second of simulated time, so
  // only edges well before it are sent here, and the long runs of
  // run_pps_second send one on each side of it.
  localparam longint READ_TOLERANCE = 40;

  task automatic check_time(string what, longint low_margin = READ_TOLERANCE);
    longint      expected;
    longint      measured;
    logic [31:0] seconds;
    logic [31:0] fraction;
    realtime     at;
    bit          known;

    read_reg(REG_TIME_SECONDS, seconds);
    at = (apb.last_setup + apb.last_complete) / 2.0;
    read_reg(REG_TIME_FRACTION, fraction);
    measured = longint'(seconds) * FRACTION_WRAP + longint'(fraction[27:0]);
    known    = units_at(at, expected);
    if (!known) fail($sformatf("%s: no anchor to check against", what));
    else if (measured - expected > READ_TOLERANCE || expected - measured > low_margin)
      fail($sformatf("%s: time %0d units, expected %0d", what, measured, expected));
    anchor_at.push_back(at);
    anchor_value.push_back(measured);
    anchor_red.push_back(mode_red);
  endtask

  // A PPS pulse; the fraction restarts two or three core cycles after it
  task automatic pps_pulse(real high_ns, bit check = 1'b1);
    longint  fraction_then;
    realtime edge_ns;
    longint  step;
    bit      known;

    edge_ns = $realtime;
    known   = units_at(edge_ns, fraction_then);
    pps     = 1'b1;
    #(high_ns);
    pps     = 1'b0;
    disturbance(edge_ns, edge_ns + 100.0);
    #(200.0);
    anchor_at.push_back(edge_ns + 100.0);
    anchor_value.push_back(longint'((100.0 - 2.5 * (mode_red ? red_period : pri_period)) * units_per_ns(mode_red)));
    anchor_red.push_back(mode_red);
    if (check && known) begin
      step = mode_red ? 3 : 2;
      expect_pps_fraction(fraction_then, fraction_then + 4 * step);
    end
  endtask

  task automatic expect_pps_fraction(longint low, longint high);
    logic [31:0] data;
    read_reg(REG_PPS_FRACTION, data);
    if (longint'(data[27:0]) < low - READ_TOLERANCE || longint'(data[27:0]) > high + READ_TOLERANCE)
      fail($sformatf("PPS_FRACTION %0d, expected %0d to %0d", data[27:0], low, high));
  endtask

  task automatic run_pps();
    logic [31:0] data;

    source.hold = 1'b1;
    power_on();
    anchor_time();

    // Free running in PRI
    #(150000.0);
    check_time("free running in PRI");

    // Edges well before the half second restart the fraction and count no
    // second; the shortest high time is two core cycles
    #(real'(random.range(1000, 20000)));
    pps_pulse(100.0);
    #(20000.0);
    check_time("after a PPS edge in PRI");
    #(real'(random.range(1000, 5000)));
    pps_pulse(2.0 * pri_period + 1.0);
    #(30000.0);
    check_time("after a short PPS pulse");
    expect_reg(REG_TIME_SECONDS, 32'h0);

    // Across a switch the count pauses for up to about a microsecond
    switch_mode(1'b1);
    #(40000.0);
    anchor_at.delete();
    anchor_value.delete();
    anchor_red.delete();
    disturb_from.delete();
    disturb_to.delete();
    anchor_time();
    #(100000.0);
    check_time("free running in RED");
    pps_pulse(100.0);
    #(25000.0);
    check_time("after a PPS edge in RED");

    // An edge while the core clock pauses in a switch is counted after it
    fork
      switch_mode(1'b0);
      begin
        #(60.0);
        pps = 1'b1;
        #(200.0);
        pps = 1'b0;
      end
    join
    #(10000.0);
    read_reg(REG_TIME_FRACTION, data);
    read_reg(REG_TIME_SECONDS, data);
    read_reg(REG_TIME_FRACTION, data);
    if (data[27:0] > 28'd20000) fail($sformatf("fraction %0d after a PPS edge during a switch", data[27:0]));
    expect_reg(REG_TIME_SECONDS, 32'h0);

    // A PPS that is high when the core reset ends counts as an edge
    pps = 1'b1;
    #(100.0);
    core_reset();
    wait_core_ready();
    pps = 1'b0;
    read_reg(REG_PPS_FRACTION, data);
    if (data[27:0] == 28'd0 || data[27:0] > 28'd40)
      fail($sformatf("PPS_FRACTION %0d after a reset with pps high", data[27:0]));
  endtask

  // ===========================================================================
  // Run: PPS edge at half a second
  // ===========================================================================
  // The edge comes +margin= units (100 unless given) after the fraction
  // passes half a second, and the seconds must rise only when the fraction
  // that PPS_FRACTION keeps is at least half a second. Half a second of
  // simulated time takes about ten minutes, so these runs are long runs.
  localparam longint HALF_SECOND = FRACTION_WRAP / 2;

  task automatic run_pps_second();
    longint      margin;
    longint      counted;
    realtime     edge_ns;
    logic [31:0] fraction;
    logic [31:0] seconds;

    if (!$value$plusargs("margin=%d", margin)) margin = 100;
    source.hold = 1'b1;
    red_running = 1'b0;
    power_on();
    anchor_time();

    // Free running up to just before the edge
    edge_ns = anchor_at[0] + real'(HALF_SECOND + margin - anchor_value[0]) / units_per_ns(1'b0);
    #(edge_ns - 20000.0 - $realtime);
    check_time("free running for half a second");
    expect_reg(REG_TIME_SECONDS, 32'h0);
    #(edge_ns - $realtime);
    pps_pulse(100.0);

    // The seconds follow the fraction that the edge replaced
    read_reg(REG_PPS_FRACTION, fraction);
    read_reg(REG_TIME_SECONDS, seconds);
    counted = longint'(fraction[27:0]) >= HALF_SECOND;
    note($sformatf("PPS edge %0d units from half a second replaced fraction %0d, seconds %0d",
                   margin, fraction[27:0], seconds));
    if (seconds != 32'(counted))
      fail($sformatf("seconds %0d after an edge that replaced fraction %0d", seconds, fraction[27:0]));
    if (counted != (margin >= 0))
      fail($sformatf("the edge aimed %0d units from half a second replaced fraction %0d", margin, fraction[27:0]));
    anchor_value[$] += longint'(seconds) * FRACTION_WRAP;
    #(20000.0);
    check_time("after the edge");
  endtask

  // ===========================================================================
  // Run: dumps of several samples
  // ===========================================================================
  // PRI dumps four samples and RED three, so the dump shift is 2 in PRI and 1
  // in RED, where the dump length is not a power of two. A burst is sent in
  // each mode, with a switch between them that restarts the dump counter.
  // The integral shift is raised by 2 to keep the loop's gain per dump near
  // that of one-sample dumps. Bits take 48 and 36 samples, so the run takes
  // about a minute and is a long run.
  localparam int DECIMATION_PRI     = 4;
  localparam int DECIMATION_RED     = 3;
  localparam int DECIMATION_CARRIER = 1024;

  task automatic run_decimation();
    longint first;
    beacon  pri_burst;
    beacon  red_burst;

    settings.decimation_pri = DECIMATION_PRI;
    settings.decimation_red = DECIMATION_RED;
    settings.integral_shift = 10;
    settings.start_offset   = offset_for(DECIMATION_CARRIER, 1'b0);
    source.noise_sigma      = 20.0;
    bring_up();
    release_samples(first);

    pri_burst = make_beacon(60.3, 300.0, first + 1, DECIMATION_CARRIER, 1'b1);
    launch(pri_burst);
    wait_sample(decided(first, 0));
    expect_count(REG_SEED_COUNT, 1, "SEED_COUNT after the PRI frame");
    wait_records(1, 20000.0);

    // RED after a switch, with its own start offset
    switch_mode(1'b1);
    settings.start_offset = offset_for(DECIMATION_CARRIER, 1'b1);
    write_reg(REG_START_OFFSET, 32'(settings.start_offset));
    anchor_time();
    release_samples(first);
    red_burst = make_beacon(-100.3, 300.0, first + 1, DECIMATION_CARRIER, 1'b0, 1'b1);
    launch(red_burst);
    wait_sample(decided(first, 0));
    expect_count(REG_SEED_COUNT, 2, "SEED_COUNT after the RED frame");
    wait_records(2, 30000.0);

    expect_count(REG_RECORD_COUNT, 2, "RECORD_COUNT");
    expect_count(REG_SYNC_LOSS_COUNT, 0, "SYNC_LOSS_COUNT");
    expect_count(REG_LOCK_LOSS_COUNT, 0, "LOCK_LOSS_COUNT");
    expect_count(REG_SWITCH_RELEASE_COUNT, 0, "SWITCH_RELEASE_COUNT");
    check_all_received();
  endtask

  // ===========================================================================
  // Run: full store
  // ===========================================================================
  // Pairs of bursts half the sample rate apart fill the store. Pairs take
  // turns among three sets of frequencies, so that each set comes round
  // after its ten-frame guard has expired. The run takes about 8 minutes,
  // far over the budget of the listed runs, so it is a long run.
  localparam int STORE_RECORDS = 128;

  task automatic run_store();
    int     carrier;
    longint first;
    longint start;
    real    shift;
    int     built;
    int     count;
    int     missing;
    int     sync_losses;
    int     lock_losses;

    carrier = int'(CARRIER_BITS) * samples_per_bit(1'b0);
    settings.start_offset = offset_for(carrier, 1'b0);
    settings.guard_frames = 10;
    source.noise_sigma    = 20.0;
    red_running           = 1'b0;
    bring_up();
    write_reg(REG_IRQ_ENABLE, 32'h2);
    downlink.ready_percent = 0;
    release_samples(first);

    // A pair every five frames, starting on a frame boundary
    built   = 0;
    missing = 0;
    start = first + 1;
    for (int round = 0; round < 70 && built <= STORE_RECORDS; round++) begin
      shift = 85.33 * real'(round % 3 - 1);
      launch(make_beacon(127.8 + shift, 250.0, start, carrier, 1'b0));
      launch(make_beacon(-128.2 + shift, 250.0, start, carrier, 1'b0));
      start += 5 * FRAME_SAMPLES;
      wait_sample(start - 40);
      read_counter(REG_RECORD_COUNT, built);
      if (built != 2 * (round + 1) - missing) begin
        read_counter(REG_SYNC_LOSS_COUNT, sync_losses);
        read_counter(REG_LOCK_LOSS_COUNT, lock_losses);
        fail($sformatf("%0d records after %0d pairs, %0d sync and %0d lock losses so far",
                       built, round + 1, sync_losses, lock_losses));
        missing = 2 * (round + 1) - built;
      end
    end

    // The store keeps 128 and drops the rest
    store_count(count);
    if (count != STORE_RECORDS) fail($sformatf("store holds %0d records when full", count));
    expect_count(REG_DROP_COUNT, built - STORE_RECORDS, "DROP_COUNT");
    expect_reg(REG_IRQ_PENDING, 32'h3, 32'h7);
    #(300.0);
    if (irq !== 1'b1) fail("irq low with a record dropped");
    write_reg(REG_IRQ_PENDING, 32'h2);
    expect_reg(REG_IRQ_PENDING, 32'h1, 32'h7);

    // Records built after the store filled are the ones dropped
    foreach (sent[k]) if (sent[k].number >= STORE_RECORDS) sent[k].expect_record = 1'b0;
    downlink.ready_percent = 40;
    wait_records(STORE_RECORDS, 2000.0);
    store_count(count);
    if (count != 0) fail($sformatf("store holds %0d records after draining", count));
    foreach (sent[k]) begin
      if (sent[k].number < STORE_RECORDS && !sent[k].received)
        fail($sformatf("burst %0d stored but never sent", sent[k].number));
    end
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "detect";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", pri_period)) pri_period = 8.68;
    red_period = RED_NOMINAL * RED_SKEW;
    red_high   = test == "red_timing" ? RED_HIGH : 0.5;

    random            = new(seed);
    failures          = 0;
    mode_red          = 1'b0;
    last_sequence     = -1;
    allowed_duplicate = -1;
    pri_running       = 1'b1;
    red_running       = 1'b1;
    scan_running      = 1'b0;
    rst_n             = 1'b1;
    presetn           = 1'b1;
    dl_rst_n          = 1'b1;
    pps               = 1'b0;
    default_settings();

    pri_phase           = pri_period * random.uniform();
    red_phase           = red_period * random.uniform();
    pclk_phase          = PCLK_PERIOD * random.uniform();
    dl_phase            = DL_CLK_PERIOD * random.uniform();
    source.pri_period   = pri_period;
    source.red_period   = red_period;
    case (test)
      "workload":                      source.pri_interval = WORKLOAD_INTERVAL;
      "lock", "window", "band_edges": source.pri_interval = FAST_INTERVAL;
      default:                         source.pri_interval = SHORT_INTERVAL;
    endcase
    source.red_interval = source.pri_interval;
    source.noise        = new(seed * 7919 + 1);
    downlink.random     = new(seed * 104729 + 3);
    case (test)
      "workload":   watchdog_ns = 8.0e6;
      "detect":     watchdog_ns = 14.0e6;
      "registers":  watchdog_ns = 1.0e6;
      "pps":        watchdog_ns = 1.0e6;
      "lock":       watchdog_ns = 8.0e6;
      "trace":      watchdog_ns = 6.0e6;
      "reseed":     watchdog_ns = 8.0e6;
      "red_timing": watchdog_ns = 4.0e6;
      "window":     watchdog_ns = 4.0e6;
      "band_edges": watchdog_ns = 12.0e6;
      "pps_second": watchdog_ns = 0.6e9;
      "decimation": watchdog_ns = 0.1e9;
      default:      watchdog_ns = 1.0e9;
    endcase
    clocks_ready = 1'b1;

    note($sformatf("run %0s, seed %0d, clk_pri %0.3f ns, clk_red %0.4f ns", test, seed, pri_period, red_period));
    case (test)
      "workload":   run_workload();
      "detect":     run_detect();
      "registers":  run_registers();
      "pps":        run_pps();
      "lock":       run_lock();
      "trace":      run_trace();
      "reseed":     run_reseed();
      "red_timing": run_red_timing();
      "window":     run_window();
      "band_edges": run_band_edges();
      "store":      run_store();
      "pps_second": run_pps_second();
      "decimation": run_decimation();
      default:      fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
