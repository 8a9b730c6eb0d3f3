// ============================================================================
// psync_p1det.sv : P1 detector and fine frequency offset
// ============================================================================

`default_nettype none

module psync_p1det
  import psync_tables_pkg::SINE_TABLE;
  import psync_tables_pkg::CORDIC_ANGLE;
(
  input  wire logic        clk,
  input  wire logic        rst_n,
  input  wire logic        scan_en,

  input  wire logic        tap_valid,
  input  wire logic [23:0] tap_data,
  output logic             lines_ready,
  output logic             det_ready,
  output logic             freq_load,
  output logic      [31:0] freq_word,

  input  wire logic [15:0] cfg_thresh,
  input  wire logic        cfg_loop_en,
  output logic             det_stb,
  output logic      [37:0] det_data
);

  // Cycles after the tap of sample m, as numbered by step:
  //   sample line    read x(m-1506) 1, write x(m) 2, read x(m-482) 3, read x(m-964) 5
  //   multipliers    z(m) 2-3, z(m-1506) 4-5, b(m) 6-7, a(m) 8-9, results 3 cycles later
  //   product line   read leaving b 6, read leaving a 9, write b(m) 10, write a(m) 12
  //   sums 10-13, metric 11-14, compare 15, peak search 16
  // Every resource is used within 8 consecutive cycles, so samples that are
  // tapped 8 or more cycles apart never meet on one.

  localparam logic [8:0] LAG_B_WORD    = 9'd351;
  localparam logic [1:0] LAG_B_LANE    = 2'd1;
  localparam logic [8:0] LAG_A_WORD    = 9'd190;
  localparam logic [1:0] LAG_A_LANE    = 2'd2;
  localparam logic [8:0] OLDEST_WORD   = 9'd10;
  localparam logic [1:0] OLDEST_LANE   = 2'd0;
  localparam logic [8:0] A_ENTRY_LAST  = 9'd270;
  localparam logic [8:0] B_ENTRY_FIRST = 9'd271;
  localparam logic [9:0] OLD_PHASE     = 10'd542;

  // Next slot of a sample line pointer, three lanes to a word
  function automatic logic [10:0] next_slot(input logic [8:0] word, input logic [1:0] lane);
    next_slot = (lane == 2'd2) ? {word + 9'd1, 2'd0} : {word, lane + 2'd1};
  endfunction

  // sat(rnd(v, 2), 10) of one 12-bit part
  function automatic logic [9:0] reduce(input logic [11:0] value);
    logic [10:0] quarter;
    quarter = {value[11], value[11:2]} + {10'd0, value[1] & (value[0] | ~value[11])};
    reduce  = (quarter[10] == quarter[9]) ? quarter[9:0] : {quarter[10], {9{~quarter[10]}}};
  endfunction

  // sat(rnd(v, 8), 17) of a moving sum
  function automatic logic [16:0] round_sum(input logic [25:0] value);
    logic        carry;
    logic [18:0] rounded;
    carry     = value[25] ? (value[7] & (|value[6:0])) : value[7];
    rounded   = {value[25], value[25:8]} + {18'd0, carry};
    round_sum = (rounded[18:16] == 3'b000 || rounded[18:16] == 3'b111) ? rounded[16:0]
                                                                      : {rounded[18], {16{~rounded[18]}}};
  endfunction

  // ==========================================================================
  // Line zeroing after reset
  // ==========================================================================

  logic       zero_clk;
  logic       zeroing;
  logic [8:0] zero_address;

  // Reset opens this gate and the phase, pointer and entry gates, because
  // their registers reset to values other than zero. A reset that is low from
  // the start has no falling edge, and a two-state simulator then applies it
  // only at a clock edge.
  psync_clock_gate u_zero_gate (
    .clk         (clk),
    .enable      (zeroing | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (zero_clk)
  );

  always_ff @(posedge zero_clk or negedge rst_n) begin
    if (!rst_n) begin
      zeroing      <= 1'b1;
      zero_address <= '0;
      lines_ready  <= 1'b0;
    end else begin
      zero_address <= zero_address + 9'd1;
      if (zero_address == 9'd511) begin
        zeroing     <= 1'b0;
        lines_ready <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Sample steps
  // ==========================================================================

  logic [16:1] step;
  logic        issue_odd;
  logic        issue_correlate;
  logic        result_shift;
  logic        second_component;
  logic        sum_update;
  logic        metric_first;
  logic        metric_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step             <= '0;
      issue_odd        <= 1'b0;
      issue_correlate  <= 1'b0;
      result_shift     <= 1'b0;
      second_component <= 1'b0;
      sum_update       <= 1'b0;
      metric_first     <= 1'b0;
      metric_update    <= 1'b0;
    end else begin
      step             <= {step[15:1], tap_valid};
      issue_odd        <= step[2] | step[4] | step[6] | step[8];
      issue_correlate  <= |step[8:5];
      result_shift     <= |step[10:3];
      second_component <= step[9] | step[11];
      sum_update       <= |step[12:9];
      metric_first     <= step[10];
      metric_update    <= |step[13:10];
    end
  end

  // ==========================================================================
  // Sample reduction
  // ==========================================================================

  logic        tap_sample_clk;
  logic [23:0] tap_sample;
  logic [19:0] reduced;

  // Only step 1 reads the tapped sample, so it is loaded with tap_valid alone
  psync_clock_gate u_tap_sample_gate (
    .clk         (clk),
    .enable      (tap_valid),
    .test_enable (scan_en),
    .gated_clk   (tap_sample_clk)
  );

  always_ff @(posedge tap_sample_clk) begin
    tap_sample <= tap_data;
  end

  assign reduced = {reduce(tap_sample[23:12]), reduce(tap_sample[11:0])};

  // ==========================================================================
  // Sine and cosine of the shift
  // ==========================================================================

  logic        phase_clk;
  logic [9:0]  new_phase;
  logic [9:0]  old_phase;
  logic        sine_turn;
  logic [9:0]  table_phase;
  logic        table_sine;
  logic        falling;
  logic [8:0]  table_address;
  logic [10:0] table_value;
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;
  logic        rotation_clk;
  logic [11:0] cosine;
  logic [11:0] sine;

  psync_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (step[3] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      new_phase <= '0;
      old_phase <= OLD_PHASE;
    end else begin
      new_phase <= new_phase + 10'd1;
      old_phase <= old_phase + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_turn <= 1'b0;
    end else begin
      sine_turn <= ~sine_turn;
    end
  end

  // One table serves sine and cosine on alternate cycles from the phase of
  // x(m), which is steady before the tap. Steps 1 and 2 read the phase of
  // x(m-1506) instead, after step 1 has taken the values of x(m).
  assign table_phase   = (step[1] | step[2]) ? old_phase : new_phase;
  assign table_sine    = step[1] | (sine_turn & ~step[2]);
  assign falling       = table_sine ^ ~table_phase[8];
  assign table_address = falling ? 9'd256 - {1'b0, table_phase[7:0]} : {1'b0, table_phase[7:0]};
  assign table_value   = SINE_TABLE[table_address][10:0];

  always_ff @(posedge clk) begin
    if (table_sine) begin
      sine_magnitude <= table_value;
      sine_negative  <= table_phase[9];
    end else begin
      cosine_magnitude <= table_value;
      cosine_negative  <= table_phase[9] ^ table_phase[8];
    end
  end

  psync_clock_gate u_rotation_gate (
    .clk         (clk),
    .enable      (step[1] | step[3]),
    .test_enable (scan_en),
    .gated_clk   (rotation_clk)
  );

  always_ff @(posedge rotation_clk) begin
    cosine <= cosine_negative ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
    sine   <= sine_negative ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
  end

  // ==========================================================================
  // Sample line
  // ==========================================================================

  logic        pointer_clk;
  logic [8:0]  new_word;
  logic [1:0]  new_lane;
  logic [8:0]  lag_b_word;
  logic [1:0]  lag_b_lane;
  logic [8:0]  lag_a_word;
  logic [1:0]  lag_a_lane;
  logic [8:0]  oldest_word;
  logic [1:0]  oldest_lane;

  psync_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (step[4] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      {new_word, new_lane}       <= '0;
      {lag_b_word, lag_b_lane}   <= {LAG_B_WORD, LAG_B_LANE};
      {lag_a_word, lag_a_lane}   <= {LAG_A_WORD, LAG_A_LANE};
      {oldest_word, oldest_lane} <= {OLDEST_WORD, OLDEST_LANE};
    end else begin
      {new_word, new_lane}       <= next_slot(new_word, new_lane);
      {lag_b_word, lag_b_lane}   <= next_slot(lag_b_word, lag_b_lane);
      {lag_a_word, lag_a_lane}   <= next_slot(lag_a_word, lag_a_lane);
      {oldest_word, oldest_lane} <= next_slot(oldest_word, oldest_lane);
    end
  end

  logic        sample_access;
  logic        sample_address_clk;
  logic        sample_enable;
  logic        sample_write;
  logic [8:0]  sample_address;
  logic [2:0]  sample_lanes;
  logic [1:0]  sample_read_lane;
  logic        sample_pending;
  logic [1:0]  sample_pending_lane;
  logic [19:0] held;

  // Bits 63:60 of the sample line are never written or read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] sample_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sample_access = zeroing | tap_valid | step[1] | step[2] | step[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_enable       <= 1'b0;
      sample_write        <= 1'b0;
      sample_pending      <= 1'b0;
      sample_pending_lane <= '0;
    end else begin
      sample_enable       <= sample_access;
      sample_write        <= zeroing | step[1];
      sample_pending      <= sample_enable & ~sample_write;
      sample_pending_lane <= sample_read_lane;
    end
  end

  psync_clock_gate u_sample_address_gate (
    .clk         (clk),
    .enable      (sample_access),
    .test_enable (scan_en),
    .gated_clk   (sample_address_clk)
  );

  always_ff @(posedge sample_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_address   <= '0;
      sample_lanes     <= '0;
      sample_read_lane <= '0;
    end else if (zeroing) begin
      sample_address <= zero_address;
      sample_lanes   <= 3'b111;
    end else if (tap_valid) begin
      sample_address   <= oldest_word;
      sample_read_lane <= oldest_lane;
    end else if (step[1]) begin
      sample_address <= new_word;
      sample_lanes   <= 3'b001 << new_lane;
    end else if (step[2]) begin
      sample_address   <= lag_b_word;
      sample_read_lane <= lag_b_lane;
    end else begin
      sample_address   <= lag_a_word;
      sample_read_lane <= lag_a_lane;
    end
  end

  psync_sram_512x64 u_sample_line (
    .clk        (clk),
    .enable     (sample_enable),
    .write      (sample_write),
    .address    (sample_address),
    .write_data ({4'd0, held, held, held}),
    .write_mask ({4'd0, {20{sample_lanes[2]}}, {20{sample_lanes[1]}}, {20{sample_lanes[0]}}}),
    .read_data  (sample_read_data)
  );

  // Read data register at the macro pins
  logic        sample_word_clk;
  logic [59:0] sample_word;
  logic [1:0]  sample_word_lane;

  psync_clock_gate u_sample_word_gate (
    .clk         (clk),
    .enable      (sample_pending),
    .test_enable (scan_en),
    .gated_clk   (sample_word_clk)
  );

  always_ff @(posedge sample_word_clk) begin
    sample_word      <= sample_read_data[59:0];
    sample_word_lane <= sample_pending_lane;
  end

  // Held sample: x(m) for steps 2-3, x(m-1506) 4-5, x(m-482) 6-7, x(m-964) 8-9.
  // It is also the write data of the sample line, zero while the lines are zeroed.
  logic [19:0] selected;
  logic        held_clk;

  always_comb begin
    case (sample_word_lane)
      2'd1:    selected = sample_word[39:20];
      2'd2:    selected = sample_word[59:40];
      default: selected = sample_word[19:0];
    endcase
  end

  psync_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (step[1] | step[3] | step[5] | step[7]),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else if (step[1]) begin
      held <= reduced;
    end else begin
      held <= selected;
    end
  end

  // ==========================================================================
  // Multipliers
  // ==========================================================================

  // Two multipliers form one output a cycle, p1 q1 + p2 q2 on the first slot of
  // a pair and p1 q1 - p2 q2 on the second:
  //   steps 2-5  p = held x, q = (cos, sin)      z of x(m), then of x(m-1506)
  //   steps 6-9  p = results, q = held x         b(m), then a(m)
  logic [15:0]        result0;
  logic [15:0]        result1;
  logic [9:0]         result2;
  logic signed [9:0]  first_multiplicand;
  logic signed [9:0]  second_multiplicand;
  logic signed [11:0] first_multiplier;
  logic signed [11:0] second_multiplier;

  always_comb begin
    if (issue_correlate) begin
      first_multiplicand  = result1[9:0];
      second_multiplicand = issue_odd ? result2 : result0[9:0];
      first_multiplier    = {{2{held[19]}}, held[19:10]};
      second_multiplier   = {{2{held[9]}}, held[9:0]};
    end else begin
      first_multiplicand  = issue_odd ? held[9:0] : held[19:10];
      second_multiplicand = issue_odd ? held[19:10] : held[9:0];
      first_multiplier    = cosine;
      second_multiplier   = sine;
    end
  end

  // Each 10x12 product is split at bit 6 of the multiplier over two stages
  logic signed [15:0] first_high;
  logic signed [15:0] first_low;
  logic signed [15:0] second_high;
  logic signed [15:0] second_low;
  logic signed [15:0] second_high_product;
  logic signed [15:0] second_low_product;
  logic               dot_negate;
  logic               dot_correlate;

  assign second_high_product = second_multiplicand * $signed(second_multiplier[11:6]);
  assign second_low_product  = second_multiplicand * $signed({1'b0, second_multiplier[5:0]});

  always_ff @(posedge clk) begin
    first_high    <= first_multiplicand * $signed(first_multiplier[11:6]);
    first_low     <= first_multiplicand * $signed({1'b0, first_multiplier[5:0]});
    second_high   <= issue_odd ? ~second_high_product : second_high_product;
    second_low    <= issue_odd ? ~second_low_product : second_low_product;
    dot_negate    <= issue_odd;
    dot_correlate <= issue_correlate;
  end

  // Sum with the rounding offset (15 for products, 1023 for the shift). The
  // inverted parts of the second product are negated by 65 more.
  logic signed [22:0] dot;
  logic signed [22:0] dot_offset;
  logic               round_correlate;

  always_comb begin
    case ({dot_correlate, dot_negate})
      2'b00:   dot_offset = 23'sd1023;
      2'b01:   dot_offset = 23'sd1088;
      2'b10:   dot_offset = 23'sd15;
      default: dot_offset = 23'sd80;
    endcase
  end

  always_ff @(posedge clk) begin
    dot <= ({{7{first_high[15]}}, first_high} << 6)
         + {{7{first_low[15]}}, first_low}
         + ({{7{second_high[15]}}, second_high} << 6)
         + {{7{second_low[15]}}, second_low}
         + dot_offset;
    round_correlate <= dot_correlate;
  end

  // Round and saturate: products by 5 bits to 16, shifted samples by 11 to 10
  logic [17:0] product_rounded;
  logic [15:0] product_limited;
  logic [11:0] shift_rounded;
  logic [9:0]  shift_limited;
  logic [15:0] result;

  assign product_rounded = dot[22:5] + {17'd0, ~dot[22] & (&dot[4:0])};
  assign product_limited = (product_rounded[17:15] == 3'b000 || product_rounded[17:15] == 3'b111)
                         ? product_rounded[15:0] : {product_rounded[17], {15{~product_rounded[17]}}};
  assign shift_rounded   = dot[22:11] + {11'd0, ~dot[22] & (&dot[10:0])};
  assign shift_limited   = (shift_rounded[11:9] == 3'b000 || shift_rounded[11:9] == 3'b111)
                         ? shift_rounded[9:0] : {shift_rounded[11], {9{~shift_rounded[11]}}};
  assign result          = round_correlate ? product_limited : {{6{shift_limited[9]}}, shift_limited};

  // Results shift through three registers, so that each multiplicand of
  // steps 6-9 and each product line word is found at a fixed place. They
  // start at zero, which the product line zeroing writes.
  logic result_clk;

  psync_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_shift),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result0 <= '0;
      result1 <= '0;
      result2 <= '0;
    end else begin
      result0 <= result;
      result1 <= result0;
      result2 <= result1[9:0];
    end
  end

  // ==========================================================================
  // Product line
  // ==========================================================================

  // Entries 0-541 hold the C-A products, 542-1023 the B-A products
  logic       entry_clk;
  logic [8:0] a_entry_word;
  logic       a_entry_half;
  logic [8:0] b_entry_word;
  logic       b_entry_half;

  psync_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (step[11] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_entry_word <= '0;
      a_entry_half <= 1'b0;
      b_entry_word <= B_ENTRY_FIRST;
      b_entry_half <= 1'b0;
    end else begin
      a_entry_half <= ~a_entry_half;
      b_entry_half <= ~b_entry_half;
      if (a_entry_half) begin
        a_entry_word <= (a_entry_word == A_ENTRY_LAST) ? 9'd0 : a_entry_word + 9'd1;
      end
      if (b_entry_half) begin
        b_entry_word <= (b_entry_word == 9'd511) ? B_ENTRY_FIRST : b_entry_word + 9'd1;
      end
    end
  end

  logic        product_access;
  logic        product_address_clk;
  logic        product_enable;
  logic        product_write;
  logic [8:0]  product_address;
  logic [1:0]  product_halves;
  logic        product_read_half;
  logic        product_pending;
  logic        product_pending_half;
  logic [63:0] product_read_data;

  assign product_access = zeroing | step[5] | step[8] | step[9] | step[11];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_enable       <= 1'b0;
      product_write        <= 1'b0;
      product_pending      <= 1'b0;
      product_pending_half <= 1'b0;
    end else begin
      product_enable       <= product_access;
      product_write        <= zeroing | step[9] | step[11];
      product_pending      <= product_enable & ~product_write;
      product_pending_half <= product_read_half;
    end
  end

  psync_clock_gate u_product_address_gate (
    .clk         (clk),
    .enable      (product_access),
    .test_enable (scan_en),
    .gated_clk   (product_address_clk)
  );

  always_ff @(posedge product_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_address   <= '0;
      product_halves    <= '0;
      product_read_half <= 1'b0;
    end else if (zeroing) begin
      product_address <= zero_address;
      product_halves  <= 2'b11;
    end else if (step[5]) begin
      product_address   <= b_entry_word;
      product_read_half <= b_entry_half;
    end else if (step[8]) begin
      product_address   <= a_entry_word;
      product_read_half <= a_entry_half;
    end else if (step[9]) begin
      product_address <= b_entry_word;
      product_halves  <= {b_entry_half, ~b_entry_half};
    end else begin
      product_address <= a_entry_word;
      product_halves  <= {a_entry_half, ~a_entry_half};
    end
  end

  psync_sram_512x64 u_product_line (
    .clk        (clk),
    .enable     (product_enable),
    .write      (product_write),
    .address    (product_address),
    .write_data ({result1, result0, result1, result0}),
    .write_mask ({{32{product_halves[1]}}, {32{product_halves[0]}}}),
    .read_data  (product_read_data)
  );

  // Read data register at the macro pins
  logic        product_word_clk;
  logic [63:0] product_word;
  logic        product_word_half;

  psync_clock_gate u_product_word_gate (
    .clk         (clk),
    .enable      (product_pending),
    .test_enable (scan_en),
    .gated_clk   (product_word_clk)
  );

  always_ff @(posedge product_word_clk) begin
    product_word      <= product_read_data;
    product_word_half <= product_pending_half;
  end

  // ==========================================================================
  // Moving sums
  // ==========================================================================

  // New product less the leaving one: b I 9, b Q 10, a I 11, a Q 12
  logic [31:0]        leaving_entry;
  logic [15:0]        leaving;
  logic               delta_clk;
  logic signed [16:0] delta;

  assign leaving_entry = product_word_half ? product_word[63:32] : product_word[31:0];
  assign leaving       = second_component ? leaving_entry[15:0] : leaving_entry[31:16];

  // Only the four sum updates read the difference, so it is loaded in the
  // cycle before each of them.
  psync_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (|step[12:9]),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    delta <= {result0[15], result0} - {leaving[15], leaving};
  end

  // The four sums rotate through one adder, {SB_I, SB_Q, SA_I, SA_Q} from
  // sums[0] upwards before and after the four updates.
  logic              sum_clk;
  logic signed [25:0] sums [4];

  psync_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_update),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sums[0] <= '0;
      sums[1] <= '0;
      sums[2] <= '0;
      sums[3] <= '0;
    end else begin
      sums[0] <= sums[1];
      sums[1] <= sums[2];
      sums[2] <= sums[3];
      sums[3] <= sums[0] + {{9{delta[16]}}, delta};
    end
  end

  // ==========================================================================
  // Metric
  // ==========================================================================

  logic        sum_negative;
  logic        metric_clk;
  logic [26:0] metric;
  logic [26:0] best_metric;
  logic        above_threshold;
  logic        above_best;

  assign sum_negative = sums[3][25];

  psync_clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (metric_update),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  always_ff @(posedge metric_clk or negedge rst_n) begin
    if (!rst_n) begin
      metric <= '0;
    end else begin
      metric <= (metric_first ? 27'd0 : metric) + {1'b0, sums[3] ^ {26{sum_negative}}} + {26'd0, sum_negative};
    end
  end

  always_ff @(posedge clk) begin
    above_threshold <= metric[26:10] >= {1'b0, cfg_thresh};
    above_best      <= metric > best_metric;
  end

  // ==========================================================================
  // Peak search
  // ==========================================================================

  typedef enum logic [1:0] {
    SEARCH_IDLE,
    SEARCH_RUN,
    SEARCH_HOLD
  } search_state_t;

  logic          search_clk;
  search_state_t search_state;
  logic [21:0]   sample_count;
  logic [9:0]    last_index;
  logic [10:0]   hold_count;
  logic          take;
  logic          declare;
  logic          declaring_next;

  assign take    = step[16] & (((search_state == SEARCH_IDLE) & above_threshold)
                             | ((search_state == SEARCH_RUN) & above_best));
  assign declare = step[16] & (search_state == SEARCH_RUN) & (sample_count[9:0] == last_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      declaring_next <= 1'b0;
    end else begin
      declaring_next <= (search_state == SEARCH_RUN) & (new_phase == last_index);
    end
  end

  psync_clock_gate u_search_gate (
    .clk         (clk),
    .enable      (step[16]),
    .test_enable (scan_en),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_state <= SEARCH_IDLE;
      sample_count <= '0;
      last_index   <= '0;
      hold_count   <= '0;
    end else begin
      sample_count <= sample_count + 22'd1;
      case (search_state)
        SEARCH_IDLE: begin
          if (above_threshold) begin
            search_state <= SEARCH_RUN;
            last_index   <= sample_count[9:0] - 10'd1;
          end
        end
        SEARCH_RUN: begin
          if (declare) begin
            search_state <= SEARCH_HOLD;
            hold_count   <= '0;
          end
        end
        default: begin
          hold_count <= hold_count + 11'd1;
          if (hold_count == 11'd2047) begin
            search_state <= SEARCH_IDLE;
          end
        end
      endcase
    end
  end

  // Kept at the best sample: metric, index and the rounded sums (17 bits)
  logic        kept_clk;
  logic [21:0] best_index;
  logic [16:0] kept_ba_i;
  logic [16:0] kept_ba_q;
  logic [16:0] kept_ca_i;
  logic [16:0] kept_ca_q;

  psync_clock_gate u_kept_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (kept_clk)
  );

  always_ff @(posedge kept_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_metric <= '0;
      best_index  <= '0;
      kept_ba_i   <= '0;
      kept_ba_q   <= '0;
    end else begin
      best_metric <= metric;
      best_index  <= sample_count;
      kept_ba_i   <= round_sum(sums[0]);
      kept_ba_q   <= round_sum(sums[1]);
    end
  end

  // ==========================================================================
  // Fine offset
  // ==========================================================================

  typedef enum logic [1:0] {
    FINE_IDLE,
    FINE_PRODUCT,
    FINE_START,
    FINE_ROTATE
  } fine_state_t;

  fine_state_t fine_state;
  logic [4:0]  fine_count;
  logic        fine_first;
  logic        fine_report;

  assign fine_first = (fine_state == FINE_PRODUCT) & (fine_count == 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_state  <= FINE_IDLE;
      fine_count  <= '0;
      fine_report <= 1'b0;
    end else begin
      fine_report <= (fine_state == FINE_ROTATE) & (fine_count == 5'd15);
      case (fine_state)
        FINE_IDLE: begin
          fine_count <= '0;
          if (declare) begin
            fine_state <= FINE_PRODUCT;
          end
        end
        FINE_PRODUCT: begin
          fine_count <= fine_count + 5'd1;
          if (fine_count == 5'd16) begin
            fine_state <= FINE_START;
          end
        end
        FINE_START: begin
          fine_count <= '0;
          fine_state <= FINE_ROTATE;
        end
        default: begin
          fine_count <= fine_count + 5'd1;
          if (fine_count == 5'd15) begin
            fine_state <= FINE_IDLE;
          end
        end
      endcase
    end
  end

  // The C-A sums are the multiplier of P = a conj(b) and shift out MSB first
  logic kept_ca_clk;

  psync_clock_gate u_kept_ca_gate (
    .clk         (clk),
    .enable      (take | (fine_state == FINE_PRODUCT)),
    .test_enable (scan_en),
    .gated_clk   (kept_ca_clk)
  );

  always_ff @(posedge kept_ca_clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_ca_i <= '0;
      kept_ca_q <= '0;
    end else if (take) begin
      kept_ca_i <= round_sum(sums[2]);
      kept_ca_q <= round_sum(sums[3]);
    end else begin
      kept_ca_i <= {kept_ca_i[15:0], 1'b0};
      kept_ca_q <= {kept_ca_q[15:0], 1'b0};
    end
  end

  // One adder per coordinate serves the product (17 steps, MSB first, the
  // sign bit weighted negative), the start (P_I < 0 negates) and the 16 rotations.
  logic               vector_clk;
  logic signed [37:0] vector_x;
  logic signed [37:0] vector_y;
  logic [15:0]        angle;
  logic signed [37:0] term_x1;
  logic signed [37:0] term_x2;
  logic signed [37:0] term_y1;
  logic signed [37:0] term_y2;
  logic signed [37:0] x_base;
  logic signed [37:0] x_addend;
  logic signed [37:0] x_extra;
  logic [1:0]         x_carry;
  logic signed [37:0] y_base;
  logic signed [37:0] y_addend;
  logic signed [37:0] y_extra;
  logic [1:0]         y_carry;
  logic signed [37:0] x_shifted;
  logic signed [37:0] y_shifted;
  logic               x_negative;
  logic               y_positive;
  logic               vector_zero;
  logic [15:0]        step_angle;

  assign term_x1     = kept_ca_i[16] ? {{21{kept_ba_i[16]}}, kept_ba_i} : 38'sd0;
  assign term_x2     = kept_ca_q[16] ? {{21{kept_ba_q[16]}}, kept_ba_q} : 38'sd0;
  assign term_y1     = kept_ca_i[16] ? {{21{kept_ba_q[16]}}, kept_ba_q} : 38'sd0;
  assign term_y2     = kept_ca_q[16] ? {{21{kept_ba_i[16]}}, kept_ba_i} : 38'sd0;
  assign x_shifted   = vector_x >>> fine_count[3:0];
  assign y_shifted   = vector_y >>> fine_count[3:0];
  assign x_negative  = vector_x[37];
  assign y_positive  = ~vector_y[37] & (|vector_y);
  assign vector_zero = ~(|vector_x) & ~(|vector_y);
  assign step_angle  = CORDIC_ANGLE[fine_count[3:0]];

  // P_I = ba_I ca_I + ba_Q ca_Q and P_Q = ba_Q ca_I - ba_I ca_Q
  always_comb begin
    case (fine_state)
      FINE_PRODUCT: begin
        x_base   = fine_first ? 38'sd0 : vector_x <<< 1;
        x_addend = term_x1 ^ {38{fine_first}};
        x_extra  = term_x2 ^ {38{fine_first}};
        x_carry  = fine_first ? 2'd2 : 2'd0;
        y_base   = fine_first ? 38'sd0 : vector_y <<< 1;
        y_addend = term_y1 ^ {38{fine_first}};
        y_extra  = term_y2 ^ {38{~fine_first}};
        y_carry  = 2'd1;
      end
      FINE_START: begin
        x_base   = 38'sd0;
        x_addend = vector_x ^ {38{x_negative}};
        x_extra  = 38'sd0;
        x_carry  = {1'b0, x_negative};
        y_base   = 38'sd0;
        y_addend = vector_y ^ {38{x_negative}};
        y_extra  = 38'sd0;
        y_carry  = {1'b0, x_negative};
      end
      default: begin
        x_base   = vector_x;
        x_addend = y_shifted ^ {38{~y_positive}};
        x_extra  = 38'sd0;
        x_carry  = {1'b0, ~y_positive};
        y_base   = vector_y;
        y_addend = x_shifted ^ {38{y_positive}};
        y_extra  = 38'sd0;
        y_carry  = {1'b0, y_positive};
      end
    endcase
  end

  psync_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (fine_state != FINE_IDLE),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_x <= '0;
      vector_y <= '0;
      angle    <= '0;
    end else begin
      vector_x <= x_base + x_addend + x_extra + {36'd0, x_carry};
      vector_y <= y_base + y_addend + y_extra + {36'd0, y_carry};
      // A zero product has no angle and would turn by -A_i at every step,
      // so theta stays zero and the frequency load leaves F as it is. A
      // vector that is not zero never reaches zero in the rotations.
      if (fine_state == FINE_START) begin
        angle <= {x_negative, 15'd0};
      end else if ((fine_state == FINE_ROTATE) && !vector_zero) begin
        angle <= y_positive ? angle + step_angle : angle - step_angle;
      end
    end
  end

  // ==========================================================================
  // Result and frequency load
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_stb   <= 1'b0;
      freq_load <= 1'b0;
      det_ready <= 1'b1;
    end else begin
      det_stb   <= fine_report;
      freq_load <= fine_report & cfg_loop_en;
      if (tap_valid & declaring_next) begin
        det_ready <= 1'b0;
      end else if (freq_load | (fine_report & ~cfg_loop_en)) begin
        det_ready <= 1'b1;
      end
    end
  end

  // freq_word changes only with a load, so it is also the copy of F
  logic report_clk;

  psync_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (fine_report),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk or negedge rst_n) begin
    if (!rst_n) begin
      det_data  <= '0;
      freq_word <= '0;
    end else begin
      det_data <= {best_index, angle};
      if (cfg_loop_en) begin
        freq_word <= freq_word + {{10{angle[15]}}, angle, 6'd0};
      end
    end
  end

endmodule

`default_nettype wire
