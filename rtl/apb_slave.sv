// =============================================================================
// apb_slave.sv    APB3 slave, MODE request and interrupt in pclk
// =============================================================================

module apb_slave (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        mode_reset_n,

  // APB
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // Clock mux
  output logic        mode_select_red,
  input  logic        pri_open,
  input  logic        red_open,

  // Core side
  input  logic        core_reset_n,
  output logic        core_request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_data,
  input  logic        core_acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        interrupt
);

  localparam logic [9:0]  MODE_ADDRESS = 10'h002;
  localparam int          WAIT_LIMIT   = 4095;

  // ---------------------------------------------------------------------------
  // Synchronised inputs
  // ---------------------------------------------------------------------------
  logic pri_seen_open;
  logic red_seen_open;
  logic acknowledge_seen;
  logic core_running;

  synchronizer #(.RESET_VALUE(1'b0)) u_pri_open_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (pri_open),
    .data_out (pri_seen_open)
  );

  synchronizer #(.RESET_VALUE(1'b0)) u_red_open_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (red_open),
    .data_out (red_seen_open)
  );

  // Reset to acknowledged, so that after a reset of this side no request is
  // raised before a pending core acknowledge has been seen to fall
  synchronizer #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_seen)
  );

  synchronizer #(.RESET_VALUE(1'b0)) u_interrupt_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (interrupt),
    .data_out (irq)
  );

  // The core reset reaches this synchroniser asynchronously, so that no
  // assertion is missed even while pclk stops. Scan already holds
  // core_reset_n high.
  logic core_released;

  reset_synchronizer u_core_running (
    .clock       (clock),
    .reset_in_n  (core_reset_n),
    .scan_mode   (1'b0),
    .reset_out_n (core_released)
  );

  // Every flop of an access decides from this one registered view, because
  // the synchroniser output falls at any time in the cycle. No reset, so that
  // presetn alone leaves the view true.
  always_ff @(posedge clock) begin
    core_running <= core_released;
  end

  // ---------------------------------------------------------------------------
  // Switch state
  // ---------------------------------------------------------------------------
  logic switch_busy;
  logic [31:0] mode_value;

  always_comb begin
    if (mode_select_red) begin
      switch_busy = !(red_seen_open && !pri_seen_open);
    end else begin
      switch_busy = !(pri_seen_open && !red_seen_open);
    end
  end

  assign mode_value = {28'd0, switch_busy, pri_seen_open, red_seen_open, mode_select_red};

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    MODE_WAIT,
    MODE_SWITCH,
    CORE_WAIT,
    CORE_ACCESS,
    DONE
  } state_t;

  state_t      state;
  logic [11:0] wait_count;
  logic        access_start;
  logic        mode_access;
  logic        timed_out;
  logic        set_mode;
  logic        raise_request;

  assign access_start = state == IDLE && apb_psel && apb_penable;
  assign mode_access  = apb_paddr[11:2] == MODE_ADDRESS;
  assign timed_out    = wait_count == 12'(WAIT_LIMIT);
  assign set_mode     = (state == IDLE && access_start && mode_access && apb_pwrite && core_running
                         && apb_pwdata[0] != mode_select_red && !switch_busy)
                     || (state == MODE_WAIT && core_running && !timed_out && !switch_busy);

  // No request while a switch may have core_clk paused
  assign raise_request = state == CORE_WAIT && core_running && !timed_out
                         && !switch_busy && !acknowledge_seen;

  always_ff @(posedge clock or negedge mode_reset_n) begin
    if (!mode_reset_n) begin
      mode_select_red <= 1'b0;
    end else if (set_mode) begin
      mode_select_red <= apb_pwdata[0];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      wait_count <= '0;
    end else if (state == IDLE) begin
      wait_count <= '0;
    end else if (!timed_out) begin
      wait_count <= wait_count + 12'd1;
    end
  end

  // Request words
  // These have no reset, so that presetn never changes a word that the core
  // side may be taking in the two cycles its request synchroniser lags.
  always_ff @(posedge clock) begin
    if (raise_request) begin
      request_address <= apb_paddr[11:2];
      request_write   <= apb_pwrite;
      request_data    <= apb_pwdata;
    end
  end

  // Sequence
  // core_request is high only in CORE_ACCESS, so every branch that ends an
  // access lowers it.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state        <= IDLE;
      apb_pready   <= 1'b0;
      apb_pslverr  <= 1'b0;
      apb_prdata   <= '0;
      core_request <= 1'b0;
    end else begin
      apb_pready   <= 1'b0;
      apb_pslverr  <= 1'b0;
      apb_prdata   <= '0;
      core_request <= 1'b0;
      case (state)
        IDLE: begin
          if (access_start) begin
            if (mode_access && !apb_pwrite) begin
              apb_prdata <= mode_value;
              apb_pready <= 1'b1;
              state      <= DONE;
            end else if (!core_running) begin
              apb_pslverr <= 1'b1;
              apb_pready  <= 1'b1;
              state       <= DONE;
            end else if (mode_access && apb_pwdata[0] == mode_select_red) begin
              apb_pready <= 1'b1;
              state      <= DONE;
            end else if (mode_access && switch_busy) begin
              state <= MODE_WAIT;
            end else if (mode_access) begin
              state <= MODE_SWITCH;
            end else begin
              state <= CORE_WAIT;
            end
          end
        end
        MODE_WAIT: begin
          if (!core_running || timed_out) begin
            apb_pslverr <= 1'b1;
            apb_pready  <= 1'b1;
            state       <= DONE;
          end else if (!switch_busy) begin
            state <= MODE_SWITCH;
          end
        end
        MODE_SWITCH: begin
          if (!core_running || timed_out) begin
            apb_pslverr <= 1'b1;
            apb_pready  <= 1'b1;
            state       <= DONE;
          end else if (!switch_busy) begin
            apb_pready <= 1'b1;
            state      <= DONE;
          end
        end
        CORE_WAIT: begin
          if (!core_running || timed_out) begin
            apb_pslverr <= 1'b1;
            apb_pready  <= 1'b1;
            state       <= DONE;
          end else if (raise_request) begin
            core_request <= 1'b1;
            state        <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (!core_running || timed_out) begin
            apb_pslverr <= 1'b1;
            apb_pready  <= 1'b1;
            state       <= DONE;
          end else if (acknowledge_seen) begin
            apb_prdata  <= response_data;
            apb_pslverr <= response_error;
            apb_pready  <= 1'b1;
            state       <= DONE;
          end else begin
            core_request <= 1'b1;
          end
        end
        DONE: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
