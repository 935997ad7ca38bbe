// =============================================================================
// handshake_tb.sv    Register handshake under a reset of one side
// =============================================================================

`timescale 1ns/1ps

module handshake_tb;

  localparam real PCLK_PERIOD   = 25.0;
  localparam real CORE_PERIOD   = 8.68;
  localparam real DRIVE_DELAY   = 2.0;
  localparam real CROSSING_SKEW = 1.0;
  localparam int  ACCESS_LIMIT  = 64;
  localparam int  SETTLE_CYCLES = 10;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [11:0] ID           = 12'h000;
  localparam logic [11:0] CONTROL      = 12'h004;
  localparam logic [11:0] IRQ_ENABLE   = 12'h014;
  localparam logic [11:0] THRESHOLD    = 12'h020;
  localparam logic [11:0] TOLERANCE    = 12'h024;
  localparam logic [11:0] GUARD_FRAMES = 12'h028;
  localparam logic [11:0] DC_SHIFT     = 12'h02C;
  localparam logic [11:0] TIMING_PRI   = 12'h030;
  localparam logic [11:0] TIMING_RED   = 12'h034;
  localparam logic [11:0] LOOP_GAIN    = 12'h038;
  localparam logic [11:0] SYNC_TIMEOUT = 12'h03C;
  localparam logic [11:0] LOCK         = 12'h040;
  localparam logic [11:0] START_OFFSET = 12'h044;

  localparam logic [31:0] ID_VALUE           = 32'h4842_5331;
  localparam logic [31:0] THRESHOLD_RESET    = 32'h0000_0200;
  localparam logic [31:0] START_OFFSET_RESET = 32'd50_688_000;
  localparam logic [31:0] START_OFFSET_NEW   = 32'h0300_0000;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic pclk     = 1'b0;
  logic core_clk = 1'b0;
  logic rst_n    = 1'b1;
  logic presetn  = 1'b1;
  logic core_reset_n;
  logic apb_reset_n;
  logic mode_reset_n;

  always #(PCLK_PERIOD / 2) pclk = !pclk;

  initial begin
    #3.1;
    forever #(CORE_PERIOD / 2) core_clk = !core_clk;
  end

  reset_control u_reset (
    .rst_n            (rst_n),
    .presetn          (presetn),
    .dl_rst_n         (1'b1),
    .scan_mode        (1'b0),
    .core_clock       (core_clk),
    .pri_clock        (core_clk),
    .red_clock        (1'b0),
    .apb_clock        (pclk),
    .downlink_clock   (1'b0),
    .core_reset_n     (core_reset_n),
    .pri_reset_n      (),
    .red_reset_n      (),
    .apb_reset_n      (apb_reset_n),
    .downlink_reset_n (),
    .mode_reset_n     (mode_reset_n)
  );

  // ---------------------------------------------------------------------------
  // APB side
  // ---------------------------------------------------------------------------
  logic [11:0] apb_paddr   = '0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        core_request;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        core_acknowledge;
  logic [31:0] response_data;
  logic        response_error;
  logic        interrupt;
  logic        slave_core_reset_n;

  apb_slave u_slave (
    .clock            (pclk),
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
    .irq              (),
    .mode_select_red  (),
    .pri_open         (1'b1),
    .red_open         (1'b0),
    .core_reset_n     (slave_core_reset_n),
    .core_request     (core_request),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_data     (request_data),
    .core_acknowledge (core_acknowledge),
    .response_data    (response_data),
    .response_error   (response_error),
    .interrupt        (interrupt)
  );

  // ---------------------------------------------------------------------------
  // Crossing skew
  // ---------------------------------------------------------------------------
  // Transport delays, as a layout gives: the core reset reaches the slave
  // after it has cleared the core side's response, and address bit 0, the
  // write flag and the data reach the core side after the other request wires.
  logic        late_address;
  logic        late_write;
  logic [31:0] late_data;

  always @(core_reset_n)
    slave_core_reset_n <= #(CROSSING_SKEW) core_reset_n;

  always @(request_address[0] or request_write or request_data)
    {late_address, late_write, late_data} <= #(CROSSING_SKEW)
      {request_address[0], request_write, request_data};

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------
  apb_register_file u_register_file (
    .clock                (core_clk),
    .reset_n              (core_reset_n),
    .core_request         (core_request),
    .request_address      ({request_address[9:1], late_address}),
    .request_write        (late_write),
    .request_data         (late_data),
    .core_acknowledge     (core_acknowledge),
    .response_data        (response_data),
    .response_error       (response_error),
    .interrupt            (interrupt),
    .core_mode_red        (1'b0),
    .mode_switch          (1'b0),
    .record_dropped       (1'b0),
    .settings             (),
    .table_request        (),
    .table_twiddle        (),
    .table_write          (),
    .table_address        (),
    .table_write_data     (),
    .window_read_data     ('0),
    .twiddle_read_data    ('0),
    .sweep_cycles         ('0),
    .active_count         ('0),
    .store_count          ('0),
    .time_seconds         ('0),
    .time_fraction        ('0),
    .pps_fraction         ('0),
    .candidate_count      ('0),
    .seed_count           ('0),
    .switch_release_count ('0),
    .sync_loss_count      ('0),
    .lock_loss_count      ('0),
    .record_count         ('0),
    .drop_count           ('0)
  );

  // ---------------------------------------------------------------------------
  // Named edge
  // ---------------------------------------------------------------------------
  // Without a reset the run reports the edge that its case names, which the
  // runner then moves the reset around.
  string   test_case;
  realtime reset_at   = -1.0;
  realtime pclk_edge  = -1.0;
  realtime core_edge  = -1.0;
  realtime named_edge = -1.0;
  logic    measuring  = 1'b0;

  always @(posedge pclk)
    pclk_edge = $realtime;

  always @(posedge core_clk)
    core_edge = $realtime;

  always @(posedge core_request)
    if (measuring && test_case == "core_reset_request" && named_edge < 0.0)
      named_edge = pclk_edge;

  always @(posedge core_acknowledge)
    if (measuring && test_case == "apb_reset_take" && named_edge < 0.0)
      named_edge = core_edge;

  always @(posedge apb_pready)
    if (measuring && test_case == "core_reset_response" && named_edge < 0.0)
      named_edge = pclk_edge;

  // Core reset at the register file
  realtime core_reset_fall = -1.0;

  always @(negedge core_reset_n)
    if (reset_at >= 0.0 && $realtime >= reset_at && core_reset_fall < 0.0)
      core_reset_fall = $realtime;

  // ---------------------------------------------------------------------------
  // Reset pulse
  // ---------------------------------------------------------------------------
  logic reset_released = 1'b0;

  task automatic pulse_reset(input logic core, input realtime length);
    if (reset_at < 0.0)
      return;
    #(reset_at - $realtime);
    if (core)
      rst_n = 1'b0;
    else
      presetn = 1'b0;
    #(length);
    rst_n          = 1'b1;
    presetn        = 1'b1;
    reset_released = 1'b1;
  endtask

  task automatic settle();
    if (reset_at >= 0.0)
      wait (reset_released);
    repeat (SETTLE_CYCLES) @(posedge pclk);
  endtask

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------
  // The master drops a transfer when presetn is asserted. An access that is
  // not answered within ACCESS_LIMIT cycles ends the run.
  int failures = 0;

  task automatic fail(input string text);
    $display("FAIL %s", text);
    failures++;
  endtask

  task automatic finish();
    $display("END %0d failures", failures);
    $finish;
  endtask

  task automatic apb_access(input string name, input logic write, input logic [11:0] address,
                            input logic [31:0] data, output logic ended, output logic error,
                            output logic [31:0] read_data);
    int cycles;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_paddr   = address;
    apb_pwrite  = write;
    apb_pwdata  = data;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    #(DRIVE_DELAY);
    apb_penable = 1'b1;

    cycles = 0;
    ended  = 1'b0;
    while (presetn && !ended && cycles < ACCESS_LIMIT) begin
      @(posedge pclk or negedge presetn);
      if (presetn) begin
        cycles++;
        ended = apb_pready === 1'b1;
      end
    end
    error     = apb_pslverr;
    read_data = apb_prdata;
    $display("ACCESS %s at %0.3f ended %0d error %b data %h cycles %0d", name, $realtime, ended,
             error, read_data, cycles);

    if (presetn)
      #(DRIVE_DELAY);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    if (presetn && !ended) begin
      fail($sformatf("%s gets no apb_pready within %0d cycles", name, ACCESS_LIMIT));
      finish();
    end
  endtask

  task automatic expect_write(input string name, input logic [11:0] address,
                              input logic [31:0] data);
    logic        ended;
    logic        error;
    logic [31:0] read_data;
    apb_access(name, 1'b1, address, data, ended, error, read_data);
    if (error !== 1'b0)
      fail($sformatf("%s ends with apb_pslverr %b", name, error));
  endtask

  task automatic expect_read(input string name, input logic [11:0] address,
                             input logic [31:0] expected, input logic [31:0] other = 32'hx);
    logic        ended;
    logic        error;
    logic [31:0] read_data;
    apb_access(name, 1'b0, address, 32'd0, ended, error, read_data);
    if (error !== 1'b0)
      fail($sformatf("%s ends with apb_pslverr %b", name, error));
    else if (read_data !== expected && read_data !== other)
      fail($sformatf("%s reads %h, expected %h", name, read_data, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------
  task automatic power_on();
    #5.0;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #100.0;
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge pclk);
  endtask

  // Core reset as the slave raises the request for a THRESHOLD write
  task automatic core_reset_request();
    logic        ended;
    logic        error;
    logic [31:0] read_data;
    fork
      pulse_reset(1'b1, 50.0);
    join_none
    expect_write("THRESHOLD write 0x1234", THRESHOLD, 32'h1234);

    measuring = 1'b1;
    apb_access("THRESHOLD write 0x777", 1'b1, THRESHOLD, 32'h777, ended, error, read_data);
    measuring = 1'b0;
    if (reset_at < 0.0 && error !== 1'b0)
      fail($sformatf("THRESHOLD write 0x777 without a reset ends with apb_pslverr %b", error));
    if (reset_at >= 0.0 && error !== 1'b1)
      fail($sformatf("THRESHOLD write 0x777 cut by rst_n ends with apb_pslverr %b", error));

    settle();
    expect_read("THRESHOLD read", THRESHOLD, reset_at < 0.0 ? 32'h777 : THRESHOLD_RESET);
    expect_write("THRESHOLD write 0xABC", THRESHOLD, 32'hABC);
    expect_read("THRESHOLD read back", THRESHOLD, 32'hABC);
  endtask

  // APB reset as the core side takes a START_OFFSET write. Every other
  // writable register must keep its value, whatever mix of words it was given.
  task automatic apb_reset_take();
    logic        ended;
    logic        error;
    logic [31:0] read_data;
    fork
      pulse_reset(1'b0, 25.0);
    join_none
    expect_write("CONTROL write 3", CONTROL, 32'd3);

    measuring = 1'b1;
    apb_access("START_OFFSET write", 1'b1, START_OFFSET, START_OFFSET_NEW, ended, error, read_data);
    measuring = 1'b0;
    if (reset_at < 0.0 && (ended !== 1'b1 || error !== 1'b0))
      fail($sformatf("START_OFFSET write without a reset ends %b with apb_pslverr %b", ended, error));

    settle();
    expect_read("START_OFFSET read", START_OFFSET, START_OFFSET_NEW,
                reset_at < 0.0 ? START_OFFSET_NEW : START_OFFSET_RESET);
    expect_read("CONTROL read", CONTROL, 32'd3);
    expect_read("IRQ_ENABLE read", IRQ_ENABLE, 32'd0);
    expect_read("THRESHOLD read", THRESHOLD, THRESHOLD_RESET);
    expect_read("TOLERANCE read", TOLERANCE, 32'h0000_1000);
    expect_read("GUARD_FRAMES read", GUARD_FRAMES, 32'd32);
    expect_read("DC_SHIFT read", DC_SHIFT, 32'd10);
    expect_read("TIMING_PRI read", TIMING_PRI, 32'h0000_1410);
    expect_read("TIMING_RED read", TIMING_RED, 32'h0000_0F10);
    expect_read("LOOP_GAIN read", LOOP_GAIN, 32'h0000_0E03);
    expect_read("SYNC_TIMEOUT read", SYNC_TIMEOUT, 32'd288);
    expect_read("LOCK read", LOCK, 32'h0020_0040);
  endtask

  // Core reset as the slave takes the response of an ID read. The read must
  // end with apb_pslverr where the core reset sets the response error flag
  // in time for the slave to take it, as given by the runner in
  // response_settle. Elsewhere a read answered without apb_pslverr must
  // return the register's value.
  task automatic core_reset_response();
    logic        ended;
    logic        error;
    logic [31:0] read_data;
    realtime     response_settle = -1.0;
    logic        error_required;
    if (!$value$plusargs("response_settle=%f", response_settle)) begin
      fail("no +response_settle for the response error flag");
      finish();
    end
    fork
      pulse_reset(1'b1, 50.0);
    join_none

    measuring = 1'b1;
    apb_access("ID read", 1'b0, ID, 32'd0, ended, error, read_data);
    measuring = 1'b0;
    error_required = core_reset_fall >= 0.0 && named_edge >= 0.0
                     && core_reset_fall + response_settle <= named_edge;
    if (error_required)
      $display("REQUIRED apb_pslverr, core reset at the register file %0.3f ns before the edge",
               named_edge - core_reset_fall);
    if (error === 1'b1 && reset_at < 0.0)
      fail("ID read without a reset ends with apb_pslverr");
    if (error !== 1'b1 && error_required)
      fail($sformatf("ID read ends with apb_pslverr %b and data %h, the core reset %0.3f ns before the edge",
                     error, read_data, named_edge - core_reset_fall));
    else if (error !== 1'b1 && read_data !== ID_VALUE)
      fail($sformatf("ID read ends with apb_pslverr %b and data %h", error, read_data));

    settle();
    expect_read("ID read after the reset", ID, ID_VALUE);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("case=%s", test_case))
      test_case = "";
    void'($value$plusargs("reset_at=%f", reset_at));
    power_on();

    if (test_case == "core_reset_request")
      core_reset_request();
    else if (test_case == "apb_reset_take")
      apb_reset_take();
    else if (test_case == "core_reset_response")
      core_reset_response();
    else
      fail($sformatf("unknown case '%s'", test_case));

    if (reset_at < 0.0)
      $display("EDGE %0.3f", named_edge);
    finish();
  end

endmodule
