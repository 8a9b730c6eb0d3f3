// ============================================================================
// psync_derot.sv : carrier derotator with 32-bit NCO
// ============================================================================

`default_nettype none

module psync_derot
  import psync_tables_pkg::SINE_TABLE;
(
  input  wire logic        clk,
  input  wire logic        rst_n,
  input  wire logic        scan_en,

  input  wire logic        smp_in_valid,
  output logic             smp_in_ready,
  input  wire logic [23:0] smp_in_data,
  output logic             smp_out_valid,
  input  wire logic        smp_out_ready,
  output logic      [23:0] smp_out_data,

  input  wire logic        lines_ready,
  input  wire logic        det_ready,
  output logic             tap_valid,
  output logic      [23:0] tap_data,
  input  wire logic        freq_load,
  input  wire logic [31:0] freq_word
);

  // ==========================================================================
  // Flow control
  // ==========================================================================

  logic       accept;
  logic       in_flight;
  logic       tapped;
  logic [2:0] gap;
  logic [3:0] step;

  assign accept    = smp_in_valid & smp_in_ready;
  assign tap_valid = smp_out_valid & smp_out_ready;
  assign tap_data  = smp_out_data;

  // The P1 detector needs its taps at least 8 cycles apart. The gap counter
  // spaces acceptances by 8 cycles, and a sample stays in flight for one
  // cycle after its tap, so a stalled output cannot bring the next tap closer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_in_ready  <= 1'b0;
      in_flight     <= 1'b0;
      tapped        <= 1'b0;
      gap           <= '0;
      step          <= '0;
      smp_out_valid <= 1'b0;
    end else begin
      smp_in_ready <= lines_ready & det_ready & ~in_flight & ~accept & (gap == 3'd0);

      tapped <= tap_valid;
      if (accept) begin
        in_flight <= 1'b1;
      end else if (tapped) begin
        in_flight <= 1'b0;
      end

      if (accept) begin
        gap <= 3'd6;
      end else if (gap != 3'd0) begin
        gap <= gap - 3'd1;
      end

      step <= {step[2:0], accept};

      if (step[3]) begin
        smp_out_valid <= 1'b1;
      end else if (smp_out_ready) begin
        smp_out_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Phase accumulator
  // ==========================================================================

  // The phase steps one cycle after the acceptance, which keeps smp_in_valid
  // off the 32-bit adder. No load falls in that cycle, because det_ready holds
  // the input from the declaring tap until freq_load has been seen.
  logic [31:0] phase;
  logic [31:0] frequency;
  logic        phase_clk;
  logic        frequency_clk;

  psync_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (step[0]),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + frequency;
    end
  end

  psync_clock_gate u_frequency_gate (
    .clk         (clk),
    .enable      (freq_load),
    .test_enable (scan_en),
    .gated_clk   (frequency_clk)
  );

  always_ff @(posedge frequency_clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
    end else begin
      frequency <= freq_word;
    end
  end

  // ==========================================================================
  // Sine and cosine
  // ==========================================================================

  // One table serves sine and cosine on alternate cycles, read from the phase
  // register ahead of acceptance. The phase moves one cycle after an
  // acceptance, and both values are settled three cycles later.
  logic        sine_turn;
  logic [7:0]  table_index;
  logic [1:0]  quadrant;
  logic        falling;
  logic [8:0]  table_address;
  logic [10:0] table_value;
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;

  assign table_index   = phase[29:22];
  assign quadrant      = phase[31:30];
  assign falling       = sine_turn ^ ~quadrant[0];
  assign table_address = falling ? 9'd256 - {1'b0, table_index} : {1'b0, table_index};
  assign table_value   = SINE_TABLE[table_address][10:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_turn <= 1'b0;
    end else begin
      sine_turn <= ~sine_turn;
    end
  end

  // The table registers follow the phase, so they load only in the two
  // cycles after it steps. They also run while the delay lines are cleared
  // after reset, which loads the values of phase zero before the first sample.
  logic table_clk;

  psync_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (step[1] | step[2] | ~lines_ready),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (sine_turn) begin
      sine_magnitude <= table_value;
      sine_negative  <= quadrant[1];
    end else begin
      cosine_magnitude <= table_value;
      cosine_negative  <= quadrant[1] ^ quadrant[0];
    end
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  // The operands load on acceptance, and the sample halves swap places in
  // the next cycle for the Q output.
  logic signed [11:0] first;
  logic signed [11:0] second;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;
  logic               sample_clk;
  logic               rotation_clk;

  psync_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (accept | step[0]),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (smp_in_ready) begin
      first  <= smp_in_data[23:12];
      second <= smp_in_data[11:0];
    end else begin
      first  <= second;
      second <= first;
    end
  end

  psync_clock_gate u_rotation_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (rotation_clk)
  );

  always_ff @(posedge rotation_clk) begin
    cosine <= cosine_negative ? -$signed({1'b0, cosine_magnitude}) : $signed({1'b0, cosine_magnitude});
    sine   <= sine_negative ? -$signed({1'b0, sine_magnitude}) : $signed({1'b0, sine_magnitude});
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  // Slot one forms x_I c + x_Q s and slot two x_Q c - x_I s. Each 12x12
  // product is split at bit 6 of the table operand over two stages.
  logic signed [17:0] first_high;
  logic signed [17:0] first_low;
  logic signed [17:0] second_high;
  logic signed [17:0] second_low;
  logic signed [17:0] second_high_product;
  logic signed [17:0] second_low_product;

  assign second_high_product = second * $signed(sine[11:6]);
  assign second_low_product  = second * $signed({1'b0, sine[5:0]});

  logic product_clk;

  psync_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (step[0] | step[1]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    first_high  <= first * $signed(cosine[11:6]);
    first_low   <= first * $signed({1'b0, cosine[5:0]});
    second_high <= step[1] ? ~second_high_product : second_high_product;
    second_low  <= step[1] ? ~second_low_product : second_low_product;
  end

  // Sum with the rounding offset 1023. Slot two inverts both parts of its
  // second product, which 65 more in the offset turns into a negation.
  logic signed [23:0] dot;
  logic signed [23:0] dot_offset;
  logic               sum_clk;

  assign dot_offset = step[2] ? 24'sd1088 : 24'sd1023;

  // The sum and its rounded I half share one gate, so limited_i also loads
  // in the cycle before it is needed.
  psync_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (step[1] | step[2]),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    dot <= ({{6{first_high[17]}}, first_high} << 6)
         + {{6{first_low[17]}}, first_low}
         + ({{6{second_high[17]}}, second_high} << 6)
         + {{6{second_low[17]}}, second_low}
         + dot_offset;
  end

  // ==========================================================================
  // Rounding and output
  // ==========================================================================

  logic signed [12:0] rounded;
  logic signed [11:0] limited;
  logic signed [11:0] limited_i;

  // The sum already holds 1023, so one more when it is not negative rounds
  // ties away from zero.
  assign rounded = dot[23:11] + {12'd0, ~dot[23] & (&dot[10:0])};
  assign limited = (rounded[12] == rounded[11]) ? rounded[11:0] : {rounded[12], {11{~rounded[12]}}};

  always_ff @(posedge sum_clk) begin
    limited_i <= limited;
  end

  logic output_clk;

  psync_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (step[3]),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_out_data <= '0;
    end else begin
      smp_out_data <= {limited_i, limited};
    end
  end

endmodule

`default_nettype wire
