// =============================================================================
// reset_control.sv    Reset synchronisers for every clock domain
// =============================================================================

module reset_control (
  input  logic rst_n,
  input  logic presetn,
  input  logic dl_rst_n,
  input  logic scan_mode,
  input  logic core_clock,
  input  logic pri_clock,
  input  logic red_clock,
  input  logic apb_clock,
  input  logic downlink_clock,
  output logic core_reset_n,
  output logic pri_reset_n,
  output logic red_reset_n,
  output logic apb_reset_n,
  output logic downlink_reset_n,
  output logic mode_reset_n
);

  // ---------------------------------------------------------------------------
  // Core and reference domains
  // ---------------------------------------------------------------------------
  reset_synchronizer u_core_reset (
    .clock       (core_clock),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  reset_synchronizer u_pri_reset (
    .clock       (pri_clock),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (pri_reset_n)
  );

  reset_synchronizer u_red_reset (
    .clock       (red_clock),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (red_reset_n)
  );

  // ---------------------------------------------------------------------------
  // APB domain and the kept mode
  // ---------------------------------------------------------------------------
  logic power_on_n;

  reset_synchronizer u_apb_reset (
    .clock       (apb_clock),
    .reset_in_n  (presetn),
    .scan_mode   (scan_mode),
    .reset_out_n (apb_reset_n)
  );

  // MODE is reset only while both resets are low, so that a reset of one
  // domain alone never switches the core clock
  assign power_on_n = rst_n || presetn;

  reset_synchronizer u_mode_reset (
    .clock       (apb_clock),
    .reset_in_n  (power_on_n),
    .scan_mode   (scan_mode),
    .reset_out_n (mode_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Downlink domain
  // ---------------------------------------------------------------------------
  logic downlink_in_n;

  // The downlink domain is the read side of the record FIFO, which resets
  // with the core. Taking core_reset_n holds it until the core is out too.
  assign downlink_in_n = dl_rst_n && core_reset_n;

  reset_synchronizer u_downlink_reset (
    .clock       (downlink_clock),
    .reset_in_n  (downlink_in_n),
    .scan_mode   (scan_mode),
    .reset_out_n (downlink_reset_n)
  );

endmodule
