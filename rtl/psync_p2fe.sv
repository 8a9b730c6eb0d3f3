// ============================================================================
// psync_p2fe.sv : carrier port, P2 pilots and pair writes
// ============================================================================

`default_nettype none

module psync_p2fe
  import psync_tables_pkg::*;
(
  input  wire logic         clk,
  input  wire logic         rst_n,
  input  wire logic         scan_en,

  input  wire logic         car_tvalid,
  output logic              car_tready,
  input  wire logic [111:0] car_tdata,
  input  wire logic         car_tlast,
  input  wire logic [7:0]   car_tuser,

  output logic              p1a_valid,
  output logic              p1a_first,
  output logic              p1a_last,
  output logic      [111:0] p1a_data,
  output logic              p1a_abort,
  input  wire logic         buffer_free,

  input  wire logic         det_stb,
  input  wire logic         dec_stb,
  input  wire logic         dec_ok,
  input  wire logic [37:0]  dec_data,

  input  wire logic         store_empty,
  input  wire logic         store_ready,
  output logic              fill_start,
  output logic              fill_done,
  output logic              fill_abort,
  output logic      [14:0]  fill_kmax,
  output logic      [3:0]   fill_tag,
  output logic              wr_valid,
  output logic      [2:0]   wr_bank,
  output logic      [9:0]   wr_address,
  output logic      [63:0]  wr_data,

  output logic              ev_p2_dropped,
  output logic              ev_car_error
);

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_PART = 2'd1;
  localparam logic [1:0] MODE_FILL = 2'd2;
  localparam logic [1:0] MODE_SKIP = 2'd3;

  localparam logic [12:0] PART_A_LAST = 13'd255;

  // ==========================================================================
  // Carrier port
  // ==========================================================================

  logic        accept;
  logic        in_symbol;
  logic        symbol_is_part;
  logic        next_in_symbol;
  logic        next_is_part;
  logic        starts_part;
  logic        starts_p2;
  logic        buffer_claim;
  logic        buffer_wait;
  logic        store_claim;
  logic        store_wait;
  logic        result_held;
  logic        idle_ready;
  logic        ready_next;

  // Symbol-stage feedback that releases the claims
  logic        part_aborted;
  logic        part_completed;
  logic        p2_not_admitted;

  assign accept      = car_tvalid & car_tready;
  assign starts_part = car_tuser[3:0] == 4'd0;
  assign starts_p2   = (car_tuser[2:0] != 3'd0) & (car_tuser[2:0] != 3'd7);

  assign next_in_symbol = accept ? ~car_tlast : in_symbol;
  assign next_is_part   = (accept & ~in_symbol) ? starts_part : symbol_is_part;

  // A first beat may be of any kind, so the spectrum buffer must be free and,
  // while a decode result is held, the store must be empty. The claims cover
  // the cycles before the decoder and the store show what this unit started.
  assign idle_ready = buffer_free & ~buffer_claim & (~result_held | (store_empty & ~store_claim));

  // The cycle after a last beat is always idle, so that the claims of a
  // one-beat symbol are seen before the next first beat is taken.
  always_comb begin
    if (accept & car_tlast) begin
      ready_next = 1'b0;
    end else if (next_in_symbol) begin
      ready_next = ~(next_is_part & accept);
    end else begin
      ready_next = idle_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      car_tready     <= 1'b0;
      in_symbol      <= 1'b0;
      symbol_is_part <= 1'b0;
    end else begin
      car_tready     <= ready_next;
      in_symbol      <= next_in_symbol;
      symbol_is_part <= next_is_part;
    end
  end

  // --------------------------------------------------------------------------
  // Buffer and store claims
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_claim <= 1'b0;
      buffer_wait  <= 1'b0;
      store_claim  <= 1'b0;
      store_wait   <= 1'b0;
    end else begin
      if (accept & ~in_symbol & starts_part) begin
        buffer_claim <= 1'b1;
      end else if (part_aborted | (buffer_wait & ~buffer_free)) begin
        buffer_claim <= 1'b0;
      end

      if (part_completed) begin
        buffer_wait <= 1'b1;
      end else if (~buffer_free) begin
        buffer_wait <= 1'b0;
      end

      if (accept & ~in_symbol & starts_p2) begin
        store_claim <= 1'b1;
      end else if (p2_not_admitted | (store_wait & ~store_empty)) begin
        store_claim <= 1'b0;
      end

      if (fill_start) begin
        store_wait <= 1'b1;
      end else if (~store_empty) begin
        store_wait <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------

  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [3:0]   beat_user;
  logic [3:0]   beat_tag;
  logic [111:0] beat_data;
  logic         beat_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  // The beat fields are read only in the cycle after a transfer. The reset
  // keeps the fields that the framing gates decode known before the first
  // transfer.
  psync_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_first <= 1'b0;
      beat_last  <= 1'b0;
      beat_user  <= '0;
      beat_tag   <= '0;
    end else begin
      beat_first <= ~in_symbol;
      beat_last  <= car_tlast;
      beat_user  <= car_tuser[3:0];
      beat_tag   <= car_tuser[7:4];
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_data <= car_tdata;
  end

  // ==========================================================================
  // Decode result
  // ==========================================================================

  logic [1:0] offset_low;
  logic [4:0] symbol_count;
  logic       admit_counted;

  // A decode result and a detection in one cycle are taken in the order of
  // their p1_data words, decode first, so the detection clears the result.
  // Only the offset mod 4 is kept, which is all the lane alignment needs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_held  <= 1'b0;
      offset_low   <= '0;
      symbol_count <= '0;
    end else begin
      if (det_stb | (dec_stb & ~dec_ok)) begin
        result_held <= 1'b0;
      end else if (dec_stb) begin
        result_held <= 1'b1;
      end

      if (dec_stb & dec_ok) begin
        offset_low <= dec_data[31:30];
      end

      // The count stops at 16, above every N_P2, so it never wraps back
      // into the admitted range.
      if (dec_stb) begin
        symbol_count <= '0;
      end else if (admit_counted & ~symbol_count[4]) begin
        symbol_count <= symbol_count + 5'd1;
      end
    end
  end

  // ==========================================================================
  // Symbol framing and lane alignment
  // ==========================================================================

  logic [1:0]   mode;
  logic [12:0]  beat_index;
  logic [12:0]  last_index;
  logic [1:0]   lead;
  logic [14:0]  symbol_kmax;
  logic [3:0]   symbol_tag;
  logic         pn_bit;
  logic [10:0]  reference;
  logic [1:0]   phase;
  logic         flush;
  logic [111:0] previous;

  // first beat decode
  logic [2:0]   first_code;
  logic         first_p2_code;
  logic         first_bad_code;
  logic         first_is_part;
  logic [14:0]  first_kmax;
  logic         room;
  logic         admit;
  logic [1:0]   first_lead;
  logic [12:0]  expected_last;

  assign first_code     = beat_user[2:0];
  assign first_is_part  = beat_user == 4'd0;
  assign first_p2_code  = (first_code != 3'd0) & (first_code != 3'd7);
  assign first_kmax     = kmax(beat_user);
  assign first_bad_code = ~first_is_part & (first_kmax == 15'd0);
  assign expected_last  = first_is_part ? PART_A_LAST : first_kmax[14:2];

  // A one-beat symbol is malformed whatever its kind, so it never reaches the
  // store or the decoder.
  assign room  = result_held & store_empty & (symbol_count < symbols_per_frame(first_code));
  assign admit = ~first_is_part & ~first_bad_code & ~beat_last & room;

  // lead = (N/2 - K_max/2 + d N/1024) mod 4. Only 1K has N/2 - K_max/2 off a
  // multiple of four, and d N/1024 is a multiple of four from 4K up.
  always_comb begin
    case (first_code)
      3'd1:    first_lead = offset_low + 2'd2;
      3'd2:    first_lead = {offset_low[0], 1'b0};
      default: first_lead = 2'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Length check
  // --------------------------------------------------------------------------

  // Dropped P2 symbols are checked too. Checking stops at the first error,
  // and the rest of the symbol is skipped up to its last beat.
  logic at_expected;
  logic length_error;
  logic checking;
  logic symbol_checked;

  assign at_expected  = beat_first ? 1'b0 : (beat_index == last_index);
  assign checking     = beat_first ? ~first_bad_code : symbol_checked;
  assign length_error = beat_valid & checking & (beat_last != at_expected);

  // --------------------------------------------------------------------------
  // Lane rotation
  // --------------------------------------------------------------------------

  // Aligned beat b holds carriers 4b .. 4b + 3. It is formed when input beat
  // b + 1 arrives, from the upper lanes of the previous beat and the lower
  // lanes of the current one. The last aligned beat holds only carrier K_max
  // and is formed from the previous beat alone in the cycle after car_tlast.
  logic [3:0][27:0] previous_lane;
  logic [2:0][27:0] current_lane;
  logic [6:0][27:0] window;
  logic [3:0][27:0] aligned;

  assign previous_lane = previous;
  assign current_lane  = beat_data[83:0];
  assign window        = {current_lane, previous_lane};

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      aligned[j] = window[j + 32'(lead)];
    end
  end

  // --------------------------------------------------------------------------
  // Reference sequence, four carriers a beat
  // --------------------------------------------------------------------------

  logic [10:0] reference_next;
  logic [3:0]  lane_sign;

  assign reference_next = {reference[6:0],
                           reference[8] ^ reference[10],
                           reference[7] ^ reference[9],
                           reference[6] ^ reference[8],
                           reference[5] ^ reference[7]};

  assign lane_sign = {reference[7], reference[8], reference[9], reference[10]} ^ {4{pn_bit}};

  // --------------------------------------------------------------------------
  // Symbol state
  // --------------------------------------------------------------------------

  logic        aligned_valid;
  logic        aligned_last;
  logic        fill_beat;
  logic [27:0] first_hold;
  logic        first_hold_sign;
  logic [27:0] odd_hold;
  logic        odd_hold_sign;

  assign fill_beat     = beat_valid & ~beat_first & (mode == MODE_FILL) & ~length_error;
  assign aligned_valid = fill_beat | flush;
  assign aligned_last  = flush;

  assign part_aborted    = p1a_abort;
  assign part_completed  = p1a_last;
  assign p2_not_admitted = beat_valid & beat_first & ~first_is_part & ~admit;
  // Every symbol with a P2 code takes the next l while a result is held,
  // a malformed or dropped one included.
  assign admit_counted   = beat_valid & beat_first & first_p2_code & result_held;

  // Event flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush         <= 1'b0;
      p1a_valid     <= 1'b0;
      p1a_first     <= 1'b0;
      p1a_last      <= 1'b0;
      p1a_abort     <= 1'b0;
      ev_p2_dropped <= 1'b0;
      ev_car_error  <= 1'b0;
    end else begin
      flush         <= fill_beat & beat_last;
      p1a_valid     <= 1'b0;
      p1a_first     <= 1'b0;
      p1a_last      <= 1'b0;
      p1a_abort     <= 1'b0;
      ev_p2_dropped <= 1'b0;
      ev_car_error  <= length_error;

      if (beat_valid & beat_first) begin
        if (first_bad_code) begin
          ev_car_error  <= 1'b1;
          ev_p2_dropped <= first_p2_code & ~room;
        end else if (first_is_part) begin
          p1a_valid <= ~length_error;
          p1a_first <= ~length_error;
          p1a_abort <= length_error;
        end else if (~admit) begin
          ev_p2_dropped <= ~room;
        end
      end else if (beat_valid & (mode == MODE_PART)) begin
        p1a_valid <= ~length_error;
        p1a_last  <= ~length_error & beat_last;
        p1a_abort <= length_error;
      end
    end
  end

  // Mode and beat count, once a beat
  logic frame_clk;

  psync_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode           <= MODE_IDLE;
      symbol_checked <= 1'b0;
      beat_index     <= '0;
    end else begin
      if (beat_first) begin
        beat_index     <= 13'd1;
        symbol_checked <= ~first_bad_code & ~length_error;
        if (first_bad_code) begin
          mode <= MODE_SKIP;
        end else if (first_is_part) begin
          mode <= MODE_PART;
        end else if (admit) begin
          mode <= MODE_FILL;
        end else begin
          mode <= MODE_SKIP;
        end
      end else begin
        beat_index <= beat_index + 13'd1;
        if (length_error) begin
          mode           <= MODE_SKIP;
          symbol_checked <= 1'b0;
        end
      end

      if (beat_last) begin
        mode <= MODE_IDLE;
      end
    end
  end

  // The previous beat doubles as the part-A data register.
  always_ff @(posedge frame_clk) begin
    previous <= beat_data;
  end

  // Symbol header, from the first beat
  logic header_clk;

  psync_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (beat_valid & beat_first),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_index  <= '0;
      lead        <= '0;
      symbol_kmax <= '0;
      symbol_tag  <= '0;
      pn_bit      <= 1'b0;
    end else begin
      last_index  <= expected_last;
      lead        <= first_lead;
      symbol_kmax <= first_kmax;
      symbol_tag  <= beat_tag;
      pn_bit      <= PN_BITS[symbol_count[3:0]];
    end
  end

  // Reference sequence and pilot phase
  logic reference_clk;

  psync_clock_gate u_reference_gate (
    .clk         (clk),
    .enable      ((beat_valid & beat_first) | aligned_valid),
    .test_enable (scan_en),
    .gated_clk   (reference_clk)
  );

  always_ff @(posedge reference_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference <= REF_INIT;
      phase     <= '0;
    end else if (beat_valid & beat_first) begin
      reference <= ref_start(beat_user);
      phase     <= '0;
    end else begin
      reference <= reference_next;
      phase     <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  assign p1a_data = previous;

  // --------------------------------------------------------------------------
  // Pilot selection
  // --------------------------------------------------------------------------

  // Pair m takes carriers 6m and 6m + 3. Over three aligned beats they sit in
  // lanes 0 and 3 (phase 0), lane 2 (phase 1) and lane 1 (phase 2). K_max is
  // a multiple of 12 in every mode, so the last aligned beat has phase 0 and
  // its pair takes carrier K_max - 3 from the phase-2 beat before it.
  logic        pilot_valid;
  logic        pilot_last;
  logic        pilot_start;
  logic        pilot_abort;
  logic [27:0] pilot_upper;
  logic        pilot_upper_sign;
  logic [27:0] pilot_lower;
  logic        pilot_lower_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_valid <= 1'b0;
      pilot_last  <= 1'b0;
      pilot_start <= 1'b0;
      pilot_abort <= 1'b0;
    end else begin
      pilot_valid <= aligned_valid & (phase != 2'd1);
      pilot_last  <= aligned_last;
      pilot_start <= beat_valid & beat_first & admit;
      pilot_abort <= length_error & ~beat_first & (mode == MODE_FILL);
    end
  end

  logic pilot_clk;
  logic first_hold_clk;
  logic odd_hold_clk;

  psync_clock_gate u_pilot_gate (
    .clk         (clk),
    .enable      (aligned_valid & (phase != 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (pilot_clk)
  );

  always_ff @(posedge pilot_clk) begin
    if (phase == 2'd0) begin
      pilot_upper      <= aligned[0];
      pilot_upper_sign <= lane_sign[0];
      pilot_lower      <= aligned_last ? odd_hold : aligned[3];
      pilot_lower_sign <= aligned_last ? odd_hold_sign : lane_sign[3];
    end else begin
      pilot_upper      <= first_hold;
      pilot_upper_sign <= first_hold_sign;
      pilot_lower      <= aligned[1];
      pilot_lower_sign <= lane_sign[1];
    end
  end

  psync_clock_gate u_first_hold_gate (
    .clk         (clk),
    .enable      (aligned_valid & (phase == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (first_hold_clk)
  );

  always_ff @(posedge first_hold_clk) begin
    first_hold      <= aligned[2];
    first_hold_sign <= lane_sign[2];
  end

  psync_clock_gate u_odd_hold_gate (
    .clk         (clk),
    .enable      (aligned_valid & (phase == 2'd2)),
    .test_enable (scan_en),
    .gated_clk   (odd_hold_clk)
  );

  always_ff @(posedge odd_hold_clk) begin
    odd_hold      <= aligned[1];
    odd_hold_sign <= lane_sign[1];
  end

  // ==========================================================================
  // Reference sign
  // ==========================================================================

  function automatic logic [13:0] negate(input logic [13:0] value);
    if (value == 14'h2000) begin
      negate = 14'h1fff;
    end else begin
      negate = -value;
    end
  endfunction

  logic        stripped_valid;
  logic        stripped_last;
  logic        stripped_start;
  logic        stripped_abort;
  logic [27:0] upper;
  logic [27:0] lower;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripped_valid <= 1'b0;
      stripped_last  <= 1'b0;
      stripped_start <= 1'b0;
      stripped_abort <= 1'b0;
    end else begin
      stripped_valid <= pilot_valid;
      stripped_last  <= pilot_valid & pilot_last;
      stripped_start <= pilot_start;
      stripped_abort <= pilot_abort;
    end
  end

  logic stripped_clk;

  psync_clock_gate u_stripped_gate (
    .clk         (clk),
    .enable      (pilot_valid),
    .test_enable (scan_en),
    .gated_clk   (stripped_clk)
  );

  always_ff @(posedge stripped_clk) begin
    if (pilot_upper_sign) begin
      upper <= {negate(pilot_upper[27:14]), negate(pilot_upper[13:0])};
    end else begin
      upper <= pilot_upper;
    end
    if (pilot_lower_sign) begin
      lower <= {negate(pilot_lower[27:14]), negate(pilot_lower[13:0])};
    end else begin
      lower <= pilot_lower;
    end
  end

  // ==========================================================================
  // Sum, difference and pair write
  // ==========================================================================

  logic signed [14:0] sum_i;
  logic signed [14:0] sum_q;
  logic signed [14:0] difference_i;
  logic signed [14:0] difference_q;
  logic        [2:0]  bank_count;
  logic        [9:0]  word_count;
  logic        [1:0]  done_delay;

  assign sum_i        = $signed({upper[27], upper[27:14]}) + $signed({lower[27], lower[27:14]});
  assign sum_q        = $signed({upper[13], upper[13:0]}) + $signed({lower[13], lower[13:0]});
  assign difference_i = $signed({upper[27], upper[27:14]}) - $signed({lower[27], lower[27:14]});
  assign difference_q = $signed({upper[13], upper[13:0]}) - $signed({lower[13], lower[13:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid   <= 1'b0;
      fill_start <= 1'b0;
      fill_abort <= 1'b0;
      fill_done  <= 1'b0;
      done_delay <= '0;
    end else begin
      wr_valid   <= stripped_valid;
      fill_start <= stripped_start;
      fill_abort <= stripped_abort;

      // The store turns READY on fill_done, two cycles after the last write
      // leaves, by when the pair store has written it into the bank.
      done_delay <= {done_delay[0], stripped_last};
      fill_done  <= done_delay[1];
    end
  end

  // Symbol size and tag for the store
  logic fill_clk;

  psync_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (stripped_start),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_kmax <= '0;
      fill_tag  <= '0;
    end else begin
      fill_kmax <= symbol_kmax;
      fill_tag  <= symbol_tag;
    end
  end

  // Bank and word of each pair
  logic count_clk;

  psync_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (stripped_start | stripped_valid),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_bank    <= '0;
      wr_address <= '0;
      bank_count <= '0;
      word_count <= '0;
    end else if (stripped_start) begin
      bank_count <= '0;
      word_count <= '0;
    end else begin
      wr_bank    <= bank_count;
      wr_address <= word_count;
      if (bank_count == 3'd4) begin
        bank_count <= '0;
        word_count <= word_count + 10'd1;
      end else begin
        bank_count <= bank_count + 3'd1;
      end
    end
  end

  // Pair word
  logic pair_clk;

  psync_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (stripped_valid),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    wr_data <= {{sum_i[14]}, sum_i,
                {sum_q[14]}, sum_q,
                {difference_i[14]}, difference_i,
                {difference_q[14]}, difference_q};
  end

  logic unused_inputs;
  assign unused_inputs = store_ready ^ ^dec_data[37:32] ^ ^dec_data[29:0];

endmodule

`default_nettype wire
