// ===========================================================================
// psync_request_rate_tb.sv : issue rate of back-to-back requests
// ===========================================================================

`timescale 1ns/1ps
`default_nettype none

module psync_request_rate_tb;

  localparam real CORE_PERIOD  = 9.708;
  localparam int  KMAX         = 27264;
  localparam int  TAG          = 5;
  localparam int  REQUESTS     = 6;
  localparam int  GROUPS       = 8;
  localparam int  GROUP_BEATS [GROUPS] = '{1, 2, 3, 4, 5, 8, 64, 256};
  localparam int  READY_LIMIT  = 64;
  localparam int  IDLE_CYCLES  = 16;

  // Stated rate: a request holds the request port for at least this many
  // cycles, so requests of N beats are taken every max(N, MIN_SPACING)
  // cycles and leave max(N, MIN_SPACING) - N idle read cycles each.
  parameter int MIN_SPACING = 3;

  int min_spacing = MIN_SPACING;
  int failures    = 0;

  // -------------------------------------------------------------------------
  // Clock and reset
  // -------------------------------------------------------------------------

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  // -------------------------------------------------------------------------
  // Pair store and interpolator, wired as in the block
  // -------------------------------------------------------------------------

  logic          fill_start = 1'b0;
  logic          fill_done  = 1'b0;
  logic          wr_valid   = 1'b0;
  logic [2:0]    wr_bank    = '0;
  logic [9:0]    wr_address = '0;
  logic [63:0]   wr_data    = '0;
  logic          req_valid  = 1'b0;
  logic [31:0]   req_data   = '0;
  logic          est_tready = 1'b1;

  wire           store_empty;
  wire           store_ready;
  wire  [14:0]   store_kmax;
  wire  [3:0]    store_tag;
  wire  [4:0]    rd_enable;
  wire  [9:0]    rd_address0;
  wire  [9:0]    rd_address1;
  wire  [9:0]    rd_address2;
  wire  [9:0]    rd_address3;
  wire  [9:0]    rd_address4;
  wire  [63:0]   rd_data0;
  wire  [63:0]   rd_data1;
  wire  [63:0]   rd_data2;
  wire  [63:0]   rd_data3;
  wire  [63:0]   rd_data4;
  wire           store_release;
  wire           ev_timeout;
  wire           req_ready;
  wire           est_tvalid;
  wire  [223:0]  est_tdata;
  wire           est_tlast;
  wire           ev_req_error;
  wire           ev_req_stale;

  psync_pairs u_pairs (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .cfg_timeout   (14'd0),
    .fill_start    (fill_start),
    .fill_done     (fill_done),
    .fill_abort    (1'b0),
    .fill_kmax     (15'(KMAX)),
    .fill_tag      (4'(TAG)),
    .wr_valid      (wr_valid),
    .wr_bank       (wr_bank),
    .wr_address    (wr_address),
    .wr_data       (wr_data),
    .store_empty   (store_empty),
    .store_ready   (store_ready),
    .store_kmax    (store_kmax),
    .store_tag     (store_tag),
    .rd_enable     (rd_enable),
    .rd_address0   (rd_address0),
    .rd_address1   (rd_address1),
    .rd_address2   (rd_address2),
    .rd_address3   (rd_address3),
    .rd_address4   (rd_address4),
    .rd_data0      (rd_data0),
    .rd_data1      (rd_data1),
    .rd_data2      (rd_data2),
    .rd_data3      (rd_data3),
    .rd_data4      (rd_data4),
    .store_release (store_release),
    .ev_timeout    (ev_timeout)
  );

  psync_interp u_interp (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_data      (req_data),
    .est_tvalid    (est_tvalid),
    .est_tready    (est_tready),
    .est_tdata     (est_tdata),
    .est_tlast     (est_tlast),
    .store_ready   (store_ready),
    .store_kmax    (store_kmax),
    .store_tag     (store_tag),
    .rd_enable     (rd_enable),
    .rd_address0   (rd_address0),
    .rd_address1   (rd_address1),
    .rd_address2   (rd_address2),
    .rd_address3   (rd_address3),
    .rd_address4   (rd_address4),
    .rd_data0      (rd_data0),
    .rd_data1      (rd_data1),
    .rd_data2      (rd_data2),
    .rd_data3      (rd_data3),
    .rd_data4      (rd_data4),
    .store_release (store_release),
    .ev_req_error  (ev_req_error),
    .ev_req_stale  (ev_req_stale)
  );

  // -------------------------------------------------------------------------
  // Monitors
  // -------------------------------------------------------------------------

  // A bank read is a cycle with an enable at the banks, one cycle after its
  // beat issued. Every request here lies below K_max, so every beat reads.
  int   cycle = 0;
  int   handshake_cycles [$];
  int   read_cycles [$];
  int   beat_cycles [$];
  logic beat_last [$];
  logic filled  = 1'b0;
  logic refused = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if ((filled && store_ready !== 1'b1) || ev_req_error === 1'b1 || ev_req_stale === 1'b1) begin
      refused <= 1'b1;
    end
    if (req_valid === 1'b1 && req_ready === 1'b1) begin
      handshake_cycles.push_back(cycle);
    end
    if (rd_enable !== 5'd0) begin
      read_cycles.push_back(cycle);
    end
    if (est_tvalid === 1'b1 && est_tready === 1'b1) begin
      beat_cycles.push_back(cycle);
      beat_last.push_back(est_tlast);
    end
  end

  // -------------------------------------------------------------------------
  // Store fill
  // -------------------------------------------------------------------------

  task automatic fill_store();
    int waited;

    @(negedge clk);
    fill_start = 1'b1;
    @(negedge clk);
    fill_start = 1'b0;
    for (int bank = 0; bank < 5; bank++) begin
      for (int address = 0; address < 1024; address++) begin
        wr_valid   = 1'b1;
        wr_bank    = 3'(bank);
        wr_address = 10'(address);
        wr_data    = {4{16'(bank * 1024 + address)}};
        @(negedge clk);
      end
    end
    wr_valid  = 1'b0;
    fill_done = 1'b1;
    @(negedge clk);
    fill_done = 1'b0;

    waited = 0;
    while (store_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > READY_LIMIT) begin
        $fatal(1, "RATE FAIL: store not READY %0d cycles after its last write", READY_LIMIT);
      end
    end
    filled = 1'b1;
  endtask

  // -------------------------------------------------------------------------
  // Requests
  // -------------------------------------------------------------------------

  // First carriers spread over the banks, every request below K_max
  function automatic logic [31:0] request_word(input int beats, input int index);
    int carrier;
    carrier = (index * 131 + beats * 7) % 1500;
    return {4'd0, 4'(TAG), 1'b0, 8'(beats - 1), 15'(carrier)};
  endfunction

  // req_valid stays high from the first request of a group to its last
  // handshake, with the next request on req_data after every handshake.
  // Inputs change on the falling edge, where the ports are settled, so the
  // bench sees the handshakes that the design sees in every simulator.
  task automatic send_group(input int beats);
    int   sent;
    int   waited;
    logic taken;

    sent   = 0;
    waited = 0;
    @(negedge clk);
    req_valid = 1'b1;
    req_data  = request_word(beats, 0);
    taken     = (req_ready === 1'b1);
    while (sent < REQUESTS) begin
      @(negedge clk);
      waited++;
      if (taken) begin
        sent++;
        if (sent < REQUESTS) begin
          req_data = request_word(beats, sent);
        end else begin
          req_valid = 1'b0;
        end
      end
      taken = req_valid && (req_ready === 1'b1);
      if (waited > (beats + 16) * REQUESTS) begin
        $fatal(1, "RATE FAIL beats %0d: only %0d of %0d requests taken after %0d cycles",
               beats, sent, REQUESTS, waited);
      end
    end
  endtask

  task automatic drain_group(input int beats);
    int waited;

    waited = 0;
    while (beat_cycles.size() < beats * REQUESTS) begin
      @(negedge clk);
      waited++;
      if (waited > beats * REQUESTS + 64) begin
        $fatal(1, "RATE FAIL beats %0d: %0d of %0d estimate beats after %0d cycles",
               beats, beat_cycles.size(), beats * REQUESTS, waited);
      end
    end
    repeat (IDLE_CYCLES) @(negedge clk);
  endtask

  // -------------------------------------------------------------------------
  // Checks against the stated rate
  // -------------------------------------------------------------------------

  task automatic check_stream(input string name, input int beats, input int idle, ref int cycles [$]);
    for (int i = 1; i < cycles.size(); i++) begin
      int stated;
      stated = (i % beats == 0) ? idle + 1 : 1;
      if (cycles[i] - cycles[i - 1] != stated) begin
        $error("RATE FAIL beats %0d: %ss %0d and %0d are %0d cycles apart, stated %0d",
               beats, name, i - 1, i, cycles[i] - cycles[i - 1], stated);
        failures++;
      end
    end
  endtask

  task automatic check_group(input int beats);
    int spacing;
    int idle;
    int total;
    int measured;
    int idle_measured;

    spacing = (beats > min_spacing) ? beats : min_spacing;
    idle    = spacing - beats;
    total   = beats * REQUESTS;

    // Counts
    if (handshake_cycles.size() != REQUESTS || read_cycles.size() != total ||
        beat_cycles.size() != total) begin
      $error("RATE FAIL beats %0d: %0d handshakes, %0d bank reads and %0d estimate beats, expected %0d, %0d and %0d",
             beats, handshake_cycles.size(), read_cycles.size(), beat_cycles.size(), REQUESTS, total, total);
      failures++;
      return;
    end

    // Handshakes: the second request of a burst may come early, because the
    // first one found the beat issue idle, and every later one at the rate.
    if (handshake_cycles[1] - handshake_cycles[0] > spacing) begin
      $error("RATE FAIL beats %0d: handshakes 0 and 1 are %0d cycles apart, stated at most %0d",
             beats, handshake_cycles[1] - handshake_cycles[0], spacing);
      failures++;
    end
    for (int i = 2; i < REQUESTS; i++) begin
      if (handshake_cycles[i] - handshake_cycles[i - 1] != spacing) begin
        $error("RATE FAIL beats %0d: handshakes %0d and %0d are %0d cycles apart, stated %0d",
               beats, i - 1, i, handshake_cycles[i] - handshake_cycles[i - 1], spacing);
        failures++;
      end
    end

    // Bank reads and estimate beats
    check_stream("bank read", beats, idle, read_cycles);
    check_stream("estimate beat", beats, idle, beat_cycles);
    for (int i = 0; i < total; i++) begin
      if (beat_last[i] !== ((i % beats) == beats - 1)) begin
        $error("RATE FAIL beats %0d: est_tlast is %b on estimate beat %0d", beats, beat_last[i], i);
        failures++;
      end
    end

    measured      = handshake_cycles[REQUESTS - 1] - handshake_cycles[REQUESTS - 2];
    idle_measured = read_cycles[total - beats] - read_cycles[total - beats - 1] - 1;
    $display("beats %3d  handshakes every %3d cycles (second +%0d)  idle reads %0d per request  first bank read +%0d  first estimate beat +%0d",
             beats, measured, handshake_cycles[1] - handshake_cycles[0], idle_measured,
             read_cycles[0] - handshake_cycles[0], beat_cycles[0] - handshake_cycles[0]);
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("min_spacing=%d", min_spacing));
    if (min_spacing < 1) begin
      $fatal(1, "RATE FAIL: stated spacing %0d is not a number of cycles", min_spacing);
    end
    $display("stated rate: N-beat requests taken every max(N, %0d) cycles", min_spacing);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    fill_store();

    for (int group = 0; group < GROUPS; group++) begin
      handshake_cycles.delete();
      read_cycles.delete();
      beat_cycles.delete();
      beat_last.delete();
      send_group(GROUP_BEATS[group]);
      drain_group(GROUP_BEATS[group]);
      check_group(GROUP_BEATS[group]);
    end

    if (refused) begin
      $error("RATE FAIL: the store left READY or a request was answered with zeros");
      failures++;
    end
    if (failures != 0) begin
      $fatal(1, "RATE FAIL: %0d differences from the stated rate", failures);
    end
    $display("RATE PASS");
    $finish;
  end

endmodule

`default_nettype wire
