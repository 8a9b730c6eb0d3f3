// ============================================================================
// psync_ring.sv : register ring and its clock crossings
// ============================================================================

`default_nettype none

module psync_ring (
  input  wire logic        ring_clk,
  input  wire logic        ring_rst_n,
  input  wire logic        ring_sdi,
  output logic             ring_sdo,
  input  wire logic        ring_sen,
  input  wire logic        ring_upd,
  input  wire logic        scan_mode,

  input  wire logic        clk,
  input  wire logic        rst_n,
  input  wire logic        rst_pin_n,
  output logic      [15:0] cfg_thresh,
  output logic      [13:0] cfg_timeout,
  output logic             cfg_loop_en,

  input  wire logic        ev_p2_dropped,
  input  wire logic        ev_timeout,
  input  wire logic        ev_car_error,
  input  wire logic        ev_req_error,
  input  wire logic        ev_req_stale,
  input  wire logic        ev_decode_fail,
  input  wire logic        ev_detected,
  input  wire logic        ev_decoded
);

  localparam logic [30:0] CONFIG_RESET = {1'b1, 14'h0190, 16'h0100};
  localparam int          CORE_RESET_BIT = 7;

  // ==========================================================================
  // Ring clock domain
  // ==========================================================================

  // The synchronized ring reset is also data for the core's synchronizer,
  // which tells the core when the ring is out of reset.
  /* verilator lint_off SYNCASYNCNET */
  logic ring_side_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  psync_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_side_rst_n)
  );

  logic        config_req;
  logic [30:0] config_word;
  logic        config_ack;
  logic        config_ack_sync;
  logic        status_req;
  logic [8:0]  status_data;
  logic        status_req_sync;
  logic        status_ack;

  // --------------------------------------------------------------------------
  // Shift chain, shadow and gathered status
  // --------------------------------------------------------------------------

  logic [47:0] chain;
  logic [30:0] shadow;
  logic [8:0]  gathered;
  logic        update;
  logic        status_take;
  logic        config_pending;
  logic        config_start;
  logic [1:0]  ring_settle;

  assign update      = ring_upd & ~ring_sen;
  assign status_take = status_req_sync & ~status_ack;

  // The configuration bits come out of reset with the core's reset values,
  // so an update before any shift still sends a usable configuration.
  always_ff @(posedge ring_clk or negedge ring_side_rst_n) begin
    if (!ring_side_rst_n) begin
      chain    <= {17'b0, CONFIG_RESET};
      shadow   <= CONFIG_RESET;
      gathered <= '0;
    end else begin
      if (ring_sen) begin
        chain <= {ring_sdi, chain[47:1]};
      end else if (update) begin
        chain[47:32] <= {7'b0, gathered};
      end

      if (update) begin
        shadow <= chain[30:0];
      end

      // Status taken in the cycle of an update goes into the next report.
      if (update) begin
        gathered <= status_take ? status_data : 9'b0;
      end else if (status_take) begin
        gathered <= gathered | status_data;
      end
    end
  end

  assign ring_sdo = chain[0];

  // --------------------------------------------------------------------------
  // Configuration request, ring side
  // --------------------------------------------------------------------------

  // The acknowledge synchronizer reads zero for two edges after a ring reset
  // even when the core still holds its acknowledge, so no request starts
  // before the counter has settled.
  assign config_start = config_pending & ~config_req & ~config_ack_sync & (ring_settle == 2'd3);

  always_ff @(posedge ring_clk or negedge ring_side_rst_n) begin
    if (!ring_side_rst_n) begin
      ring_settle    <= '0;
      config_pending <= 1'b0;
      config_req     <= 1'b0;
    end else begin
      if (ring_settle != 2'd3) begin
        ring_settle <= ring_settle + 2'd1;
      end

      if (update | (status_take & status_data[CORE_RESET_BIT])) begin
        config_pending <= 1'b1;
      end else if (config_start) begin
        config_pending <= 1'b0;
      end

      if (config_start) begin
        config_req <= 1'b1;
      end else if (config_ack_sync) begin
        config_req <= 1'b0;
      end
    end
  end

  // The crossing word has no reset, so a ring reset never changes it while
  // the core may be sampling it.
  always_ff @(posedge ring_clk) begin
    if (config_start) begin
      config_word <= shadow;
    end
  end

  // --------------------------------------------------------------------------
  // Status acknowledge, ring side
  // --------------------------------------------------------------------------

  // A core reset clears the ring's half of the status handshake at once, so
  // that no acknowledge of a request from before the reset can reach the
  // core's next request, whatever the ratio of the two clocks.
  logic core_reset_ring_n;
  logic status_rst_n;

  psync_reset_sync u_status_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (rst_pin_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_ring_n)
  );

  assign status_rst_n = ring_side_rst_n & core_reset_ring_n;

  psync_sync2 u_status_req_sync (
    .clk   (ring_clk),
    .rst_n (status_rst_n),
    .d     (status_req),
    .q     (status_req_sync)
  );

  always_ff @(posedge ring_clk or negedge status_rst_n) begin
    if (!status_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_sync;
    end
  end

  // ==========================================================================
  // Core clock domain
  // ==========================================================================

  logic ring_alive;
  logic config_req_sync;
  logic status_ack_sync;

  psync_sync2 u_ring_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_side_rst_n),
    .q     (ring_alive)
  );

  psync_sync2 u_config_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_req),
    .q     (config_req_sync)
  );

  psync_sync2 u_config_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_side_rst_n),
    .d     (config_ack),
    .q     (config_ack_sync)
  );

  psync_sync2 u_status_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  // --------------------------------------------------------------------------
  // Configuration load, core side
  // --------------------------------------------------------------------------

  logic config_load;

  assign config_load = config_req_sync & ~config_ack & ring_alive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ack  <= 1'b0;
      cfg_thresh  <= CONFIG_RESET[15:0];
      cfg_timeout <= CONFIG_RESET[29:16];
      cfg_loop_en <= CONFIG_RESET[30];
    end else begin
      if (config_load) begin
        config_ack  <= 1'b1;
        cfg_thresh  <= config_word[15:0];
        cfg_timeout <= config_word[29:16];
        cfg_loop_en <= config_word[30];
      end else if (!config_req_sync) begin
        config_ack  <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status request, core side
  // --------------------------------------------------------------------------

  logic [8:0] events;
  logic [8:0] sticky;
  logic       status_start;
  logic [1:0] core_settle;

  assign events = {ev_req_stale, 1'b0, ev_decoded, ev_detected, ev_decode_fail, ev_req_error, ev_car_error, ev_timeout, ev_p2_dropped};

  // The sticky bits come out of reset with core_reset set, which asks the
  // ring for a fresh configuration once it is out of reset.
  assign status_start = (sticky != 9'b0) & ~status_req & ~status_ack_sync & ring_alive & (core_settle == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_settle <= '0;
      sticky      <= 9'b0_1000_0000;
      status_req  <= 1'b0;
    end else begin
      if (core_settle != 2'd3) begin
        core_settle <= core_settle + 2'd1;
      end

      if (status_start) begin
        sticky <= events;
      end else begin
        sticky <= sticky | events;
      end

      if (status_start) begin
        status_req <= 1'b1;
      end else if (status_ack_sync) begin
        status_req <= 1'b0;
      end
    end
  end

  // No reset here either: the ring may still be sampling the word when the
  // core is reset.
  always_ff @(posedge clk) begin
    if (status_start) begin
      status_data <= sticky;
    end
  end

endmodule

`default_nettype wire
