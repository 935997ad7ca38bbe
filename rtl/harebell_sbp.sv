// =============================================================================
// harebell_sbp.sv    Distress-beacon processor top level
// =============================================================================

module harebell_sbp
  import harebell_pkg::*;
(
  // West: samples
  input  logic [SAMPLE_BITS-1:0] smp_i,
  input  logic [SAMPLE_BITS-1:0] smp_q,
  input  logic                   smp_valid,

  // North: references, core reset and APB
  input  logic                   clk_pri,
  input  logic                   clk_red,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,
  input  logic [11:0]            apb_paddr,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // East: downlink
  input  logic                   dl_clk,
  input  logic                   dl_rst_n,
  output logic [31:0]            dl_data,
  output logic                   dl_valid,
  output logic                   dl_last,
  input  logic                   dl_ready,

  // South: scan, PPS and interrupt
  input  logic                   scan_clk,
  input  logic                   scan_mode,
  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out,
  input  logic                   pps,
  output logic                   irq
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic core_clock;
  logic pri_clock;
  logic red_clock;
  logic apb_clock;
  logic downlink_clock;
  logic core_reset_n;
  logic pri_reset_n;
  logic red_reset_n;
  logic apb_reset_n;
  logic downlink_reset_n;
  logic mode_reset_n;
  logic mode_select_red;
  logic pri_open;
  logic red_open;
  logic core_mode_red;
  logic mode_switch;

  // Chains are stitched in the layout flow
  assign scan_out = 8'd0;

  reset_control u_reset (
    .rst_n            (rst_n),
    .presetn          (presetn),
    .dl_rst_n         (dl_rst_n),
    .scan_mode        (scan_mode),
    .core_clock       (core_clock),
    .pri_clock        (pri_clock),
    .red_clock        (red_clock),
    .apb_clock        (apb_clock),
    .downlink_clock   (downlink_clock),
    .core_reset_n     (core_reset_n),
    .pri_reset_n      (pri_reset_n),
    .red_reset_n      (red_reset_n),
    .apb_reset_n      (apb_reset_n),
    .downlink_reset_n (downlink_reset_n),
    .mode_reset_n     (mode_reset_n)
  );

  clock_control u_clock (
    .clk_pri         (clk_pri),
    .clk_red         (clk_red),
    .pclk            (pclk),
    .dl_clk          (dl_clk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .pri_reset_n     (pri_reset_n),
    .red_reset_n     (red_reset_n),
    .core_reset_n    (core_reset_n),
    .mode_select_red (mode_select_red),
    .core_clock      (core_clock),
    .pri_clock       (pri_clock),
    .red_clock       (red_clock),
    .apb_clock       (apb_clock),
    .downlink_clock  (downlink_clock),
    .pri_open        (pri_open),
    .red_open        (red_open),
    .core_mode_red   (core_mode_red),
    .mode_switch     (mode_switch)
  );

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------
  config_t                    settings;
  logic                       table_request;
  logic                       table_twiddle;
  logic                       table_write;
  logic [7:0]                 table_address;
  logic [31:0]                table_write_data;
  logic [WINDOW_BITS-1:0]     window_read_data;
  logic [31:0]                twiddle_read_data;
  logic [15:0]                sweep_cycles;
  logic [CHANNEL_BITS:0]      active_count;
  logic [7:0]                 store_count;
  logic [SECONDS_BITS-1:0]    time_seconds;
  logic [FRACTION_BITS-1:0]   time_fraction;
  logic [FRACTION_BITS-1:0]   pps_fraction;
  logic [COUNTER_BITS-1:0]    candidate_count;
  logic [COUNTER_BITS-1:0]    seed_count;
  logic [COUNTER_BITS-1:0]    switch_release_count;
  logic [COUNTER_BITS-1:0]    sync_loss_count;
  logic [COUNTER_BITS-1:0]    lock_loss_count;
  logic [COUNTER_BITS-1:0]    record_count;
  logic [COUNTER_BITS-1:0]    drop_count;
  logic                       record_dropped;

  apb_registers u_apb (
    .apb_clock            (apb_clock),
    .apb_reset_n          (apb_reset_n),
    .mode_reset_n         (mode_reset_n),
    .apb_paddr            (apb_paddr),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .irq                  (irq),
    .mode_select_red      (mode_select_red),
    .pri_open             (pri_open),
    .red_open             (red_open),
    .core_clock           (core_clock),
    .core_reset_n         (core_reset_n),
    .core_mode_red        (core_mode_red),
    .mode_switch          (mode_switch),
    .settings             (settings),
    .table_request        (table_request),
    .table_twiddle        (table_twiddle),
    .table_write          (table_write),
    .table_address        (table_address),
    .table_write_data     (table_write_data),
    .window_read_data     (window_read_data),
    .twiddle_read_data    (twiddle_read_data),
    .sweep_cycles         (sweep_cycles),
    .active_count         (active_count),
    .store_count          (store_count),
    .time_seconds         (time_seconds),
    .time_fraction        (time_fraction),
    .pps_fraction         (pps_fraction),
    .candidate_count      (candidate_count),
    .seed_count           (seed_count),
    .switch_release_count (switch_release_count),
    .sync_loss_count      (sync_loss_count),
    .lock_loss_count      (lock_loss_count),
    .record_count         (record_count),
    .drop_count           (drop_count),
    .record_dropped       (record_dropped)
  );

  // ---------------------------------------------------------------------------
  // Sample front end
  // ---------------------------------------------------------------------------
  logic                   sample_valid;
  logic [SAMPLE_BITS-1:0] sample_i;
  logic [SAMPLE_BITS-1:0] sample_q;
  logic                   window_valid;
  logic [FFT_BITS-1:0]    window_i;
  logic [FFT_BITS-1:0]    window_q;
  logic [BIN_BITS-1:0]    window_index;
  logic                   frame_restart;

  sample_front_end u_front_end (
    .clock            (core_clock),
    .reset_n          (core_reset_n),
    .scan_en          (scan_en),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .smp_valid        (smp_valid),
    .dc_shift         (settings.dc_shift),
    .frame_restart    (frame_restart),
    .table_request    (table_request),
    .table_twiddle    (table_twiddle),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data[WINDOW_BITS-1:0]),
    .window_read_data (window_read_data),
    .sample_valid     (sample_valid),
    .sample_i         (sample_i),
    .sample_q         (sample_q),
    .window_valid     (window_valid),
    .window_i         (window_i),
    .window_q         (window_q),
    .window_index     (window_index)
  );

  // ---------------------------------------------------------------------------
  // FFT detector
  // ---------------------------------------------------------------------------
  logic                  candidate_valid;
  logic                  candidate_ready;
  logic [BIN_BITS-1:0]   candidate_bin;
  logic [POWER_BITS-1:0] candidate_power;
  logic                  frame_done;

  fft_detector u_fft (
    .clock             (core_clock),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .detector_enable   (settings.detector_enable),
    .threshold         (settings.threshold),
    .mode_switch       (mode_switch),
    .window_valid      (window_valid),
    .window_i          (window_i),
    .window_q          (window_q),
    .window_index      (window_index),
    .frame_restart     (frame_restart),
    .table_request     (table_request),
    .table_twiddle     (table_twiddle),
    .table_write       (table_write),
    .table_address     (table_address),
    .table_write_data  (table_write_data),
    .twiddle_read_data (twiddle_read_data),
    .candidate_valid   (candidate_valid),
    .candidate_ready   (candidate_ready),
    .candidate_bin     (candidate_bin),
    .candidate_power   (candidate_power),
    .frame_done        (frame_done),
    .candidate_count   (candidate_count)
  );

  // ---------------------------------------------------------------------------
  // Channel allocator
  // ---------------------------------------------------------------------------
  logic [CHANNEL_BITS-1:0]   issue_channel;
  logic                      issue_active;
  logic                      issue_seed_pending;
  logic [FREQUENCY_BITS-1:0] issue_frequency;
  logic                      writeback_valid;
  logic [CHANNEL_BITS-1:0]   writeback_channel;
  logic [FREQUENCY_BITS-1:0] writeback_frequency;
  logic                      seed_done_valid;
  logic [CHANNEL_BITS-1:0]   seed_done_channel;
  logic                      release_valid;
  logic [CHANNEL_BITS-1:0]   release_channel;
  logic                      pending_valid;
  logic [CHANNEL_BITS-1:0]   pending_channel;
  logic                      record_release_valid;
  logic [CHANNEL_BITS-1:0]   record_release_channel;
  logic [CHANNELS-1:0]       record_pending;

  channel_allocator u_alloc (
    .clock                  (core_clock),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),
    .demod_enable           (settings.demod_enable),
    .tolerance              (settings.tolerance),
    .guard_frames           (settings.guard_frames),
    .mode_switch            (mode_switch),
    .frame_done             (frame_done),
    .candidate_valid        (candidate_valid),
    .candidate_ready        (candidate_ready),
    .candidate_bin          (candidate_bin),
    .candidate_power        (candidate_power),
    .issue_channel          (issue_channel),
    .issue_active           (issue_active),
    .issue_seed_pending     (issue_seed_pending),
    .issue_frequency        (issue_frequency),
    .writeback_valid        (writeback_valid),
    .writeback_channel      (writeback_channel),
    .writeback_frequency    (writeback_frequency),
    .seed_done_valid        (seed_done_valid),
    .seed_done_channel      (seed_done_channel),
    .release_valid          (release_valid),
    .release_channel        (release_channel),
    .pending_valid          (pending_valid),
    .pending_channel        (pending_channel),
    .record_release_valid   (record_release_valid),
    .record_release_channel (record_release_channel),
    .record_pending         (record_pending),
    .active_count           (active_count),
    .seed_count             (seed_count),
    .switch_release_count   (switch_release_count)
  );

  // ---------------------------------------------------------------------------
  // Demodulator engine
  // ---------------------------------------------------------------------------
  logic                    message_request;
  logic [7:0]              message_address;
  logic                    message_grant;
  logic                    message_read_valid;
  logic [63:0]             message_read_data;

  demodulator u_demod (
    .clock               (core_clock),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .settings            (settings),
    .core_mode_red       (core_mode_red),
    .mode_switch         (mode_switch),
    .time_seconds        (time_seconds),
    .time_fraction       (time_fraction),
    .sample_valid        (sample_valid),
    .sample_i            (sample_i),
    .sample_q            (sample_q),
    .issue_channel       (issue_channel),
    .issue_active        (issue_active),
    .issue_seed_pending  (issue_seed_pending),
    .issue_frequency     (issue_frequency),
    .writeback_valid     (writeback_valid),
    .writeback_channel   (writeback_channel),
    .writeback_frequency (writeback_frequency),
    .seed_done_valid     (seed_done_valid),
    .seed_done_channel   (seed_done_channel),
    .release_valid       (release_valid),
    .release_channel     (release_channel),
    .pending_valid       (pending_valid),
    .pending_channel     (pending_channel),
    .message_request     (message_request),
    .message_address     (message_address),
    .message_grant       (message_grant),
    .message_read_valid  (message_read_valid),
    .message_read_data   (message_read_data),
    .sweep_cycles        (sweep_cycles),
    .sync_loss_count     (sync_loss_count),
    .lock_loss_count     (lock_loss_count)
  );

  // ---------------------------------------------------------------------------
  // Timestamp and record
  // ---------------------------------------------------------------------------
  logic        store_write_valid;
  logic        store_write_ready;
  logic [63:0] store_write_data;
  logic        store_write_last;

  record_builder u_record (
    .clock                  (core_clock),
    .reset_n                (core_reset_n),
    .scan_en                (scan_en),
    .pps                    (pps),
    .core_mode_red          (core_mode_red),
    .record_pending         (record_pending),
    .message_request        (message_request),
    .message_address        (message_address),
    .message_grant          (message_grant),
    .message_read_valid     (message_read_valid),
    .message_read_data      (message_read_data),
    .record_release_valid   (record_release_valid),
    .record_release_channel (record_release_channel),
    .store_write_valid      (store_write_valid),
    .store_write_ready      (store_write_ready),
    .store_write_data       (store_write_data),
    .store_write_last       (store_write_last),
    .time_seconds           (time_seconds),
    .time_fraction          (time_fraction),
    .pps_fraction           (pps_fraction),
    .record_count           (record_count)
  );

  // ---------------------------------------------------------------------------
  // Record store and downlink
  // ---------------------------------------------------------------------------
  record_store u_store (
    .core_clock        (core_clock),
    .core_reset_n      (core_reset_n),
    .downlink_clock    (downlink_clock),
    .downlink_reset_n  (downlink_reset_n),
    .scan_en           (scan_en),
    .store_write_valid (store_write_valid),
    .store_write_ready (store_write_ready),
    .store_write_data  (store_write_data),
    .store_write_last  (store_write_last),
    .dl_data           (dl_data),
    .dl_valid          (dl_valid),
    .dl_last           (dl_last),
    .dl_ready          (dl_ready),
    .store_count       (store_count),
    .drop_count        (drop_count),
    .record_dropped    (record_dropped)
  );

endmodule
