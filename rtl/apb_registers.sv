// =============================================================================
// apb_registers.sv    APB register file across pclk and core clock
// =============================================================================

module apb_registers
  import harebell_pkg::*;
(
  // APB side
  input  logic                      apb_clock,
  input  logic                      apb_reset_n,
  input  logic                      mode_reset_n,
  input  logic [11:0]               apb_paddr,
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,
  output logic                      irq,

  // Clock mux
  output logic                      mode_select_red,
  input  logic                      pri_open,
  input  logic                      red_open,

  // Core side
  input  logic                      core_clock,
  input  logic                      core_reset_n,
  input  logic                      core_mode_red,
  input  logic                      mode_switch,
  output config_t                   settings,
  output logic                      table_request,
  output logic                      table_twiddle,
  output logic                      table_write,
  output logic [7:0]                table_address,
  output logic [31:0]               table_write_data,
  input  logic [WINDOW_BITS-1:0]    window_read_data,
  input  logic [31:0]               twiddle_read_data,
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
  input  logic [COUNTER_BITS-1:0]   drop_count,
  input  logic                      record_dropped
);

  logic        core_request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        core_acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic        interrupt;

  apb_slave u_slave (
    .clock            (apb_clock),
    .reset_n          (apb_reset_n),
    .mode_reset_n     (mode_reset_n),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .irq              (irq),
    .mode_select_red  (mode_select_red),
    .pri_open         (pri_open),
    .red_open         (red_open),
    .core_reset_n     (core_reset_n),
    .core_request     (core_request),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_data     (request_data),
    .core_acknowledge (core_acknowledge),
    .response_data    (response_data),
    .response_error   (response_error),
    .interrupt        (interrupt)
  );

  apb_register_file u_register_file (
    .clock                (core_clock),
    .reset_n              (core_reset_n),
    .core_request         (core_request),
    .request_address      (request_address),
    .request_write        (request_write),
    .request_data         (request_data),
    .core_acknowledge     (core_acknowledge),
    .response_data        (response_data),
    .response_error       (response_error),
    .interrupt            (interrupt),
    .core_mode_red        (core_mode_red),
    .mode_switch          (mode_switch),
    .record_dropped       (record_dropped),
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
    .drop_count           (drop_count)
  );

endmodule
