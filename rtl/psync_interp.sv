// ============================================================================
// psync_interp.sv : request decode, pair reads and interpolation
// ============================================================================

`default_nettype none

module psync_interp (
  input  wire logic         clk,
  input  wire logic         rst_n,
  input  wire logic         scan_en,

  input  wire logic         req_valid,
  output logic              req_ready,
  input  wire logic [31:0]  req_data,

  output logic              est_tvalid,
  input  wire logic         est_tready,
  output logic      [223:0] est_tdata,
  output logic              est_tlast,

  input  wire logic         store_ready,
  input  wire logic [14:0]  store_kmax,
  input  wire logic [3:0]   store_tag,
  output logic      [4:0]   rd_enable,
  output logic      [9:0]   rd_address0,
  output logic      [9:0]   rd_address1,
  output logic      [9:0]   rd_address2,
  output logic      [9:0]   rd_address3,
  output logic      [9:0]   rd_address4,
  input  wire logic [63:0]  rd_data0,
  input  wire logic [63:0]  rd_data1,
  input  wire logic [63:0]  rd_data2,
  input  wire logic [63:0]  rd_data3,
  input  wire logic [63:0]  rd_data4,
  output logic              store_release,
  output logic              ev_req_error,
  output logic              ev_req_stale
);

  // Entries behind the output register, for the beats in flight when
  // est_tready falls
  localparam int BUFFER_DEPTH = 6;

  // ==========================================================================
  // Functions
  // ==========================================================================

  // Sum of two residues modulo 3
  function automatic logic [1:0] add_mod3(input logic [1:0] first, input logic [1:0] second);
    logic [2:0] sum;
    sum = {1'b0, first} + {1'b0, second};
    if (sum >= 3'd3) begin
      sum = sum - 3'd3;
    end
    return sum[1:0];
  endfunction

  // Quotient digit floor((4 * remainder + digit) / 3), radix 4
  function automatic logic [1:0] quotient_digit(input logic [1:0] remainder, input logic [1:0] digit);
    logic [1:0] result;
    case ({remainder, digit})
      4'b00_00, 4'b00_01, 4'b00_10: result = 2'd0;
      4'b00_11, 4'b01_00, 4'b01_01: result = 2'd1;
      4'b01_10, 4'b01_11, 4'b10_00: result = 2'd2;
      default:                      result = 2'd3;
    endcase
    return result;
  endfunction

  // {value mod 3, floor(value / 3)} of a signed 16-bit value
  //
  // Long division by 3 in radix 4, where 4 = 1 mod 3: the remainder above
  // each digit is the sum of the digits above it, so all of them come from
  // one prefix network and every quotient digit is formed at once.
  function automatic logic [16:0] divide_by_three(input logic [15:0] value);
    logic [1:0]  digit [7];
    logic [1:0]  residue [8];
    logic [1:0]  level1 [8];
    logic [1:0]  level2 [8];
    logic [1:0]  level3 [8];
    logic [14:0] quotient;
    logic [1:0]  rest;

    for (int i = 0; i < 7; i++) begin
      digit[i] = value[2 * i +: 2];
    end

    // Top digit value[14] - 2 * value[15], then digits 6 .. 1
    case (value[15:14])
      2'b00:   residue[7] = 2'd0;
      2'b11:   residue[7] = 2'd2;
      default: residue[7] = 2'd1;
    endcase
    residue[0] = 2'd0;
    for (int i = 1; i < 7; i++) begin
      residue[i] = (digit[i] == 2'd3) ? 2'd0 : digit[i];
    end

    // Remainders of the part above each digit
    for (int i = 0; i < 8; i++) begin
      level1[i] = (i >= 1 && i + 1 <= 7) ? add_mod3(residue[i], residue[i + 1]) : residue[i];
    end
    for (int i = 0; i < 8; i++) begin
      level2[i] = (i >= 1 && i + 2 <= 7) ? add_mod3(level1[i], level1[i + 2]) : level1[i];
    end
    for (int i = 0; i < 8; i++) begin
      level3[i] = (i >= 1 && i + 4 <= 7) ? add_mod3(level2[i], level2[i + 4]) : level2[i];
    end

    quotient[14] = value[15];
    for (int i = 0; i < 7; i++) begin
      quotient[2 * i +: 2] = quotient_digit(level3[i + 1], digit[i]);
    end
    rest = add_mod3(level3[1], (digit[0] == 2'd3) ? 2'd0 : digit[0]);
    return {rest, quotient};
  endfunction

  // sat(rnd_div(v, 12), 14) from W = (v - m) / 3 + 2 + floor(m / 3), where m is
  // the weighted sum of the remainders and tie says that m is a multiple of 3
  //
  // floor(W / 4) rounds half up. A tie below zero (W a multiple of 4, not
  // above zero, m a multiple of 3) must go one further down, away from zero.
  function automatic logic [13:0] round_estimate(input logic [17:0] scaled, input logic tie);
    logic        down;
    logic [13:0] rounded;
    logic        high;
    logic        low;
    logic [13:0] result;

    down    = tie && (scaled[1:0] == 2'd0) && (scaled[17] || (scaled[15:2] == 14'd0 && !scaled[16]));
    rounded = scaled[15:2] - {13'd0, down};
    high    = !scaled[17] && (scaled[16:15] != 2'd0);
    low     = scaled[17] && ((scaled[16:15] != 2'b11) || (tie && (scaled[14:0] == 15'd0)));
    if (high) begin
      result = 14'h1FFF;
    end else if (low) begin
      result = 14'h2000;
    end else begin
      result = rounded;
    end
    return result;
  endfunction

  // ==========================================================================
  // Request stage 1: request register
  // ==========================================================================

  logic        handshake;
  logic        first_valid;
  logic [14:0] first_carrier;
  logic [7:0]  first_beats;
  logic        first_release;
  logic [3:0]  first_tag;

  assign handshake = req_valid && req_ready;

  // Reserved request bits
  logic unused_reserved;
  assign unused_reserved = ^req_data[31:28];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= handshake;
    end
  end

  logic first_request_clk;

  psync_clock_gate u_first_request_gate (
    .clk         (clk),
    .enable      (handshake),
    .test_enable (scan_en),
    .gated_clk   (first_request_clk)
  );

  always_ff @(posedge first_request_clk) begin
    first_carrier <= req_data[14:0];
    first_beats   <= req_data[22:15];
    first_release <= req_data[23];
    first_tag     <= req_data[27:24];
  end

  // Pair p stands on carrier 6p + 2. With x = k0 / 2 - 1, (k0 - 2) / 30 =
  // x / 15 starts as 17 * (x + 1), and (x + 1) mod 15 as the sum of the hex
  // digits of k0 / 2, because 16 = 1 mod 15. Carriers 0 and 1 lie below
  // pair 0.
  logic [13:0] half_carrier;
  logic [18:0] product;
  logic [5:0]  digit_sum;
  logic [4:0]  folded;
  logic        below;
  logic [16:0] margin_first;

  assign half_carrier = first_carrier[14:1];
  assign product      = {5'd0, half_carrier} + {1'b0, half_carrier, 4'd0};
  assign digit_sum    = {2'd0, half_carrier[3:0]} + {2'd0, half_carrier[7:4]} +
                        {2'd0, half_carrier[11:8]} + {4'd0, half_carrier[13:12]};
  assign folded       = {3'd0, digit_sum[5:4]} + {1'b0, digit_sum[3:0]};
  assign below        = (half_carrier == 14'd0);
  assign margin_first = {2'd0, store_kmax} - {2'd0, first_carrier};

  // ==========================================================================
  // Request stage 2: pair, bank and word of the first carrier
  // ==========================================================================

  logic        second_valid;
  logic [18:0] second_product;
  logic [4:0]  second_folded;
  logic        second_odd;
  logic        second_below;
  logic [16:0] second_margin;
  logic [7:0]  second_beats;
  logic        second_release;
  logic        second_zero;
  logic        first_stale;
  logic        flush_requests;
  logic        owner;

  // A timeout takes the store away while the interpolator still owns it.
  // From then on no bank is read, and every beat not yet issued is a zero.
  assign first_stale    = (first_tag != store_tag);
  assign flush_requests = owner && !store_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_req_error <= 1'b0;
      ev_req_stale <= 1'b0;
      second_zero  <= 1'b0;
    end else begin
      ev_req_error <= first_valid && margin_first[16] && !first_stale;
      ev_req_stale <= first_valid && first_stale;
      if (first_valid) begin
        second_zero <= first_stale || flush_requests;
      end else if (flush_requests) begin
        second_zero <= 1'b1;
      end
    end
  end

  logic second_request_clk;

  psync_clock_gate u_second_request_gate (
    .clk         (clk),
    .enable      (first_valid),
    .test_enable (scan_en),
    .gated_clk   (second_request_clk)
  );

  always_ff @(posedge second_request_clk) begin
    second_product <= product;
    second_folded  <= folded;
    second_odd     <= first_carrier[0];
    second_below   <= below;
    second_margin  <= margin_first;
    second_beats   <= first_beats;
    second_release <= first_release;
  end

  // x / 15 = (257 * product) >> 16, with the word and the next one summed in
  // parallel. Below pair 0 the first pair is pair -1, word -1 of bank 4.
  logic        low_carry;
  logic [9:0]  sum_plain;
  logic [9:0]  sum_plus_one;
  logic [9:0]  sum_plus_two;
  logic [9:0]  word_low;
  logic [9:0]  word_high;
  logic [3:0]  residue15;
  logic [4:0]  start_bank;
  logic [2:0]  start_phase;
  logic [9:0]  start_address [5];

  // Words wrap at 1024, which only carriers above every K_max reach
  assign low_carry    = ({1'b0, second_product[7:0]} + {1'b0, second_product[15:8]}) >= 9'd256;
  assign sum_plain    = second_product[17:8] + {7'd0, second_product[18:16]};
  assign sum_plus_one = second_product[17:8] + {7'd0, second_product[18:16]} + 10'd1;
  assign sum_plus_two = second_product[17:8] + {7'd0, second_product[18:16]} + 10'd2;
  assign word_low     = second_below ? 10'h3FF : (low_carry ? sum_plus_one : sum_plain);
  assign word_high    = second_below ? 10'h000 : (low_carry ? sum_plus_two : sum_plus_one);
  assign residue15    = (second_folded >= 5'd15) ? 4'(second_folded - 5'd15) : second_folded[3:0];

  // Bank p0 mod 5 = (x mod 15) / 3 as one-hot and phase (k0 - 2) mod 6 =
  // 2 * (x mod 3) + k0[0], from residue15 = (x + 1) mod 15
  always_comb begin
    case (residue15)
      4'd1, 4'd2, 4'd3:    start_bank = 5'b00001;
      4'd4, 4'd5, 4'd6:    start_bank = 5'b00010;
      4'd7, 4'd8, 4'd9:    start_bank = 5'b00100;
      4'd10, 4'd11, 4'd12: start_bank = 5'b01000;
      default:             start_bank = 5'b10000;
    endcase
    case (residue15)
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13: start_phase = {2'd0, second_odd};
      4'd2, 4'd5, 4'd8, 4'd11, 4'd14: start_phase = {2'd1, second_odd};
      default:                        start_phase = {2'd2, second_odd};
    endcase
  end

  // Banks below the first pair's bank start one word further on
  assign start_address[0] = (start_bank[4:1] != 4'd0) ? word_high : word_low;
  assign start_address[1] = (start_bank[4:2] != 3'd0) ? word_high : word_low;
  assign start_address[2] = (start_bank[4:3] != 2'd0) ? word_high : word_low;
  assign start_address[3] = start_bank[4] ? word_high : word_low;
  assign start_address[4] = word_low;

  // ==========================================================================
  // Beat issue
  // ==========================================================================

  // The bank, phase, margin and address registers describe the beat issued
  // last, and the next beat is one step on from them.
  logic [7:0]  beats_left;
  logic        active_release;
  logic        active_zero;
  logic [4:0]  active_bank;
  logic [2:0]  active_phase;
  logic [16:0] active_margin;
  logic [9:0]  bank_address [5];
  logic [2:0]  credit;
  logic [2:0]  credit_next;
  logic        delivered;

  logic        room;
  logic        more;
  logic        start_issue;
  logic        step_issue;
  logic        issue;
  logic        step_carry;
  logic [2:0]  step_phase;
  logic [4:0]  step_bank;
  logic [4:0]  new_bank;
  logic [2:0]  new_phase;
  logic [3:0]  new_lanes;
  logic [3:0]  start_lanes;
  logic [3:0]  step_lanes;
  logic        new_last;
  logic        new_release;
  logic        new_zero;
  logic [4:0]  new_enable;
  logic        start_nonnegative;
  logic        start_four;
  logic        step_four;
  logic        step_eight;
  logic [3:0]  start_near;
  logic [3:0]  step_near;
  logic [3:0]  new_top;
  logic        new_below;

  // A beat issues only where the output register and buffer hold a place
  // for it. The credit counts from registers alone, so that est_tready stays
  // out of the issue logic, and a place freed at the output is seen one cycle
  // later: seven places keep beats issuing in every cycle.
  assign delivered   = est_tvalid && est_tready;
  assign room        = (credit != 3'(BUFFER_DEPTH + 1));
  assign more        = (beats_left != 8'd0);
  assign start_issue = room && !more && second_valid;
  assign step_issue  = room && more;
  assign issue       = start_issue || step_issue;

  // Next phase and bank: four carriers on
  assign step_carry = (active_phase >= 3'd2);
  assign step_phase = step_carry ? (active_phase - 3'd2) : (active_phase + 3'd4);
  assign step_bank  = step_carry ? {active_bank[3:0], active_bank[4]} : active_bank;

  // Lanes at or below K_max
  assign start_nonnegative = !second_margin[16];
  assign start_four        = start_nonnegative && (second_margin[15:2] != 14'd0);
  assign step_four         = !active_margin[16] && (active_margin[15:2] != 14'd0);
  assign step_eight        = !active_margin[16] && (active_margin[15:3] != 13'd0);

  assign start_lanes[0] = start_nonnegative;
  assign start_lanes[1] = start_four || (start_nonnegative && (second_margin[1:0] >= 2'd1));
  assign start_lanes[2] = start_four || (start_nonnegative && (second_margin[1:0] >= 2'd2));
  assign start_lanes[3] = start_four || (start_nonnegative && (second_margin[1:0] == 2'd3));
  assign step_lanes[0]  = step_four;
  assign step_lanes[1]  = step_eight || (step_four && (active_margin[1:0] >= 2'd1));
  assign step_lanes[2]  = step_eight || (step_four && (active_margin[1:0] >= 2'd2));
  assign step_lanes[3]  = step_eight || (step_four && (active_margin[1:0] == 2'd3));

  // Lanes at most four carriers below K_max lie between the last two pairs
  for (genvar j = 0; j < 4; j++) begin : g_near
    assign start_near[j] = (second_margin[16:3] == 14'd0) && (second_margin[2:0] <= 3'(j + 4));
    assign step_near[j]  = (active_margin[16:4] == 13'd0) && (active_margin[3:0] <= 4'(j + 8));
  end

  assign new_bank    = start_issue ? start_bank : step_bank;
  assign new_phase   = start_issue ? start_phase : step_phase;
  assign new_zero    = flush_requests || (start_issue ? second_zero : active_zero);
  assign new_lanes   = new_zero ? 4'd0 : (start_issue ? start_lanes : step_lanes);
  assign new_last    = start_issue ? (second_beats == 8'd0) : (beats_left == 8'd1);
  assign new_release = !new_zero && (start_issue ? second_release : active_release);
  assign new_top     = new_lanes & (start_issue ? start_near : step_near);
  assign new_below   = start_issue && second_below;

  // Pairs p and p + 1 always, p + 2 for phases 4 and 5
  assign new_enable[0] = new_bank[0] || new_bank[4] || ((new_phase >= 3'd4) && new_bank[3]);
  assign new_enable[1] = new_bank[1] || new_bank[0] || ((new_phase >= 3'd4) && new_bank[4]);
  assign new_enable[2] = new_bank[2] || new_bank[1] || ((new_phase >= 3'd4) && new_bank[0]);
  assign new_enable[3] = new_bank[3] || new_bank[2] || ((new_phase >= 3'd4) && new_bank[1]);
  assign new_enable[4] = new_bank[4] || new_bank[3] || ((new_phase >= 3'd4) && new_bank[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_zero <= 1'b0;
      rd_enable   <= 5'd0;
    end else begin
      rd_enable <= issue ? (new_enable & {5{new_lanes[0]}}) : 5'd0;

      // The mark must stick while the output is stalled, so that no beat of
      // the request reads a bank once the store has been handed back.
      if (start_issue) begin
        active_zero <= new_zero;
      end else if (flush_requests) begin
        active_zero <= 1'b1;
      end
    end
  end

  // Issue registers
  logic issue_clk;

  psync_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_left     <= 8'd0;
      active_release <= 1'b0;
      active_bank    <= 5'b00001;
      active_phase   <= 3'd0;
      active_margin  <= 17'd0;
      for (int j = 0; j < 5; j++) begin
        bank_address[j] <= 10'd0;
      end
    end else if (start_issue) begin
      beats_left     <= second_beats;
      active_release <= second_release;
      active_bank    <= start_bank;
      active_phase   <= start_phase;
      active_margin  <= second_margin;
      for (int j = 0; j < 5; j++) begin
        bank_address[j] <= start_address[j];
      end
    end else begin
      beats_left    <= beats_left - 8'd1;
      active_bank   <= step_bank;
      active_phase  <= step_phase;
      active_margin <= active_margin - 17'd4;
      for (int j = 0; j < 5; j++) begin
        bank_address[j] <= bank_address[j] + {9'd0, step_carry && active_bank[j]};
      end
    end
  end

  assign rd_address0 = bank_address[0];
  assign rd_address1 = bank_address[1];
  assign rd_address2 = bank_address[2];
  assign rd_address3 = bank_address[3];
  assign rd_address4 = bank_address[4];

  // ==========================================================================
  // Beat pipeline: issue, SRAM access, read registers
  // ==========================================================================

  logic       issue_valid;
  logic       issue_last;
  logic       issue_release;
  logic [4:0] issue_bank;
  logic [2:0] issue_phase;
  logic [3:0] issue_lanes;
  logic [3:0] issue_top;
  logic       issue_below;
  logic       access_valid;
  logic       access_last;
  logic [4:0] access_bank;
  logic [2:0] access_phase;
  logic [3:0] access_lanes;
  logic [3:0] access_top;
  logic       access_below;
  logic       read_valid;
  logic       read_last;
  logic [4:0] read_bank;
  logic [2:0] read_phase;
  logic [3:0] read_lanes;
  logic [3:0] read_top;
  logic       read_below;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid  <= 1'b0;
      access_valid <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      issue_valid  <= issue;
      access_valid <= issue_valid;
      read_valid   <= access_valid;
    end
  end

  // Issue stage, on the issue registers' gate. From here to the output each
  // stage register loads only with a beat and holds in between. Every reader
  // takes it only together with the valid bit of its stage, so the held
  // values are never seen.
  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_last    <= 1'b0;
      issue_release <= 1'b0;
      issue_bank    <= 5'd0;
      issue_phase   <= 3'd0;
      issue_lanes   <= 4'd0;
      issue_top     <= 4'd0;
      issue_below   <= 1'b0;
    end else begin
      issue_last    <= new_last;
      issue_release <= new_release;
      issue_bank    <= new_bank;
      issue_phase   <= new_phase;
      issue_lanes   <= new_lanes;
      issue_top     <= new_top;
      issue_below   <= new_below;
    end
  end

  // Access stage
  logic access_clk;

  psync_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_last  <= 1'b0;
      access_bank  <= 5'd0;
      access_phase <= 3'd0;
      access_lanes <= 4'd0;
      access_top   <= 4'd0;
      access_below <= 1'b0;
    end else begin
      access_last  <= issue_last;
      access_bank  <= issue_bank;
      access_phase <= issue_phase;
      access_lanes <= issue_lanes;
      access_top   <= issue_top;
      access_below <= issue_below;
    end
  end

  // Read stage
  logic read_clk;

  psync_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last  <= 1'b0;
      read_bank  <= 5'd0;
      read_phase <= 3'd0;
      read_lanes <= 4'd0;
      read_top   <= 4'd0;
      read_below <= 1'b0;
    end else begin
      read_last  <= access_last;
      read_bank  <= access_bank;
      read_phase <= access_phase;
      read_lanes <= access_lanes;
      read_top   <= access_top;
      read_below <= access_below;
    end
  end

  // ==========================================================================
  // Request flow control and release
  // ==========================================================================

  logic second_valid_next;
  logic left_small;
  logic left_four;
  logic credit_full;
  logic blocked;
  logic blocked_next;
  logic release_next;

  assign second_valid_next = first_valid || (second_valid && !start_issue);

  // At most four beats left to issue after this cycle, and only three while
  // the output register and buffer are full. The beats ahead of a new
  // request's first beat then number at most ten, which bounds its latency
  // while est_tready is high.
  always_comb begin
    if (start_issue) begin
      left_small = (second_beats <= 8'd4);
      left_four  = (second_beats == 8'd4);
    end else if (step_issue) begin
      left_small = (beats_left <= 8'd5);
      left_four  = (beats_left == 8'd5);
    end else begin
      left_small = (beats_left <= 8'd4);
      left_four  = (beats_left == 8'd4);
    end
  end

  assign credit_full = (credit_next == 3'(BUFFER_DEPTH + 1));

  // A request with the release flag and the store's tag closes the store to
  // further requests.
  assign blocked_next = store_ready && (blocked || (handshake && req_data[23] && (req_data[27:24] == store_tag)));

  // The release goes out in the cycle after the flagged request's last read
  // issued. After a timeout it goes out once no request is left in the first
  // stage, where it could not yet be marked, and no read is on its way to a
  // bank.
  assign release_next = owner && !store_release &&
                        ((issue_valid && issue_last && issue_release) ||
                         (flush_requests && !req_ready && !first_valid && (rd_enable == 5'd0)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid  <= 1'b0;
      req_ready     <= 1'b0;
      blocked       <= 1'b0;
      owner         <= 1'b0;
      store_release <= 1'b0;
    end else begin
      second_valid  <= second_valid_next;
      req_ready     <= store_ready && !blocked_next && !handshake && !first_valid &&
                       !(second_valid && !start_issue) && left_small && !(left_four && credit_full);
      blocked       <= blocked_next;
      owner         <= (owner || (store_ready && !store_release)) && !release_next;
      store_release <= release_next;
    end
  end

  // ==========================================================================
  // Crossbar: pairs p, p + 1 and p + 2 from their banks, in thirds
  // ==========================================================================

  logic [63:0] read_word [5];
  logic [63:0] slot_word [3];
  logic [16:0] slot_split [12];
  logic [14:0] slot_third [12];
  logic [1:0]  slot_rest [12];

  assign read_word[0] = rd_data0;
  assign read_word[1] = rd_data1;
  assign read_word[2] = rd_data2;
  assign read_word[3] = rd_data3;
  assign read_word[4] = rd_data4;

  // Slot s takes bank (b + s) mod 5, a rotation of the one-hot bank
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      slot_word[s] = 64'd0;
      for (int j = 0; j < 5; j++) begin
        slot_word[s] = slot_word[s] | (read_word[(j + s) % 5] & {64{read_bank[j]}});
      end
    end
  end

  // Component c of slot s at index 4 * s + c, c = 0 for S_I
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int c = 0; c < 4; c++) begin
        slot_split[4 * s + c] = divide_by_three(slot_word[s][48 - 16 * c +: 16]);
      end
    end
  end

  // Crossbar registers, loaded with read data
  logic cross_clk;

  psync_clock_gate u_cross_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    for (int i = 0; i < 12; i++) begin
      slot_third[i] <= slot_split[i][14:0];
      slot_rest[i]  <= slot_split[i][16:15];
    end
  end

  // Lane j takes A from slot o and B from slot o + 1. The weights 6 - f and f
  // are rows of shifted copies, the first two of A and the last two of B:
  //   f = 0: 4A + 2A           f = 1: 4A + A + B      f = 2: 4A + 2B
  //   f = 3: 2A + A + 2B + B   f = 4: 2A + 4B         f = 5: A + 4B + B
  // A lane above K_max gets no weight at all, which gives a zero estimate.
  // Carriers below pair 0 take pair 0 alone. The last two pairs stand three
  // carriers apart, so between them the phase counts double, and from the
  // last pair's carrier up a lane takes that pair alone. Such a lane had a
  // phase of 3 or more, which never comes from the upper slots, so the last
  // pair is in slot 1.
  logic [3:0] lane_upper_next;
  logic [2:0] lane_first_row_next [4];
  logic [1:0] lane_second_row_next [4];
  logic [2:0] lane_third_row_next [4];
  logic [3:0] lane_fourth_row_next;
  logic [2:0] lane_lower_weight_next [4];
  logic [2:0] lane_upper_weight_next [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [3:0] position;
      logic [2:0] phase;
      logic       upper;
      position = {1'b0, read_phase} + 4'(j);
      upper    = (position >= 4'd6);
      phase    = upper ? 3'(position - 4'd6) : position[2:0];
      if ((read_below && !upper) || (read_top[j] && (phase >= 3'd3))) begin
        upper = 1'b1;
        phase = 3'd0;
      end else if (read_top[j]) begin
        phase = {phase[1:0], 1'b0};
      end
      lane_upper_next[j] = upper;
      lane_first_row_next[j][2]  = read_lanes[j] && (phase <= 3'd2);
      lane_first_row_next[j][1]  = read_lanes[j] && ((phase == 3'd3) || (phase == 3'd4));
      lane_first_row_next[j][0]  = read_lanes[j] && (phase == 3'd5);
      lane_second_row_next[j][1] = read_lanes[j] && (phase == 3'd0);
      lane_second_row_next[j][0] = read_lanes[j] && ((phase == 3'd1) || (phase == 3'd3));
      lane_third_row_next[j][2]  = read_lanes[j] && ((phase == 3'd4) || (phase == 3'd5));
      lane_third_row_next[j][1]  = read_lanes[j] && ((phase == 3'd2) || (phase == 3'd3));
      lane_third_row_next[j][0]  = read_lanes[j] && (phase == 3'd1);
      lane_fourth_row_next[j]    = read_lanes[j] && ((phase == 3'd3) || (phase == 3'd5));
      lane_lower_weight_next[j]  = read_lanes[j] ? (3'd6 - phase) : 3'd0;
      lane_upper_weight_next[j]  = read_lanes[j] ? phase : 3'd0;
    end
  end

  logic       cross_valid;
  logic       cross_last;
  logic [3:0] lane_upper;
  logic [2:0] lane_first_row [4];
  logic [1:0] lane_second_row [4];
  logic [2:0] lane_third_row [4];
  logic [3:0] lane_fourth_row;
  logic [2:0] lane_lower_weight [4];
  logic [2:0] lane_upper_weight [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_valid <= 1'b0;
    end else begin
      cross_valid <= read_valid;
    end
  end

  always_ff @(posedge cross_clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_last      <= 1'b0;
      lane_upper      <= 4'd0;
      lane_fourth_row <= 4'd0;
      for (int j = 0; j < 4; j++) begin
        lane_first_row[j]    <= 3'd0;
        lane_second_row[j]   <= 2'd0;
        lane_third_row[j]    <= 3'd0;
        lane_lower_weight[j] <= 3'd0;
        lane_upper_weight[j] <= 3'd0;
      end
    end else begin
      cross_last      <= read_last;
      lane_upper      <= lane_upper_next;
      lane_fourth_row <= lane_fourth_row_next;
      for (int j = 0; j < 4; j++) begin
        lane_first_row[j]    <= lane_first_row_next[j];
        lane_second_row[j]   <= lane_second_row_next[j];
        lane_third_row[j]    <= lane_third_row_next[j];
        lane_lower_weight[j] <= lane_lower_weight_next[j];
        lane_upper_weight[j] <= lane_upper_weight_next[j];
      end
    end
  end

  // ==========================================================================
  // Interpolation: (6 - f) * A + f * B in thirds
  // ==========================================================================

  // With A = 3 * A3 + a and B = 3 * B3 + b, the exact sum is 3 * X + m, where
  // X = (6 - f) * A3 + f * B3 and m = (6 - f) * a + f * b lies in 0 .. 12.
  // The register holds W = X + 2 + floor(m / 3), so that the division by 12
  // with rounding is W / 4 (see round_estimate).
  logic [17:0] scaled_next [16];
  logic        tie_next [16];
  logic [17:0] scaled [16];
  logic        tie [16];
  logic        scaled_valid;
  logic        scaled_last;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int c = 0; c < 4; c++) begin
        logic [14:0] lower;
        logic [14:0] upper;
        logic [1:0]  lower_rest;
        logic [1:0]  upper_rest;
        logic [17:0] lower_wide;
        logic [17:0] upper_wide;
        logic [17:0] first_term;
        logic [17:0] second_term;
        logic [17:0] third_term;
        logic [17:0] fourth_term;
        logic [3:0]  remainder_sum;
        logic [2:0]  offset;
        lower       = lane_upper[j] ? slot_third[4 + c] : slot_third[c];
        upper       = lane_upper[j] ? slot_third[8 + c] : slot_third[4 + c];
        lower_rest  = lane_upper[j] ? slot_rest[4 + c] : slot_rest[c];
        upper_rest  = lane_upper[j] ? slot_rest[8 + c] : slot_rest[4 + c];
        lower_wide  = {{3{lower[14]}}, lower};
        upper_wide  = {{3{upper[14]}}, upper};
        first_term  = ((lower_wide << 2) & {18{lane_first_row[j][2]}}) |
                      ((lower_wide << 1) & {18{lane_first_row[j][1]}}) |
                      (lower_wide & {18{lane_first_row[j][0]}});
        second_term = ((lower_wide << 1) & {18{lane_second_row[j][1]}}) |
                      (lower_wide & {18{lane_second_row[j][0]}});
        third_term  = ((upper_wide << 2) & {18{lane_third_row[j][2]}}) |
                      ((upper_wide << 1) & {18{lane_third_row[j][1]}}) |
                      (upper_wide & {18{lane_third_row[j][0]}});
        fourth_term = upper_wide & {18{lane_fourth_row[j]}};

        // Remainders weighted by selection, so that unread data never counts
        remainder_sum = (lower_rest[0] ? {1'b0, lane_lower_weight[j]} : 4'd0) +
                        (lower_rest[1] ? {lane_lower_weight[j], 1'b0} : 4'd0) +
                        (upper_rest[0] ? {1'b0, lane_upper_weight[j]} : 4'd0) +
                        (upper_rest[1] ? {lane_upper_weight[j], 1'b0} : 4'd0);
        case (remainder_sum)
          4'd0, 4'd1, 4'd2:    offset = 3'd2;
          4'd3, 4'd4, 4'd5:    offset = 3'd3;
          4'd6, 4'd7, 4'd8:    offset = 3'd4;
          4'd9, 4'd10, 4'd11:  offset = 3'd5;
          default:             offset = 3'd6;
        endcase
        tie_next[4 * j + c]    = (remainder_sum == 4'd0) || (remainder_sum == 4'd3) ||
                                 (remainder_sum == 4'd6) || (remainder_sum == 4'd9) ||
                                 (remainder_sum == 4'd12);
        scaled_next[4 * j + c] = first_term + second_term + third_term + fourth_term + {15'd0, offset};
      end
    end
  end

  logic scaled_clk;

  psync_clock_gate u_scaled_gate (
    .clk         (clk),
    .enable      (cross_valid),
    .test_enable (scan_en),
    .gated_clk   (scaled_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= cross_valid;
    end
  end

  always_ff @(posedge scaled_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_last <= 1'b0;
    end else begin
      scaled_last <= cross_last;
    end
  end

  always_ff @(posedge scaled_clk) begin
    for (int i = 0; i < 16; i++) begin
      scaled[i] <= scaled_next[i];
      tie[i]    <= tie_next[i];
    end
  end

  // ==========================================================================
  // Rounding, output register and buffer
  // ==========================================================================

  logic [224:0] beat_word;

  always_comb begin
    beat_word[224] = scaled_last;
    for (int j = 0; j < 4; j++) begin
      for (int c = 0; c < 4; c++) begin
        beat_word[56 * j + 42 - 14 * c +: 14] = round_estimate(scaled[4 * j + c], tie[4 * j + c]);
      end
    end
  end

  logic [BUFFER_DEPTH-1:0][224:0] buffer_entry;
  logic [224:0] buffer_head;
  logic [2:0]   buffer_read;
  logic [2:0]   buffer_write;
  logic [2:0]   buffer_count;
  logic         buffer_empty;
  logic         take;
  logic         buffer_pop;
  logic         buffer_push;

  assign take         = !est_tvalid || est_tready;
  assign buffer_empty = (buffer_count == 3'd0);
  assign buffer_pop   = take && !buffer_empty;
  assign buffer_push  = scaled_valid && !(take && buffer_empty);
  assign credit_next  = credit + {2'd0, issue} - {2'd0, delivered};

  always_comb begin
    buffer_head = buffer_entry[0];
    for (int i = 1; i < BUFFER_DEPTH; i++) begin
      if (buffer_read == 3'(i)) begin
        buffer_head = buffer_entry[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_tvalid   <= 1'b0;
      buffer_read  <= 3'd0;
      buffer_write <= 3'd0;
      buffer_count <= 3'd0;
      credit       <= 3'd0;
    end else begin
      if (take) begin
        est_tvalid <= !buffer_empty || scaled_valid;
      end
      if (buffer_pop) begin
        buffer_read <= (buffer_read == 3'(BUFFER_DEPTH - 1)) ? 3'd0 : buffer_read + 3'd1;
      end
      if (buffer_push) begin
        buffer_write <= (buffer_write == 3'(BUFFER_DEPTH - 1)) ? 3'd0 : buffer_write + 3'd1;
      end
      buffer_count <= buffer_count + {2'd0, buffer_push} - {2'd0, buffer_pop};
      credit       <= credit_next;
    end
  end

  // Output register
  logic estimate_clk;

  psync_clock_gate u_estimate_gate (
    .clk         (clk),
    .enable      (take && (!buffer_empty || scaled_valid)),
    .test_enable (scan_en),
    .gated_clk   (estimate_clk)
  );

  always_ff @(posedge estimate_clk or negedge rst_n) begin
    if (!rst_n) begin
      est_tlast <= 1'b0;
      est_tdata <= 224'd0;
    end else if (buffer_empty) begin
      {est_tlast, est_tdata} <= beat_word;
    end else begin
      {est_tlast, est_tdata} <= buffer_head;
    end
  end

  // Buffer entries, one gate each. Only a pushed beat is written, because the
  // free entry at the write pointer is never read before the next push. The
  // credits ensure that no beat arrives while the buffer is full. Each entry
  // is a register of its own block, since an array written on six clocks
  // would read as one memory with six write clocks.
  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_buffer_entry
    logic         buffer_entry_clk;
    logic [224:0] entry;

    psync_clock_gate u_buffer_entry_gate (
      .clk         (clk),
      .enable      (buffer_push && (buffer_write == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (buffer_entry_clk)
    );

    always_ff @(posedge buffer_entry_clk) begin
      entry <= beat_word;
    end

    assign buffer_entry[i] = entry;
  end

endmodule

`default_nettype wire
