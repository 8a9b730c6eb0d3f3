// ============================================================================
// psync_p1dec.sv : P1 part-A buffer, offset scoring and S1/S2 decode
// ============================================================================

`default_nettype none

module psync_p1dec
  import psync_tables_pkg::*;
#(
  parameter int OFFSET_LANES = 32
) (
  input  wire logic         clk,
  input  wire logic         rst_n,
  input  wire logic         scan_en,

  input  wire logic         p1a_valid,
  input  wire logic         p1a_first,
  input  wire logic         p1a_last,
  input  wire logic [111:0] p1a_data,
  input  wire logic         p1a_abort,
  output logic              buffer_free,

  output logic              dec_stb,
  output logic              dec_ok,
  output logic      [37:0]  dec_data
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  if (OFFSET_LANES < 16 || OFFSET_LANES > 64) begin : g_lanes_out_of_range
    $error("OFFSET_LANES must lie in 16 to 64");
  end

  localparam int CARRIERS    = 853;
  localparam int ACTIVE      = 384;
  localparam int SCORE_WIDTH = 23;
  localparam int BIN_BASE    = 22;                          // bin of carrier 0 at offset -64
  localparam int LAST_OFFSET = 128;                         // offset 64, counted from -64
  localparam int SCORE_LAST  = CARRIERS + OFFSET_LANES - 2; // last bin read in a pass
  localparam int SCORE_END   = SCORE_LAST + 6;              // last lane update
  localparam int DEMOD_LAST  = 2 * ACTIVE - 2;              // last carrier lookup
  localparam int DEMOD_END   = DEMOD_LAST + 9;              // last match count update

  localparam logic [1023:0]     MASK_TABLE       = {171'd0, P1_MASK};
  localparam logic [511:0][9:0] CARRIER_TABLE    = {1280'd0, P1_CARRIER};
  localparam logic [511:0]      DESCRAMBLE_TABLE = {128'd0, P1_DESCRAMBLE};

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE,
    RECEIVE,
    START,
    PREP,
    SCORE,
    READOUT,
    DEMOD,
    SEARCH,
    REPORT
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        sequence_clk;
  logic [9:0]  count_q;
  logic [9:0]  bin_q;
  logic [7:0]  pass_base_q;
  logic [7:0]  readout_offset_q;
  logic        demod_mode_q;
  logic        lane_clock_on_q;
  logic        lane_shift_q;
  logic        count_shift_q;

  logic        beat_clk;
  logic [7:0]  beat_count_q;
  logic        beat_overflow_q;
  logic        beat_accept;
  logic [7:0]  beat_index;
  logic        part_complete;

  logic        score_issue;
  logic        carrier_valid_q;
  logic [9:0]  carrier_q;
  logic [9:0]  carrier_bin;
  logic        pass_done;
  logic        passes_done;

  logic [SCORE_WIDTH-1:0] best_score_q;
  logic [7:0]  best_offset_q;
  logic [2:0]  best_s1_q;
  logic [3:0]  best_s2_q;
  logic [6:0]  best_n1_q;
  logic [8:0]  best_n2_q;

  logic [SCORE_WIDTH-1:0] lane_score [OFFSET_LANES+1];
  logic [6:0]  s1_count [9];
  logic [8:0]  s2_count [17];

  assign beat_accept   = p1a_valid & ((state_q == IDLE) | (state_q == RECEIVE));
  assign beat_index    = p1a_first ? 8'd0 : beat_count_q;
  assign part_complete = (state_q == RECEIVE) & ~p1a_first & ~beat_overflow_q & (beat_count_q == 8'd255);

  assign score_issue = (state_q == SCORE) & (count_q <= 10'(SCORE_LAST));

  assign pass_done   = count_q == 10'(OFFSET_LANES - 1);
  assign passes_done = pass_base_q > 8'(LAST_OFFSET);

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (beat_accept & p1a_first & ~p1a_last & ~p1a_abort) begin
          state_next = RECEIVE;
        end
      end
      RECEIVE: begin
        if (p1a_abort) begin
          state_next = IDLE;
        end else if (beat_accept & p1a_last) begin
          state_next = part_complete ? START : IDLE;
        end
      end
      START: begin
        state_next = p1a_abort ? IDLE : PREP;
      end
      PREP: begin
        state_next = passes_done ? DEMOD : SCORE;
      end
      SCORE: begin
        if (count_q == 10'(SCORE_END)) begin
          state_next = READOUT;
        end
      end
      READOUT: begin
        if (pass_done) begin
          state_next = PREP;
        end
      end
      DEMOD: begin
        if (count_q == 10'(DEMOD_END)) begin
          state_next = SEARCH;
        end
      end
      SEARCH: begin
        if (count_q == 10'd15) begin
          state_next = REPORT;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q         <= IDLE;
      demod_mode_q    <= 1'b0;
      lane_clock_on_q <= 1'b0;
      lane_shift_q    <= 1'b0;
      count_shift_q   <= 1'b0;
      buffer_free     <= 1'b0;
    end else begin
      state_q         <= state_next;
      lane_clock_on_q <= (state_next == SCORE) | (state_next == READOUT);
      lane_shift_q    <= state_next == READOUT;
      count_shift_q   <= state_next == SEARCH;
      // The buffer shows free only from the cycle after dec_stb, when the
      // front end holds the result, so that its choice between symbols never
      // sees a free buffer without the result that goes with it.
      buffer_free     <= (state_next == IDLE) & (state_q != REPORT);

      if ((state_q == PREP) & passes_done) begin
        demod_mode_q <= 1'b1;
      end else if (state_q == REPORT) begin
        demod_mode_q <= 1'b0;
      end
    end
  end

  // The count is read in no idle cycle and enters the idle state at zero, so
  // it stops there. The other registers here load in busy states only.
  psync_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (state_q != IDLE),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q          <= '0;
      bin_q            <= '0;
      pass_base_q      <= '0;
      readout_offset_q <= '0;
    end else begin
      if (state_q != state_next) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 10'd1;
      end

      if (score_issue) begin
        bin_q <= bin_q + 10'd1;
      end

      case (state_q)
        START: begin
          pass_base_q <= '0;
        end
        PREP: begin
          if (passes_done) begin
            bin_q <= 10'(BIN_BASE) + 10'(best_offset_q);
          end else begin
            bin_q <= 10'(BIN_BASE) + 10'(pass_base_q);
          end
          readout_offset_q <= pass_base_q;
        end
        READOUT: begin
          readout_offset_q <= readout_offset_q + 8'd1;
          if (pass_done) begin
            pass_base_q <= pass_base_q + 8'(OFFSET_LANES);
          end
        end
        default: begin
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Part A reception
  // --------------------------------------------------------------------------

  // Shared with the upper half of the beat in the spectrum buffer
  psync_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count_q    <= '0;
      beat_overflow_q <= 1'b0;
    end else begin
      beat_count_q    <= beat_index + 8'd1;
      beat_overflow_q <= ~p1a_first & (beat_overflow_q | (beat_count_q == 8'd255));
    end
  end

  // --------------------------------------------------------------------------
  // Active carrier lookup
  // --------------------------------------------------------------------------

  // The demodulation reads the active carriers only, one every other cycle,
  // from bin_q (the bin of carrier 0 at the chosen offset) upwards.
  logic carrier_lookup;
  logic carrier_clk;

  assign carrier_lookup = (state_q == DEMOD) & ~count_q[0] & (count_q <= 10'(DEMOD_LAST));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_valid_q <= 1'b0;
    end else begin
      carrier_valid_q <= carrier_lookup;
    end
  end

  // The carrier is read only with carrier_valid_q, so it is loaded with it
  psync_clock_gate u_carrier_gate (
    .clk         (clk),
    .enable      (carrier_lookup),
    .test_enable (scan_en),
    .gated_clk   (carrier_clk)
  );

  always_ff @(posedge carrier_clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_q <= '0;
    end else begin
      carrier_q <= CARRIER_TABLE[count_q[9:1]];
    end
  end

  assign carrier_bin = bin_q + carrier_q;

  // --------------------------------------------------------------------------
  // Spectrum buffer
  // --------------------------------------------------------------------------

  // Every macro input comes straight from a register of this block, to meet
  // the long hold at the macro pins. The upper half of a beat waits one cycle.
  logic        sram_access;
  logic        sram_address_clk;
  logic        sram_data_clk;
  logic        sram_enable_q;
  logic        sram_write_q;
  logic [8:0]  sram_address_q;
  logic [55:0] sram_data_q;
  logic        high_pending_q;
  logic [7:0]  high_beat_q;
  logic [55:0] high_data_q;
  logic [63:0] read_data;

  assign sram_access = high_pending_q | beat_accept | score_issue | carrier_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable_q  <= 1'b0;
      sram_write_q   <= 1'b0;
      high_pending_q <= 1'b0;
    end else begin
      sram_enable_q  <= sram_access;
      sram_write_q   <= high_pending_q | beat_accept;
      high_pending_q <= beat_accept;
    end
  end

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_beat_q <= '0;
    end else begin
      high_beat_q <= beat_index;
    end
  end

  always_ff @(posedge beat_clk) begin
    high_data_q <= p1a_data[111:56];
  end

  psync_clock_gate u_sram_address_gate (
    .clk         (clk),
    .enable      (sram_access),
    .test_enable (scan_en),
    .gated_clk   (sram_address_clk)
  );

  always_ff @(posedge sram_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_address_q <= '0;
    end else if (high_pending_q) begin
      sram_address_q <= {high_beat_q, 1'b1};
    end else if (beat_accept) begin
      sram_address_q <= {beat_index, 1'b0};
    end else if (score_issue) begin
      sram_address_q <= bin_q[9:1];
    end else begin
      sram_address_q <= carrier_bin[9:1];
    end
  end

  psync_clock_gate u_sram_data_gate (
    .clk         (clk),
    .enable      (high_pending_q | beat_accept),
    .test_enable (scan_en),
    .gated_clk   (sram_data_clk)
  );

  always_ff @(posedge sram_data_clk) begin
    if (high_pending_q) begin
      sram_data_q <= high_data_q;
    end else begin
      sram_data_q <= p1a_data[55:0];
    end
  end

  psync_sram_512x64 u_spectrum (
    .clk        (clk),
    .enable     (sram_enable_q),
    .write      (sram_write_q),
    .address    (sram_address_q),
    .write_data ({8'd0, sram_data_q}),
    .write_mask ({64{1'b1}}),
    .read_data  (read_data)
  );

  // --------------------------------------------------------------------------
  // Bin read pipeline
  // --------------------------------------------------------------------------

  logic        s0_valid_q;
  logic        s0_odd_q;
  logic        s0_carrier_clk;
  logic [9:0]  s0_carrier_q;
  logic        read_clk;
  logic        s1_mask_q;
  logic        s1_odd_q;
  logic        s2_mask_q;
  logic        s2_odd_q;
  logic [55:0] word_q;
  logic        s3_mask_q;
  logic [27:0] bin_value_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid_q   <= 1'b0;
      s0_odd_q     <= 1'b0;
      s1_mask_q    <= 1'b0;
      s1_odd_q     <= 1'b0;
      s2_mask_q    <= 1'b0;
      s2_odd_q     <= 1'b0;
      s3_mask_q    <= 1'b0;
    end else begin
      s0_valid_q   <= score_issue | carrier_valid_q;
      s0_odd_q     <= carrier_valid_q ? carrier_bin[0] : bin_q[0];
      s1_mask_q    <= s0_valid_q & (demod_mode_q | MASK_TABLE[s0_carrier_q]);
      s1_odd_q     <= s0_odd_q;
      s2_mask_q    <= s1_mask_q;
      s2_odd_q     <= s1_odd_q;
      s3_mask_q    <= s2_mask_q;
    end
  end

  // The mask is looked up only for scoring reads, where demod_mode_q is low
  psync_clock_gate u_s0_carrier_gate (
    .clk         (clk),
    .enable      (score_issue),
    .test_enable (scan_en),
    .gated_clk   (s0_carrier_clk)
  );

  always_ff @(posedge s0_carrier_clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_carrier_q <= '0;
    end else begin
      s0_carrier_q <= count_q;
    end
  end

  // Every read of the scoring and demodulation states reaches the magnitude
  // within those states, so the read path from the macro holds in all others.
  psync_clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((state_q == SCORE) | (state_q == DEMOD)),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // Read data is late at the macro pins, so it is registered with no logic
  // in front of the flops.
  always_ff @(posedge read_clk) begin
    word_q      <= read_data[55:0];
    bin_value_q <= s2_odd_q ? word_q[55:28] : word_q[27:0];
  end

  logic unused_read;
  assign unused_read = ^read_data[63:56];

  // --------------------------------------------------------------------------
  // Magnitude
  // --------------------------------------------------------------------------

  logic signed [13:0] in_phase;
  logic signed [13:0] quadrature;
  logic [13:0]        abs_in_phase_q;
  logic [13:0]        abs_quadrature_q;
  logic [14:0]        magnitude_q;
  logic               s4_mask_q;

  assign in_phase   = bin_value_q[27:14];
  assign quadrature = bin_value_q[13:0];

  always_ff @(posedge read_clk) begin
    abs_in_phase_q   <= in_phase[13] ? 14'(-in_phase) : 14'(in_phase);
    abs_quadrature_q <= quadrature[13] ? 14'(-quadrature) : 14'(quadrature);
    magnitude_q      <= 15'(abs_in_phase_q) + 15'(abs_quadrature_q);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_mask_q <= 1'b0;
    end else begin
      s4_mask_q <= s3_mask_q & ~demod_mode_q;
    end
  end

  // --------------------------------------------------------------------------
  // Scoring lanes
  // --------------------------------------------------------------------------

  // Lane j sees the carrier mask j bins late, so in one sweep of the buffer it
  // sums the magnitudes for offset pass_base - 64 + j. After the sweep the
  // lanes shift down one place a cycle, lane 0 is compared, and zeros enter at
  // the top, which leaves every lane cleared for the next pass.
  logic                    lane_clk;
  logic [OFFSET_LANES-1:0] lane_mask_q;

  psync_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_clock_on_q),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_mask_q <= '0;
    end else begin
      lane_mask_q <= {lane_mask_q[OFFSET_LANES-2:0], s4_mask_q};
    end
  end

  assign lane_score[OFFSET_LANES] = '0;

  for (genvar j = 0; j < OFFSET_LANES; j++) begin : g_lane
    logic [14:0] addend;

    assign addend = magnitude_q & {15{lane_mask_q[j]}};

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_score[j] <= '0;
      end else if (lane_shift_q) begin
        lane_score[j] <= lane_score[j+1];
      end else begin
        lane_score[j] <= lane_score[j] + SCORE_WIDTH'(addend);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Offset search
  // --------------------------------------------------------------------------

  // Offsets arrive in rising order, so a strict compare keeps the lowest of
  // equal scores. Lanes past offset 64 in the last pass are skipped.
  logic best_update;
  logic best_clk;

  assign best_update = (state_q == READOUT) & (readout_offset_q <= 8'(LAST_OFFSET))
                     & (lane_score[0] > best_score_q);

  psync_clock_gate u_best_gate (
    .clk         (clk),
    .enable      ((state_q == START) | best_update),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_score_q  <= '0;
      best_offset_q <= '0;
    end else if (state_q == START) begin
      best_score_q  <= '0;
      best_offset_q <= '0;
    end else begin
      best_score_q  <= lane_score[0];
      best_offset_q <= readout_offset_q;
    end
  end

  // --------------------------------------------------------------------------
  // Differential demodulation
  // --------------------------------------------------------------------------

  // Each active carrier is read once and takes two cycles, I*I' in the first
  // and Q*Q' in the second, through one multiplier split at bit 7 of the
  // previous carrier. Only the sign of the sum is kept, and for a sum of
  // 128 high + low it is the sign of high + (low >>> 7).
  logic               active;
  logic               second_q;
  logic               previous_clk;
  logic               previous_quadrature_clk;
  logic               product_clk;
  logic               sum_clk;
  logic signed [13:0] held_quadrature_q;
  logic signed [13:0] prev_in_phase_q;
  logic signed [13:0] prev_quadrature_q;
  logic signed [13:0] factor;
  logic signed [13:0] prev_factor;
  logic signed [20:0] product_high_q;
  logic signed [20:0] product_low_q;
  logic               product_first_q;
  logic               product_second_q;
  logic signed [21:0] sum_high_q;
  logic signed [21:0] sum_low_q;
  logic               sum_ready_q;
  logic [8:0]         result_index_q;

  assign active      = s3_mask_q & demod_mode_q;
  assign factor      = second_q ? held_quadrature_q : in_phase;
  assign prev_factor = second_q ? prev_quadrature_q : prev_in_phase_q;

  psync_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    prev_in_phase_q   <= in_phase;
    held_quadrature_q <= quadrature;
  end

  psync_clock_gate u_previous_quadrature_gate (
    .clk         (clk),
    .enable      (second_q),
    .test_enable (scan_en),
    .gated_clk   (previous_quadrature_clk)
  );

  always_ff @(posedge previous_quadrature_clk) begin
    prev_quadrature_q <= held_quadrature_q;
  end

  // The products are summed only in the two cycles after an active carrier
  psync_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (active | second_q),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_high_q <= 21'(factor * $signed(prev_factor[13:7]));
    product_low_q  <= 21'(factor * $signed({1'b0, prev_factor[6:0]}));
  end

  psync_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_first_q | product_second_q),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (product_first_q) begin
      sum_high_q <= 22'(product_high_q);
      sum_low_q  <= 22'(product_low_q);
    end else begin
      sum_high_q <= sum_high_q + 22'(product_high_q);
      sum_low_q  <= sum_low_q + 22'(product_low_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_q         <= 1'b0;
      product_first_q  <= 1'b0;
      product_second_q <= 1'b0;
      sum_ready_q      <= 1'b0;
    end else begin
      second_q         <= active;
      product_first_q  <= active;
      product_second_q <= second_q;
      sum_ready_q      <= product_second_q;
    end
  end

  // Signalling bit and pattern bits, carrier 0 has no reference
  logic signed [22:0] sign_sum;
  logic [5:0]         s1_position;
  logic [7:0]         s2_position;
  logic [7:0]         s1_bits;
  logic [15:0]        s2_bits;
  logic               signal_bit_q;
  logic               count_s1_q;
  logic               count_s2_q;
  logic [7:0]         s1_bits_q;
  logic [15:0]        s2_bits_q;
  logic               result_clk;

  assign sign_sum    = 23'(sum_high_q) + 23'(sum_low_q >>> 7);
  assign s1_position = result_index_q[5:0];
  assign s2_position = result_index_q[7:0] - 8'd64;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      s1_bits[j] = S1_PATTERN[j][s1_position];
    end
    for (int j = 0; j < 16; j++) begin
      s2_bits[j] = S2_PATTERN[j][s2_position];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_s1_q <= 1'b0;
      count_s2_q <= 1'b0;
    end else begin
      count_s1_q <= sum_ready_q & (((result_index_q != 9'd0) & (result_index_q < 9'd64))
                                   | (result_index_q >= 9'd320));
      count_s2_q <= sum_ready_q & (result_index_q >= 9'd64) & (result_index_q < 9'd320);
    end
  end

  // The signalling and pattern bits are read only with count_s1_q or
  // count_s2_q, which follow sum_ready_q, so they load with the index.
  psync_clock_gate u_result_gate (
    .clk         (clk),
    .enable      ((state_q == PREP) | sum_ready_q),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_index_q <= '0;
      signal_bit_q   <= 1'b0;
      s1_bits_q      <= '0;
      s2_bits_q      <= '0;
    end else begin
      if (state_q == PREP) begin
        result_index_q <= '0;
      end else begin
        result_index_q <= result_index_q + 9'd1;
      end
      signal_bit_q <= (sign_sum < 23'sd0) ^ DESCRAMBLE_TABLE[result_index_q];
      s1_bits_q    <= s1_bits;
      s2_bits_q    <= s2_bits;
    end
  end

  // --------------------------------------------------------------------------
  // S1 and S2 match counts
  // --------------------------------------------------------------------------

  // Like the lanes, the counts shift down during the search and are left at
  // zero for the next decode.
  logic count_clk;

  assign s1_count[8]  = '0;
  assign s2_count[16] = '0;

  psync_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_shift_q | count_s1_q | count_s2_q),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  for (genvar j = 0; j < 8; j++) begin : g_s1_count
    logic match;

    assign match = count_s1_q & (signal_bit_q == s1_bits_q[j]);

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        s1_count[j] <= '0;
      end else if (count_shift_q) begin
        s1_count[j] <= s1_count[j+1];
      end else begin
        s1_count[j] <= s1_count[j] + 7'(match);
      end
    end
  end

  for (genvar j = 0; j < 16; j++) begin : g_s2_count
    logic match;

    assign match = count_s2_q & (signal_bit_q == s2_bits_q[j]);

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        s2_count[j] <= '0;
      end else if (count_shift_q) begin
        s2_count[j] <= s2_count[j+1];
      end else begin
        s2_count[j] <= s2_count[j] + 9'(match);
      end
    end
  end

  // Pattern search, lowest index of equal counts
  logic pattern_clk;

  psync_clock_gate u_pattern_gate (
    .clk         (clk),
    .enable      ((state_q == START) | (state_q == SEARCH)),
    .test_enable (scan_en),
    .gated_clk   (pattern_clk)
  );

  always_ff @(posedge pattern_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_s1_q <= '0;
      best_s2_q <= '0;
      best_n1_q <= '0;
      best_n2_q <= '0;
    end else if (state_q == START) begin
      best_s1_q <= '0;
      best_s2_q <= '0;
      best_n1_q <= '0;
      best_n2_q <= '0;
    end else begin
      if (~count_q[3] & (s1_count[0] > best_n1_q)) begin
        best_s1_q <= count_q[2:0];
        best_n1_q <= s1_count[0];
      end
      if (s2_count[0] > best_n2_q) begin
        best_s2_q <= count_q[3:0];
        best_n2_q <= s2_count[0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Result
  // --------------------------------------------------------------------------

  logic report_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_stb <= 1'b0;
    end else begin
      dec_stb <= state_q == REPORT;
    end
  end

  psync_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (state_q == REPORT),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_ok   <= 1'b0;
      dec_data <= '0;
    end else begin
      dec_ok   <= (best_n1_q >= 7'd96) & (best_n2_q >= 9'd192);
      dec_data <= {best_offset_q - 8'd64, best_s1_q, best_s2_q, best_n1_q, best_n2_q, 7'd0};
    end
  end

endmodule

`default_nettype wire
