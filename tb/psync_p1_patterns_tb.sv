// ===========================================================================
// psync_p1_patterns_tb.sv : P1 decoder against every S2 pattern
// ===========================================================================

`timescale 1ns/1ps
`default_nettype none

module psync_p1_patterns_tb;

  localparam real CORE_PERIOD  = 9.708;
  localparam int  OFFSET_LANES = 16;
  localparam int  BEATS        = 256;
  localparam int  MAX_CASES    = 64;
  localparam int  DECODE_LIMIT = 20000;
  localparam int  FREE_LIMIT   = 16;

  string folder   = "tests/p1_patterns";
  int    failures = 0;

  // -------------------------------------------------------------------------
  // Clock and reset
  // -------------------------------------------------------------------------

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  // -------------------------------------------------------------------------
  // Decoder
  // -------------------------------------------------------------------------

  logic          p1a_valid = 1'b0;
  logic          p1a_first = 1'b0;
  logic          p1a_last  = 1'b0;
  logic [111:0]  p1a_data  = '0;
  wire           buffer_free;
  wire           dec_stb;
  wire           dec_ok;
  wire  [37:0]   dec_data;

  psync_p1dec #(
    .OFFSET_LANES (OFFSET_LANES)
  ) u_p1dec (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .p1a_valid   (p1a_valid),
    .p1a_first   (p1a_first),
    .p1a_last    (p1a_last),
    .p1a_data    (p1a_data),
    .p1a_abort   (1'b0),
    .buffer_free (buffer_free),
    .dec_stb     (dec_stb),
    .dec_ok      (dec_ok),
    .dec_data    (dec_data)
  );

  // -------------------------------------------------------------------------
  // Vectors
  // -------------------------------------------------------------------------

  logic [111:0] beat_file   [1 + MAX_CASES * BEATS];
  logic [39:0]  result_file [1 + MAX_CASES];
  int           cases;

  task automatic load_vectors();
    int beat_entries;

    $readmemh({folder, "/beats.hex"}, beat_file);
    $readmemh({folder, "/results.hex"}, result_file);
    cases        = int'(result_file[0]);
    beat_entries = int'(beat_file[0]);
    if (cases < 1 || cases > MAX_CASES || $isunknown(result_file[0]) || $isunknown(beat_file[0])) begin
      $fatal(1, "PATTERNS FAIL: no readable vectors in %s", folder);
    end
    if (beat_entries != cases * BEATS) begin
      $fatal(1, "PATTERNS FAIL: %0d beats for %0d cases in %s", beat_entries, cases, folder);
    end
  endtask

  // -------------------------------------------------------------------------
  // Result monitor
  // -------------------------------------------------------------------------

  // Inputs change on the falling edge, so the strobe is counted on the
  // rising one, as the design sees it.
  int          strobes = 0;
  logic [38:0] result_seen;
  int          cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dec_stb === 1'b1) begin
      strobes     <= strobes + 1;
      result_seen <= {dec_ok, dec_data};
    end
  end

  // -------------------------------------------------------------------------
  // One part A and its result
  // -------------------------------------------------------------------------

  function automatic string describe(input logic [38:0] word);
    return $sformatf("ok %0d offset %0d S1 %0d S2 %0d n1 %0d n2 %0d", word[38],
                     $signed(word[37:30]), word[29:27], word[26:23], word[22:16], word[15:7]);
  endfunction

  task automatic run_case(input int index);
    logic [38:0] expected;
    int          taken;
    int          waited;
    int          last_beat;

    expected = result_file[1 + index][38:0];
    taken    = strobes;

    // Part A beats come on every other cycle, as the front end passes them
    for (int beat = 0; beat < BEATS; beat++) begin
      p1a_valid = 1'b1;
      p1a_first = (beat == 0);
      p1a_last  = (beat == BEATS - 1);
      p1a_data  = beat_file[1 + index * BEATS + beat];
      @(negedge clk);
      p1a_valid = 1'b0;
      p1a_first = 1'b0;
      p1a_last  = 1'b0;
      @(negedge clk);
    end
    last_beat = cycle - 2;

    waited = 0;
    while (strobes == taken) begin
      @(negedge clk);
      waited++;
      if (waited > DECODE_LIMIT) begin
        $fatal(1, "PATTERNS FAIL case %0d: no result %0d cycles after the last beat", index, DECODE_LIMIT);
      end
    end

    if (result_seen !== expected) begin
      $error("PATTERNS FAIL case %0d: %s, expected %s", index, describe(result_seen), describe(expected));
      failures++;
    end
    $display("case %2d  %s  result %0d cycles after the last beat", index, describe(result_seen),
             cycle - 1 - last_beat);

    // The next part A waits for the buffer, as the front end does
    waited = 0;
    while (buffer_free !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > FREE_LIMIT) begin
        $fatal(1, "PATTERNS FAIL case %0d: buffer not free %0d cycles after the result", index, FREE_LIMIT);
      end
    end
    if (strobes != taken + 1) begin
      $error("PATTERNS FAIL case %0d: %0d results for one part A", index, strobes - taken);
      failures++;
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("vectors=%s", folder));
    load_vectors();

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int index = 0; index < cases; index++) begin
      run_case(index);
    end

    if (failures != 0) begin
      $fatal(1, "PATTERNS FAIL: %0d of %0d results differ from the model", failures, cases);
    end
    $display("PATTERNS PASS: %0d part A spectra, every result equal to the model", cases);
    $finish;
  end

endmodule

`default_nettype wire
