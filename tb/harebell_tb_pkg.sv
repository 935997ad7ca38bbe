// =============================================================================
// harebell_tb_pkg.sv    Testbench types, tables and beacon model
// =============================================================================

`timescale 1ns / 1ps

package harebell_tb_pkg;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [11:0] REG_ID                   = 12'h000;
  localparam logic [11:0] REG_CONTROL              = 12'h004;
  localparam logic [11:0] REG_MODE                 = 12'h008;
  localparam logic [11:0] REG_STATUS               = 12'h00C;
  localparam logic [11:0] REG_IRQ_PENDING          = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE           = 12'h014;
  localparam logic [11:0] REG_THRESHOLD            = 12'h020;
  localparam logic [11:0] REG_TOLERANCE            = 12'h024;
  localparam logic [11:0] REG_GUARD_FRAMES         = 12'h028;
  localparam logic [11:0] REG_DC_SHIFT             = 12'h02C;
  localparam logic [11:0] REG_TIMING_PRI           = 12'h030;
  localparam logic [11:0] REG_TIMING_RED           = 12'h034;
  localparam logic [11:0] REG_LOOP_GAIN            = 12'h038;
  localparam logic [11:0] REG_SYNC_TIMEOUT         = 12'h03C;
  localparam logic [11:0] REG_LOCK                 = 12'h040;
  localparam logic [11:0] REG_START_OFFSET         = 12'h044;
  localparam logic [11:0] REG_TIME_SECONDS         = 12'h050;
  localparam logic [11:0] REG_TIME_FRACTION        = 12'h054;
  localparam logic [11:0] REG_PPS_FRACTION         = 12'h058;
  localparam logic [11:0] REG_SWEEP_CYCLES         = 12'h060;
  localparam logic [11:0] REG_CHANNELS             = 12'h064;
  localparam logic [11:0] REG_CANDIDATE_COUNT      = 12'h070;
  localparam logic [11:0] REG_SEED_COUNT           = 12'h074;
  localparam logic [11:0] REG_SWITCH_RELEASE_COUNT = 12'h078;
  localparam logic [11:0] REG_SYNC_LOSS_COUNT      = 12'h07C;
  localparam logic [11:0] REG_LOCK_LOSS_COUNT      = 12'h080;
  localparam logic [11:0] REG_RECORD_COUNT         = 12'h084;
  localparam logic [11:0] REG_DROP_COUNT           = 12'h088;
  localparam logic [11:0] REG_WINDOW               = 12'h400;
  localparam logic [11:0] REG_TWIDDLE              = 12'h800;

  localparam logic [31:0] ID_VALUE = 32'h4842_5331;

  // ---------------------------------------------------------------------------
  // Beacon format and time base
  // ---------------------------------------------------------------------------
  localparam logic [8:0]  FRAME_SYNC_NORMAL    = 9'b000101111;
  localparam logic [8:0]  FRAME_SYNC_SELF_TEST = 9'b011010000;
  localparam real         MODULATION_RAD       = 1.1;
  localparam int          SHORT_BITS           = 112;
  localparam int          LONG_BITS            = 144;
  localparam int          PREAMBLE_BITS        = 24;
  localparam real         CARRIER_BITS         = 64.0;
  localparam longint      FRACTION_WRAP        = 64'd230_400_000;
  localparam int          FRAME_SAMPLES        = 512;
  localparam real         TWO_PI               = 6.283185307179586;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  // The bench keeps its own generator so that a run repeats exactly from its
  // seed whatever the simulator does with $urandom.
  class random_source;
    logic [63:0] state;
    bit          spare_valid;
    real         spare;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0) state = 64'h1;
      spare_valid = 0;
      repeat (4) void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    // Uniform in [0, 1)
    function real uniform();
      logic [63:0] value;
      value = next();
      return real'(value[52:0]) / 9007199254740992.0;
    endfunction

    // Integer in [low, high]
    function int range(int low, int high);
      logic [63:0] value;
      value = next();
      return low + int'(value[31:0] % (high - low + 1));
    endfunction

    function bit coin(real probability);
      return uniform() < probability;
    endfunction

    // Standard normal, Box-Muller
    function real gaussian();
      real u1;
      real u2;
      real radius;
      if (spare_valid) begin
        spare_valid = 0;
        return spare;
      end
      u1 = uniform();
      if (u1 < 1.0e-300) u1 = 1.0e-300;
      u2 = uniform();
      radius = $sqrt(-2.0 * $ln(u1));
      spare = radius * $sin(TWO_PI * u2);
      spare_valid = 1;
      return radius * $cos(TWO_PI * u2);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Detector tables
  // ---------------------------------------------------------------------------
  function automatic int round_half_up(real value);
    return int'($floor(value + 0.5));
  endfunction

  // Symmetric Hann, first half only
  function automatic logic [15:0] window_coefficient(int n);
    return 16'(round_half_up(65535.0 * 0.5 * (1.0 - $cos(TWO_PI * n / 511.0))));
  endfunction

  // cos and -sin of 2 pi k / 512 in Q1.15, cos(0) clipped to 32767
  function automatic logic [31:0] twiddle_word(int k);
    int cosine;
    int minus_sine;
    cosine     = round_half_up(32768.0 * $cos(TWO_PI * k / 512.0));
    minus_sine = round_half_up(-32768.0 * $sin(TWO_PI * k / 512.0));
    if (cosine > 32767) cosine = 32767;
    if (minus_sine < -32768) minus_sine = -32768;
    return {cosine[15:0], minus_sine[15:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Beacon
  // ---------------------------------------------------------------------------
  class beacon;
    int          number;
    real         start_ns;
    real         carrier_ns;
    real         bit_ns;
    real         stop_ns;
    real         frequency_hz;
    real         amplitude;
    real         phase;
    bit          modulated;
    bit          long_message;
    bit          self_test;
    bit [144:1]  message;

    // Expected outcome
    bit          expect_record;
    bit          seeded_red;
    bit          received;
    longint      start_offset;
    longint      recorded_start;

    function new(int number_in);
      number        = number_in;
      modulated     = 1;
      expect_record = 1;
      received      = 0;
      phase         = 0.0;
      stop_ns       = 1.0e18;
    endfunction

    function int bits();
      return long_message ? LONG_BITS : SHORT_BITS;
    endfunction

    // Fill in the bit-sync ones, frame sync, format flag and random data
    function void compose(random_source random);
      logic [8:0] sync_word;
      message = '0;
      for (int n = 1; n <= 15; n++) message[n] = 1'b1;
      sync_word = self_test ? FRAME_SYNC_SELF_TEST : FRAME_SYNC_NORMAL;
      for (int n = 0; n < 9; n++) message[16 + n] = sync_word[8 - n];
      message[25] = long_message;
      for (int n = 26; n <= bits(); n++) message[n] = random.coin(0.5);
    endfunction

    function real end_ns();
      if (!modulated) return stop_ns;
      return start_ns + carrier_ns + bits() * bit_ns;
    endfunction

    // Time at which the frame-sync word has been sent
    function real frame_sync_ns();
      return start_ns + carrier_ns + PREAMBLE_BITS * bit_ns;
    endfunction

    function bit on_air(real time_ns);
      return time_ns >= start_ns && time_ns < end_ns() && time_ns < stop_ns;
    endfunction

    // Phase modulation at a time on air, biphase-L with a one sent high first
    function real modulation(real time_ns);
      real offset;
      int  index;
      bit  first_half;
      if (!modulated) return 0.0;
      offset = time_ns - start_ns - carrier_ns;
      if (offset < 0.0) return 0.0;
      index = int'($floor(offset / bit_ns));
      if (index >= bits()) return 0.0;
      first_half = (offset - index * bit_ns) < 0.5 * bit_ns;
      return (message[index + 1] ~^ first_half) ? MODULATION_RAD : -MODULATION_RAD;
    endfunction

    // Message bits 25 to 144 as they appear in beats 1 to 4
    function logic [127:0] payload();
      logic [127:0] value;
      value = '0;
      for (int n = 25; n <= bits(); n++) value[127 - (n - 25)] = message[n];
      return value;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Record
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [31:0] beat7;
    logic [31:0] beat6;
    logic [31:0] beat5;
    logic [31:0] beat4;
    logic [31:0] beat3;
    logic [31:0] beat2;
    logic [31:0] beat1;
    logic [31:0] beat0;
  } record_t;

  function automatic logic [127:0] record_payload(record_t record);
    return {record.beat1, record.beat2, record.beat3, record.beat4};
  endfunction

  function automatic int signed record_frequency(record_t record);
    return int'($signed(record.beat7[31:12]));
  endfunction

endpackage
