// ============================================================================
// psync.sv : P1/P2 synchronizer and MISO estimator top
// ============================================================================

`default_nettype none

module psync #(
  parameter int OFFSET_LANES = 16
) (
  input  wire logic         core_clk,
  input  wire logic         rst_n,

  input  wire logic         smp_in_valid,
  output wire logic         smp_in_ready,
  input  wire logic [23:0]  smp_in_data,
  output wire logic         smp_out_valid,
  input  wire logic         smp_out_ready,
  output wire logic [23:0]  smp_out_data,

  input  wire logic         car_tvalid,
  output wire logic         car_tready,
  input  wire logic [111:0] car_tdata,
  input  wire logic         car_tlast,
  input  wire logic [7:0]   car_tuser,

  input  wire logic         req_valid,
  output wire logic         req_ready,
  input  wire logic [31:0]  req_data,
  output wire logic         est_tvalid,
  input  wire logic         est_tready,
  output wire logic [223:0] est_tdata,
  output wire logic         est_tlast,

  output logic              p1_stb,
  output logic      [39:0]  p1_data,

  input  wire logic         ring_clk,
  input  wire logic         ring_rst_n,
  input  wire logic         ring_sdi,
  output wire logic         ring_sdo,
  input  wire logic         ring_sen,
  input  wire logic         ring_upd,

  input  wire logic         scan_en,
  input  wire logic         scan_mode,
  input  wire logic [7:0]   scan_in,
  output wire logic [7:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  logic core_rst_n;

  psync_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // --------------------------------------------------------------------------
  // Configuration and status
  // --------------------------------------------------------------------------

  logic [15:0] cfg_thresh;
  logic [13:0] cfg_timeout;
  logic        cfg_loop_en;

  logic        ev_p2_dropped;
  logic        ev_timeout;
  logic        ev_car_error;
  logic        ev_req_error;
  logic        ev_req_stale;

  // --------------------------------------------------------------------------
  // Derotator and P1 detector
  // --------------------------------------------------------------------------

  logic        lines_ready;
  logic        det_ready;
  logic        tap_valid;
  logic [23:0] tap_data;
  logic        freq_load;
  logic [31:0] freq_word;
  logic        det_stb;
  logic [37:0] det_data;

  psync_derot u_derot (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .smp_in_valid  (smp_in_valid),
    .smp_in_ready  (smp_in_ready),
    .smp_in_data   (smp_in_data),
    .smp_out_valid (smp_out_valid),
    .smp_out_ready (smp_out_ready),
    .smp_out_data  (smp_out_data),
    .lines_ready   (lines_ready),
    .det_ready     (det_ready),
    .tap_valid     (tap_valid),
    .tap_data      (tap_data),
    .freq_load     (freq_load),
    .freq_word     (freq_word)
  );

  psync_p1det u_p1det (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .tap_valid   (tap_valid),
    .tap_data    (tap_data),
    .lines_ready (lines_ready),
    .det_ready   (det_ready),
    .freq_load   (freq_load),
    .freq_word   (freq_word),
    .cfg_thresh  (cfg_thresh),
    .cfg_loop_en (cfg_loop_en),
    .det_stb     (det_stb),
    .det_data    (det_data)
  );

  // --------------------------------------------------------------------------
  // P1 decoder
  // --------------------------------------------------------------------------

  logic         p1a_valid;
  logic         p1a_first;
  logic         p1a_last;
  logic [111:0] p1a_data;
  logic         p1a_abort;
  logic         buffer_free;
  logic         dec_stb;
  logic         dec_ok;
  logic [37:0]  dec_data;

  psync_p1dec #(
    .OFFSET_LANES (OFFSET_LANES)
  ) u_p1dec (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .p1a_valid   (p1a_valid),
    .p1a_first   (p1a_first),
    .p1a_last    (p1a_last),
    .p1a_data    (p1a_data),
    .p1a_abort   (p1a_abort),
    .buffer_free (buffer_free),
    .dec_stb     (dec_stb),
    .dec_ok      (dec_ok),
    .dec_data    (dec_data)
  );

  // --------------------------------------------------------------------------
  // P2 front end
  // --------------------------------------------------------------------------

  logic        store_empty;
  logic        store_ready;
  logic [14:0] store_kmax;
  logic [3:0]  store_tag;
  logic        fill_start;
  logic        fill_done;
  logic        fill_abort;
  logic [14:0] fill_kmax;
  logic [3:0]  fill_tag;
  logic        wr_valid;
  logic [2:0]  wr_bank;
  logic [9:0]  wr_address;
  logic [63:0] wr_data;

  psync_p2fe u_p2fe (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .car_tvalid    (car_tvalid),
    .car_tready    (car_tready),
    .car_tdata     (car_tdata),
    .car_tlast     (car_tlast),
    .car_tuser     (car_tuser),
    .p1a_valid     (p1a_valid),
    .p1a_first     (p1a_first),
    .p1a_last      (p1a_last),
    .p1a_data      (p1a_data),
    .p1a_abort     (p1a_abort),
    .buffer_free   (buffer_free),
    .det_stb       (det_stb),
    .dec_stb       (dec_stb),
    .dec_ok        (dec_ok),
    .dec_data      (dec_data),
    .store_empty   (store_empty),
    .store_ready   (store_ready),
    .fill_start    (fill_start),
    .fill_done     (fill_done),
    .fill_abort    (fill_abort),
    .fill_kmax     (fill_kmax),
    .fill_tag      (fill_tag),
    .wr_valid      (wr_valid),
    .wr_bank       (wr_bank),
    .wr_address    (wr_address),
    .wr_data       (wr_data),
    .ev_p2_dropped (ev_p2_dropped),
    .ev_car_error  (ev_car_error)
  );

  // --------------------------------------------------------------------------
  // Pair store and interpolator
  // --------------------------------------------------------------------------

  logic [4:0]  rd_enable;
  logic [9:0]  rd_address0;
  logic [9:0]  rd_address1;
  logic [9:0]  rd_address2;
  logic [9:0]  rd_address3;
  logic [9:0]  rd_address4;
  logic [63:0] rd_data0;
  logic [63:0] rd_data1;
  logic [63:0] rd_data2;
  logic [63:0] rd_data3;
  logic [63:0] rd_data4;
  logic        store_release;

  psync_pairs u_pairs (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .cfg_timeout (cfg_timeout),
    .fill_start  (fill_start),
    .fill_done   (fill_done),
    .fill_abort  (fill_abort),
    .fill_kmax   (fill_kmax),
    .fill_tag    (fill_tag),
    .wr_valid    (wr_valid),
    .wr_bank     (wr_bank),
    .wr_address  (wr_address),
    .wr_data     (wr_data),
    .store_empty (store_empty),
    .store_ready (store_ready),
    .store_kmax  (store_kmax),
    .store_tag   (store_tag),
    .rd_enable   (rd_enable),
    .rd_address0 (rd_address0),
    .rd_address1 (rd_address1),
    .rd_address2 (rd_address2),
    .rd_address3 (rd_address3),
    .rd_address4 (rd_address4),
    .rd_data0    (rd_data0),
    .rd_data1    (rd_data1),
    .rd_data2    (rd_data2),
    .rd_data3    (rd_data3),
    .rd_data4    (rd_data4),
    .store_release (store_release),
    .ev_timeout  (ev_timeout)
  );

  psync_interp u_interp (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_data     (req_data),
    .est_tvalid   (est_tvalid),
    .est_tready   (est_tready),
    .est_tdata    (est_tdata),
    .est_tlast    (est_tlast),
    .store_ready  (store_ready),
    .store_kmax   (store_kmax),
    .store_tag    (store_tag),
    .rd_enable    (rd_enable),
    .rd_address0  (rd_address0),
    .rd_address1  (rd_address1),
    .rd_address2  (rd_address2),
    .rd_address3  (rd_address3),
    .rd_address4  (rd_address4),
    .rd_data0     (rd_data0),
    .rd_data1     (rd_data1),
    .rd_data2     (rd_data2),
    .rd_data3     (rd_data3),
    .rd_data4     (rd_data4),
    .store_release (store_release),
    .ev_req_error (ev_req_error),
    .ev_req_stale (ev_req_stale)
  );

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  psync_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_sdi       (ring_sdi),
    .ring_sdo       (ring_sdo),
    .ring_sen       (ring_sen),
    .ring_upd       (ring_upd),
    .scan_mode      (scan_mode),
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .rst_pin_n      (rst_n),
    .cfg_thresh     (cfg_thresh),
    .cfg_timeout    (cfg_timeout),
    .cfg_loop_en    (cfg_loop_en),
    .ev_p2_dropped  (ev_p2_dropped),
    .ev_timeout     (ev_timeout),
    .ev_car_error   (ev_car_error),
    .ev_req_error   (ev_req_error),
    .ev_req_stale   (ev_req_stale),
    .ev_decode_fail (dec_stb & ~dec_ok),
    .ev_detected    (det_stb),
    .ev_decoded     (dec_stb & dec_ok)
  );

  // --------------------------------------------------------------------------
  // P1 result queue
  // --------------------------------------------------------------------------

  // A detection and a decode result can be due in one cycle, and a pending
  // entry can meet a new one, so two entries are kept. The decode result is
  // queued ahead of a detection of the same cycle.
  logic [39:0] det_word;
  logic [39:0] dec_word;
  logic        head_valid;
  logic [39:0] head_data;
  logic        tail_valid;
  logic [39:0] tail_data;
  logic        left_valid;
  logic        head_valid_next;
  logic [39:0] head_data_next;
  logic        tail_valid_next;
  logic [39:0] tail_data_next;

  assign det_word = {2'b01, det_data};
  assign dec_word = {dec_ok ? 2'b10 : 2'b11, dec_data};

  assign left_valid = head_valid & tail_valid;

  always_comb begin
    head_valid_next = left_valid | dec_stb | det_stb;
    tail_valid_next = left_valid ? (dec_stb | det_stb) : (dec_stb & det_stb);
    if (left_valid) begin
      head_data_next = tail_data;
      tail_data_next = dec_stb ? dec_word : det_word;
    end else begin
      head_data_next = dec_stb ? dec_word : det_word;
      tail_data_next = det_word;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      p1_stb     <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      p1_stb     <= head_valid;
    end
  end

  // Entry and output words
  logic head_clk;
  logic tail_clk;
  logic p1_clk;

  psync_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_valid_next),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  psync_clock_gate u_tail_gate (
    .clk         (core_clk),
    .enable      (tail_valid_next),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  psync_clock_gate u_p1_gate (
    .clk         (core_clk),
    .enable      (head_valid),
    .test_enable (scan_en),
    .gated_clk   (p1_clk)
  );

  always_ff @(posedge head_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      head_data <= '0;
    end else begin
      head_data <= head_data_next;
    end
  end

  always_ff @(posedge tail_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tail_data <= '0;
    end else begin
      tail_data <= tail_data_next;
    end
  end

  always_ff @(posedge p1_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      p1_data <= '0;
    end else begin
      p1_data <= head_data;
    end
  end

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The chains are stitched after placement, so the ports are left open here.
  assign scan_out = 8'b0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

endmodule

`default_nettype wire
