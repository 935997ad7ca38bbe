// =============================================================================
// apb_register_file.sv    Core-domain registers behind the APB handshake
// =============================================================================

module apb_register_file
  import harebell_pkg::*;
(
  input  logic                      clock,
  input  logic                      reset_n,

  // Handshake with the APB slave
  input  logic                      core_request,
  input  logic [9:0]                request_address,
  input  logic                      request_write,
  input  logic [31:0]               request_data,
  output logic                      core_acknowledge,
  output logic [31:0]               response_data,
  output logic                      response_error,
  output logic                      interrupt,

  // Mode and events
  input  logic                      core_mode_red,
  input  logic                      mode_switch,
  input  logic                      record_dropped,

  // Settings and tables
  output config_t                   settings,
  output logic                      table_request,
  output logic                      table_twiddle,
  output logic                      table_write,
  output logic [7:0]                table_address,
  output logic [31:0]               table_write_data,
  input  logic [WINDOW_BITS-1:0]    window_read_data,
  input  logic [31:0]               twiddle_read_data,

  // Status from the units
  input  logic [15:0]               sweep_cycles,
  input  logic [CHANNEL_BITS:0]     active_count,
  input  logic [7:0]                store_count,
  input  logic [SECONDS_BITS-1:0]   time_seconds,
  input  logic [FRACTION_BITS-1:0]  time_fraction,
  input  logic [FRACTION_BITS-1:0]  pps_fraction,
  input  logic [COUNTER_BITS-1:0]   candidate_count,
  input  logic [COUNTER_BITS-1:0]   seed_count,
  input  logic [COUNTER_BITS-1:0]   switch_release_count,
  input  logic [COUNTER_BITS-1:0]   sync_loss_count,
  input  logic [COUNTER_BITS-1:0]   lock_loss_count,
  input  logic [COUNTER_BITS-1:0]   record_count,
  input  logic [COUNTER_BITS-1:0]   drop_count
);

  // ---------------------------------------------------------------------------
  // Register map, byte addresses
  // ---------------------------------------------------------------------------
  localparam logic [11:0] ID                   = 12'h000;
  localparam logic [11:0] CONTROL              = 12'h004;
  localparam logic [11:0] STATUS               = 12'h00C;
  localparam logic [11:0] IRQ_PENDING          = 12'h010;
  localparam logic [11:0] IRQ_ENABLE           = 12'h014;
  localparam logic [11:0] THRESHOLD            = 12'h020;
  localparam logic [11:0] TOLERANCE            = 12'h024;
  localparam logic [11:0] GUARD_FRAMES         = 12'h028;
  localparam logic [11:0] DC_SHIFT             = 12'h02C;
  localparam logic [11:0] TIMING_PRI           = 12'h030;
  localparam logic [11:0] TIMING_RED           = 12'h034;
  localparam logic [11:0] LOOP_GAIN            = 12'h038;
  localparam logic [11:0] SYNC_TIMEOUT         = 12'h03C;
  localparam logic [11:0] LOCK                 = 12'h040;
  localparam logic [11:0] START_OFFSET         = 12'h044;
  localparam logic [11:0] TIME_SECONDS         = 12'h050;
  localparam logic [11:0] TIME_FRACTION        = 12'h054;
  localparam logic [11:0] PPS_FRACTION         = 12'h058;
  localparam logic [11:0] SWEEP_CYCLES         = 12'h060;
  localparam logic [11:0] CHANNEL_COUNT        = 12'h064;
  localparam logic [11:0] CANDIDATE_COUNT      = 12'h070;
  localparam logic [11:0] SEED_COUNT           = 12'h074;
  localparam logic [11:0] SWITCH_RELEASE_COUNT = 12'h078;
  localparam logic [11:0] SYNC_LOSS_COUNT      = 12'h07C;
  localparam logic [11:0] LOCK_LOSS_COUNT      = 12'h080;
  localparam logic [11:0] RECORD_COUNT         = 12'h084;
  localparam logic [11:0] DROP_COUNT           = 12'h088;

  localparam logic [31:0] ID_VALUE = 32'h4842_5331;

  // ---------------------------------------------------------------------------
  // Register state
  // ---------------------------------------------------------------------------
  logic [31:0]                     read_value;
  logic                            mapped;
  logic                            writable;
  logic [2:0]                      irq_pending;
  logic [FRACTION_BITS-1:0]        latched_fraction;
  logic [4:0]                      timing_pri_samples;
  logic [7:0]                      timing_pri_dumps;
  logic [4:0]                      timing_red_samples;
  logic [7:0]                      timing_red_dumps;
  logic                            detector_enable;
  logic                            demod_enable;
  logic [2:0]                      irq_enable;
  logic [POWER_BITS-1:0]           threshold;
  logic [FREQUENCY_BITS-1:0]       tolerance;
  logic [7:0]                      guard_frames;
  logic [3:0]                      dc_shift;
  logic [3:0]                      proportional_shift;
  logic [3:0]                      integral_shift;
  logic [11:0]                     sync_timeout;
  logic [7:0]                      lock_loss_dumps;
  logic [15:0]                     lock_level;
  logic [FRACTION_BITS-1:0]        start_offset;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    IDLE,
    TABLE_WAIT,
    ACKNOWLEDGED
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        access;
  logic        register_write;
  logic [11:0] byte_address;
  logic        table_access;
  logic        table_busy;
  logic [1:0]  table_wait;

  // Reset to requested, and the sequence to ACKNOWLEDGED, so that after a
  // reset of this side a request held through it is not taken until it has
  // been seen to fall
  synchronizer #(.RESET_VALUE(1'b1)) u_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (core_request),
    .data_out (request_seen)
  );

  assign access         = state == IDLE && request_seen;
  assign byte_address   = {request_address, 2'b00};
  assign table_access   = request_address[9:8] == 2'b01 || request_address[9:8] == 2'b10;
  assign table_busy     = detector_enable;
  assign register_write = access && request_write && !table_access;

  // ---------------------------------------------------------------------------
  // Read decode
  // ---------------------------------------------------------------------------

  always_comb begin
    read_value = '0;
    mapped     = 1'b1;
    writable   = 1'b0;
    case (byte_address)
      ID: begin
        read_value = ID_VALUE;
      end
      CONTROL: begin
        read_value = {30'd0, demod_enable, detector_enable};
        writable   = 1'b1;
      end
      STATUS: begin
        read_value = {8'd0, store_count, 8'(active_count), 7'd0, core_mode_red};
      end
      IRQ_PENDING: begin
        read_value = {29'd0, irq_pending};
        writable   = 1'b1;
      end
      IRQ_ENABLE: begin
        read_value = {29'd0, irq_enable};
        writable   = 1'b1;
      end
      THRESHOLD: begin
        read_value = 32'(threshold);
        writable   = 1'b1;
      end
      TOLERANCE: begin
        read_value = 32'(tolerance);
        writable   = 1'b1;
      end
      GUARD_FRAMES: begin
        read_value = 32'(guard_frames);
        writable   = 1'b1;
      end
      DC_SHIFT: begin
        read_value = 32'(dc_shift);
        writable   = 1'b1;
      end
      TIMING_PRI: begin
        read_value = {16'd0, timing_pri_dumps, 3'd0, timing_pri_samples};
        writable   = 1'b1;
      end
      TIMING_RED: begin
        read_value = {16'd0, timing_red_dumps, 3'd0, timing_red_samples};
        writable   = 1'b1;
      end
      LOOP_GAIN: begin
        read_value = {20'd0, integral_shift, 4'd0, proportional_shift};
        writable   = 1'b1;
      end
      SYNC_TIMEOUT: begin
        read_value = 32'(sync_timeout);
        writable   = 1'b1;
      end
      LOCK: begin
        read_value = {lock_level, 8'd0, lock_loss_dumps};
        writable   = 1'b1;
      end
      START_OFFSET: begin
        read_value = 32'(start_offset);
        writable   = 1'b1;
      end
      TIME_SECONDS: begin
        read_value = 32'(time_seconds);
      end
      TIME_FRACTION: begin
        read_value = 32'(latched_fraction);
      end
      PPS_FRACTION: begin
        read_value = 32'(pps_fraction);
      end
      SWEEP_CYCLES: begin
        read_value = 32'(sweep_cycles);
      end
      CHANNEL_COUNT: begin
        read_value = 32'(CHANNELS);
      end
      CANDIDATE_COUNT: begin
        read_value = 32'(candidate_count);
      end
      SEED_COUNT: begin
        read_value = 32'(seed_count);
      end
      SWITCH_RELEASE_COUNT: begin
        read_value = 32'(switch_release_count);
      end
      SYNC_LOSS_COUNT: begin
        read_value = 32'(sync_loss_count);
      end
      LOCK_LOSS_COUNT: begin
        read_value = 32'(lock_loss_count);
      end
      RECORD_COUNT: begin
        read_value = 32'(record_count);
      end
      DROP_COUNT: begin
        read_value = 32'(drop_count);
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state            <= ACKNOWLEDGED;
      core_acknowledge <= 1'b0;
      table_request    <= 1'b0;
      table_twiddle    <= 1'b0;
      table_write      <= 1'b0;
      table_address    <= '0;
      table_write_data <= '0;
      table_wait       <= '0;
    end else begin
      table_request <= 1'b0;
      case (state)
        IDLE: begin
          if (access && table_access && !table_busy) begin
            table_request    <= 1'b1;
            table_twiddle    <= request_address[9];
            table_write      <= request_write;
            table_address    <= request_address[7:0];
            table_write_data <= request_data;
            table_wait       <= '0;
            if (request_write) begin
              core_acknowledge <= 1'b1;
              state            <= ACKNOWLEDGED;
            end else begin
              state <= TABLE_WAIT;
            end
          end else if (access) begin
            core_acknowledge <= 1'b1;
            state            <= ACKNOWLEDGED;
          end
        end
        TABLE_WAIT: begin
          // Table read data is valid from the third cycle after the request
          table_wait <= table_wait + 2'd1;
          if (table_wait == 2'd3) begin
            core_acknowledge <= 1'b1;
            state            <= ACKNOWLEDGED;
          end
        end
        ACKNOWLEDGED: begin
          if (!request_seen) begin
            core_acknowledge <= 1'b0;
            state            <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Response words
  // The data has no reset, so that rst_n never changes a word that the APB
  // side may be taking in the two cycles its acknowledge synchroniser lags.
  // rst_n sets the error flag instead, so that an access the APB side
  // completes after the core reset has begun ends with an error.
  always_ff @(posedge clock) begin
    if (access && table_access && !table_busy) begin
      response_data <= '0;
    end else if (access) begin
      response_data <= request_write ? 32'd0 : read_value;
    end else if (state == TABLE_WAIT && table_wait == 2'd3) begin
      if (table_twiddle) begin
        response_data <= twiddle_read_data;
      end else begin
        response_data <= 32'(window_read_data);
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      response_error <= 1'b1;
    end else if (access) begin
      response_error <= table_access ? table_busy : !mapped || (request_write && !writable);
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      detector_enable    <= 1'b0;
      demod_enable       <= 1'b0;
      irq_enable         <= 3'd0;
      threshold          <= 16'h0200;
      tolerance          <= 20'h01000;
      guard_frames       <= 8'd32;
      dc_shift           <= 4'd10;
      timing_pri_samples          <= 5'd16;
      timing_pri_dumps            <= 8'd20;
      timing_red_samples          <= 5'd16;
      timing_red_dumps            <= 8'd15;
      proportional_shift <= 4'd3;
      integral_shift     <= 4'd14;
      sync_timeout       <= 12'd288;
      lock_loss_dumps    <= 8'd64;
      lock_level         <= 16'h0020;
      start_offset       <= 28'd50_688_000;
    end else if (register_write) begin
      case (byte_address)
        CONTROL: begin
          detector_enable <= request_data[0];
          demod_enable    <= request_data[1];
        end
        IRQ_ENABLE: begin
          irq_enable <= request_data[2:0];
        end
        THRESHOLD: begin
          threshold <= request_data[15:0];
        end
        TOLERANCE: begin
          tolerance <= request_data[19:0];
        end
        GUARD_FRAMES: begin
          guard_frames <= request_data[7:0];
        end
        DC_SHIFT: begin
          dc_shift <= request_data[3:0];
        end
        TIMING_PRI: begin
          timing_pri_samples <= request_data[4:0];
          timing_pri_dumps   <= request_data[15:8];
        end
        TIMING_RED: begin
          timing_red_samples <= request_data[4:0];
          timing_red_dumps   <= request_data[15:8];
        end
        LOOP_GAIN: begin
          proportional_shift <= request_data[3:0];
          integral_shift     <= request_data[11:8];
        end
        SYNC_TIMEOUT: begin
          sync_timeout <= request_data[11:0];
        end
        LOCK: begin
          lock_loss_dumps <= request_data[7:0];
          lock_level      <= request_data[31:16];
        end
        START_OFFSET: begin
          start_offset <= request_data[27:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Rate settings follow the core's view of the mode in the same cycle
  assign settings.detector_enable    = detector_enable;
  assign settings.demod_enable       = demod_enable;
  assign settings.irq_enable         = irq_enable;
  assign settings.threshold          = threshold;
  assign settings.tolerance          = tolerance;
  assign settings.guard_frames       = guard_frames;
  assign settings.dc_shift           = dc_shift;
  assign settings.decimation         = core_mode_red ? timing_red_samples : timing_pri_samples;
  assign settings.half_bit_dumps     = core_mode_red ? timing_red_dumps : timing_pri_dumps;
  assign settings.proportional_shift = proportional_shift;
  assign settings.integral_shift     = integral_shift;
  assign settings.sync_timeout       = sync_timeout;
  assign settings.lock_loss_dumps    = lock_loss_dumps;
  assign settings.lock_level         = lock_level;
  assign settings.start_offset       = start_offset;

  // ---------------------------------------------------------------------------
  // Time fraction latch
  // ---------------------------------------------------------------------------
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      latched_fraction <= '0;
    end else if (access && !request_write && byte_address == TIME_SECONDS) begin
      latched_fraction <= time_fraction;
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------
  logic dropped_pending;
  logic switch_pending;
  logic clear_pending;

  assign clear_pending = register_write && byte_address == IRQ_PENDING;
  assign irq_pending   = {switch_pending, dropped_pending, store_count != 8'd0};

  // A set in the same cycle as a clear wins
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      dropped_pending <= 1'b0;
      switch_pending  <= 1'b0;
    end else begin
      dropped_pending <= record_dropped || (dropped_pending && !(clear_pending && request_data[1]));
      switch_pending  <= mode_switch || (switch_pending && !(clear_pending && request_data[2]));
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      interrupt <= 1'b0;
    end else begin
      interrupt <= |(irq_pending & irq_enable);
    end
  end

endmodule
