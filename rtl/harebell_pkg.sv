// =============================================================================
// harebell_pkg.sv    Sizes, formats and configuration types
// =============================================================================

package harebell_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  localparam int CHANNELS           = 32;
  localparam int CHANNEL_BITS       = 6;
  localparam int SAMPLE_BITS        = 12;
  localparam int WINDOW_BITS        = 16;
  localparam int FFT_BITS           = 16;
  localparam int BIN_BITS           = 9;
  localparam int POWER_BITS         = 16;
  localparam int FREQUENCY_BITS     = 20;
  localparam int SECONDS_BITS       = 32;
  localparam int FRACTION_BITS      = 28;
  localparam int COUNTER_BITS       = 16;

  // Time base counts 1/230.4 MHz units
  localparam int unsigned FRACTION_WRAP = 32'd230_400_000;
  localparam int unsigned FRACTION_HALF = 32'd115_200_000;
  localparam int unsigned STEP_PRI      = 2;
  localparam int unsigned STEP_RED      = 3;

  // A seed word is the candidate bin scaled to NCO units
  localparam int SEED_SHIFT = FREQUENCY_BITS - BIN_BITS;

  // ---------------------------------------------------------------------------
  // Configuration registers, core domain
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                        detector_enable;
    logic                        demod_enable;
    logic [2:0]                  irq_enable;
    logic [POWER_BITS-1:0]       threshold;
    logic [FREQUENCY_BITS-1:0]   tolerance;
    logic [7:0]                  guard_frames;
    logic [3:0]                  dc_shift;
    logic [4:0]                  decimation;
    logic [7:0]                  half_bit_dumps;
    logic [3:0]                  proportional_shift;
    logic [3:0]                  integral_shift;
    logic [11:0]                 sync_timeout;
    logic [7:0]                  lock_loss_dumps;
    logic [15:0]                 lock_level;
    logic [FRACTION_BITS-1:0]    start_offset;
  } config_t;

endpackage
