diff -ru a/tb/psync_tb.sv b/tb/psync_tb.sv
--- a/tb/psync_tb.sv
+++ b/tb/psync_tb.sv
@@ -82,8 +82,13 @@
     end
   end
 
+  real  ring_align_ns = -1.0;
+  event ring_aligned;
+
   // The seed moves the phase of ring_clk against core_clk, since the two
-  // clocks are asynchronous.
+  // clocks are asynchronous. An alignment stretches one low phase of
+  // ring_clk, so that its next rising edge comes ring_align_ns after a rising
+  // edge of core_clk. No ring period is ever shorter than 40 ns.
   initial begin
     int unsigned phase_seed;
     phase_seed = 1;
@@ -92,6 +97,16 @@
     forever begin
       #(ring_period_ns / 2.0);
       ring_clk = ~ring_clk;
+      if (!ring_clk && ring_align_ns >= 0.0) begin
+        #(ring_period_ns / 2.0);
+        @(posedge core_clk);
+        -> ring_aligned;
+        #(ring_align_ns);
+        ring_align_ns = -1.0;
+        ring_clk = 1'b1;
+        #(ring_period_ns / 2.0);
+        ring_clk = 1'b0;
+      end
     end
   end
 
@@ -373,6 +388,9 @@
   // the awaited detection comes from zero samples after a core reset
   bit zero_detection = 1'b0;
 
+  // the awaited detection is taken as it comes, whatever its sample and theta
+  bit open_detection = 1'b0;
+
   // sample ports
   bit           sample_offered           = 1'b0;
   longint       last_sample_accept       = -1000;
@@ -668,6 +686,10 @@
     // P1 results
     if (p1_stb && !in_reset) begin
       last_progress = cycle;
+      if (open_detection && p1_data[39:38] == 2'b01) begin
+        result_file[result_expected + 1] = p1_data;
+        open_detection = 1'b0;
+      end
       if (result_expected >= result_count) begin
         fail($sformatf("unexpected P1 result %010h after all %0d expected", p1_data, result_count));
       end
@@ -1462,6 +1484,7 @@
   localparam longint DECODE_WAIT = 12000;
 
   bit malformed_tail = 1'b0;
+  bit handshake_sweep = 1'b0;
 
   task automatic append_symbol(input logic [7:0] user, input int beats);
     logic [111:0] data;
@@ -1617,6 +1640,263 @@
   endtask
 
   // -------------------------------------------------------------------------
+  // Resets across the ring handshakes
+  // -------------------------------------------------------------------------
+
+  localparam int          SWEEP_PHASES    = 4;
+  localparam int          STATUS_OFFSETS  = 29;
+  localparam int          CONFIG_OFFSETS  = 26;
+  localparam int          ZERO_COUNT      = 1040;
+  localparam int          CONSTANT_COUNT  = 28000;
+  localparam int          CONSTANT_FILL   = 1100;
+  localparam int          OPEN_SAMPLES    = 1100;
+  localparam int          P2_1K_BEATS     = 214;
+  localparam logic [23:0] CONSTANT_SAMPLE = 24'h400200;
+  localparam logic [31:0] OPEN_WORD       = {2'b00, RING_RESET_WORD[29:16], 16'h0000};
+  localparam logic [31:0] BLOCK_WORD      = {2'b00, RING_RESET_WORD[29:16], 16'hFFFF};
+
+  // first entries of the sweep's own samples and beats
+  int zero_first     = -1;
+  int constant_first = -1;
+  int error_beat     = -1;
+  int p2_first [2]   = '{-1, -1};
+  int p2_next        = 0;
+
+  // The ring's next rising edge comes 21.9 to 57 ns after a core edge. The
+  // reserved beat is taken two core cycles after that edge, so the first
+  // ring edge follows the beat by 2.5, 14.2, 25.9 or 37.6 ns, and an update
+  // edge falls 2.5, 4.5, 6.5 or 8.5 ns into the core period.
+  task automatic align_ring(input int phase);
+    ring_align_ns = 21.9 + 11.7 * real'(phase);
+    @(ring_aligned);
+  endtask
+
+  // car_error from a one-beat symbol with a reserved code
+  task automatic start_status_transfer();
+    longint offered;
+    @(cycle_done);
+    beat_next = error_beat;
+    beat_limit = error_beat + 1;
+    offered = cycle + 1;
+    while (beat_next != beat_limit) @(cycle_done);
+    if (cycle != offered) begin
+      fail($sformatf("reserved symbol taken %0d cycles after it was offered", cycle - offered + 1));
+    end
+  endtask
+
+  // update without a shift, on the aligned edge
+  task automatic start_config_transfer();
+    ring_upd = 1'b1;
+    @(posedge ring_clk);
+    fork
+      begin
+        @(negedge ring_clk);
+        ring_upd = 1'b0;
+      end
+    join_none
+  endtask
+
+  // p2_dropped alone, from a well-formed 1K P2 symbol with no decode result
+  task automatic send_dropped_symbol();
+    beat_next = p2_first[p2_next];
+    beat_limit = p2_first[p2_next] + P2_1K_BEATS;
+    p2_next = 1 - p2_next;
+    while (beat_next != beat_limit) @(cycle_done);
+  endtask
+
+  // The ring holds p1_thresh 0 with the loop off. Zero samples then give a
+  // detection at sample 1023, and the reset threshold gives none. That check
+  // costs about 9,000 cycles, so in the configuration window it is made at
+  // every fourth offset of a phase, which puts each offset in one phase, and
+  // the other points offer a single sample in the first cycle after the
+  // reset.
+  task automatic core_reset_point(input int phase, input int offset, input bit status_window);
+    logic [15:0] status;
+    logic [15:0] optional;
+    logic [15:0] expected;
+    string       window;
+    bit          detect;
+    window = status_window ? "status" : "configuration";
+    optional = status_window ? 16'h0004 : 16'h0000;
+    detect = status_window || (offset % SWEEP_PHASES) == phase;
+    expected = detect ? 16'h00A0 : 16'h0080;
+
+    align_ring(phase);
+    if (status_window) begin
+      start_status_transfer();
+    end else begin
+      start_config_transfer();
+    end
+    repeat (offset) @(cycle_done);
+    core_reset(2);
+
+    // configuration in use
+    sample_next = zero_first;
+    sample_expected = zero_first;
+    sample_limit = zero_first + (detect ? ZERO_COUNT : 1);
+    if (detect) begin
+      result_file[result_count + 1] = {2'b01, 22'd0, 16'hB8FA};
+      result_count = result_count + 1;
+      zero_detection = 1'b1;
+      while (result_expected != result_count && sample_expected != sample_limit) @(cycle_done);
+      zero_detection = 1'b0;
+      if (result_expected != result_count) begin
+        fail($sformatf("no detection on zero samples after a core reset %0d cycles into the %s transfer, ring phase %0d: the core kept the reset p1_thresh",
+                       offset, window, phase));
+      end
+    end
+
+    // core_reset, and car_error of the word in transit either way
+    ring_status(status);
+    assert ((status & ~optional) == expected)
+      else fail($sformatf("status %04h after a core reset %0d cycles into the %s transfer, ring phase %0d, expected %04h%s",
+                          status, offset, window, phase, expected, status_window ? " with or without 0004" : ""));
+  endtask
+
+  // The core holds p1_thresh 0xFFFF while constant samples flow. Any word
+  // that it takes with a threshold below the metric, even for one sample,
+  // starts a detection, which the checker reports as unexpected. The update
+  // in the first ring cycle after the release must be ignored, because the
+  // chain then holds the reset word.
+  task automatic ring_reset_point(input int phase, input int offset, input bit status_window);
+    logic [15:0] status;
+    logic [15:0] optional;
+    string       window;
+    window = status_window ? "status" : "configuration";
+    optional = status_window ? 16'h0004 : 16'h0000;
+
+    align_ring(phase);
+    if (status_window) begin
+      start_status_transfer();
+    end else begin
+      start_config_transfer();
+    end
+    repeat (offset) @(cycle_done);
+    @(posedge core_clk);
+    #(core_period_ns / 4.0);
+    ring_rst_n = 1'b0;
+    #1;
+    assert (ring_sdo == 1'b0)
+      else fail("ring_sdo still high after ring_rst_n fell");
+    repeat (2) @(negedge ring_clk);
+    ring_rst_n = 1'b1;
+    ring_upd = 1'b1;
+    @(negedge ring_clk);
+    ring_upd = 1'b0;
+    ring_shadow = BLOCK_WORD;
+    ring_register_reset = 1'b1;
+
+    // a later event
+    send_dropped_symbol();
+    ring_status(status);
+    assert ((status & ~optional) == 16'h0001)
+      else fail($sformatf("status %04h after a ring reset %0d cycles into the %s transfer, ring phase %0d, expected 0001%s",
+                          status, offset, window, phase, status_window ? " with or without 0004" : ""));
+  endtask
+
+  // After a core reset, with phi and F at zero, the constant sample leaves
+  // unchanged. From sample 964 on the metric stays above 833,000 (the model
+  // gives up to 2.35 million), far above the reset threshold of 262,144 and
+  // below 0xFFFF x 1,024.
+  task automatic stream_constant_samples();
+    logic [15:0] status;
+    ring_write(BLOCK_WORD);
+    core_reset(2);
+    sample_next = constant_first;
+    sample_expected = constant_first;
+    sample_limit = constant_first + CONSTANT_COUNT;
+    while (sample_expected < constant_first + CONSTANT_FILL) @(cycle_done);
+    ring_status(status);
+    assert (status == 16'h0080)
+      else fail($sformatf("status %04h after a core reset and constant samples, expected 0080", status));
+  endtask
+
+  // An update with p1_thresh 0 after the ring resets must reach the core,
+  // which then detects on the constant samples within 1,024 of them.
+  task automatic open_update();
+    logic [15:0] status;
+    longint      first;
+    int          best;
+    ring_write(OPEN_WORD);
+    first = samples_in_accepted;
+    result_file[result_count + 1] = '0;
+    result_count = result_count + 1;
+    open_detection = 1'b1;
+    while (open_detection && samples_in_accepted < first + OPEN_SAMPLES) @(cycle_done);
+    if (open_detection) begin
+      fail($sformatf("no detection within %0d samples of an update with p1_thresh 0 after the ring resets", OPEN_SAMPLES));
+    end
+    best = int'(result_file[result_count][37:16]);
+    assert (best >= first && best <= first + OPEN_SAMPLES)
+      else fail($sformatf("detection at sample %0d for an update at sample %0d", best, first));
+    if (sample_next >= sample_limit) begin
+      fail("constant samples ran out before the end of the ring resets");
+    end
+    ring_status(status);
+    assert (status == 16'h0020)
+      else fail($sformatf("status %04h after the detection, expected 0020", status));
+  endtask
+
+  task automatic handshake_reset_sweep();
+    logic [15:0] status;
+
+    // samples and symbols
+    zero_first = sample_in_count;
+    append_zero_samples(ZERO_COUNT);
+    if (sample_in_count + CONSTANT_COUNT > SAMPLE_DEPTH) begin
+      fail("no room for the constant samples");
+    end
+    constant_first = sample_in_count;
+    repeat (CONSTANT_COUNT) begin
+      sample_in_file[sample_in_count + 1] = CONSTANT_SAMPLE;
+      sample_out_file[sample_out_count + 1] = CONSTANT_SAMPLE;
+      sample_in_count = sample_in_count + 1;
+      sample_out_count = sample_out_count + 1;
+    end
+    error_beat = beat_count;
+    append_symbol(8'h07, 1);
+    p2_first[0] = beat_count;
+    append_symbol(8'h11, P2_1K_BEATS);
+    p2_first[1] = beat_count;
+    append_symbol(8'h21, P2_1K_BEATS);
+
+    // A first core reset clears the state that the case leaves, such as a
+    // held decode result or a READY store, which would hold car_tready low.
+    ring_write(OPEN_WORD);
+    core_reset(2);
+    ring_status(status);
+    assert (status == 16'h0080)
+      else fail($sformatf("status %04h after a core reset, expected 0080", status));
+
+    // core resets
+    for (int phase = 0; phase < SWEEP_PHASES; phase++) begin
+      for (int offset = 0; offset < STATUS_OFFSETS; offset++) begin
+        core_reset_point(phase, offset, 1'b1);
+      end
+      for (int offset = 0; offset < CONFIG_OFFSETS; offset++) begin
+        core_reset_point(phase, offset, 1'b0);
+      end
+    end
+    $display("core resets across the ring handshakes: %0d", SWEEP_PHASES * (STATUS_OFFSETS + CONFIG_OFFSETS));
+
+    // ring resets
+    stream_constant_samples();
+    for (int phase = 0; phase < SWEEP_PHASES; phase++) begin
+      for (int offset = 0; offset < STATUS_OFFSETS; offset++) begin
+        ring_reset_point(phase, offset, 1'b1);
+      end
+      for (int offset = 0; offset < CONFIG_OFFSETS; offset++) begin
+        ring_reset_point(phase, offset, 1'b0);
+      end
+    end
+    open_update();
+    $display("ring resets across the ring handshakes: %0d", SWEEP_PHASES * (STATUS_OFFSETS + CONFIG_OFFSETS));
+
+    sample_limit = sample_next + (sample_offered ? 1 : 0);
+    while (sample_expected != sample_limit) @(cycle_done);
+  endtask
+
+  // -------------------------------------------------------------------------
   // Runs
   // -------------------------------------------------------------------------
 
@@ -1641,11 +1921,12 @@
       reset_in_part_a = 1'b1;
     end else if (test_name == "ring") begin
       malformed_tail = 1'b1;
+    end else if (test_name == "ring_reset") begin
+      handshake_sweep = 1'b1;
     end else if (test_name == "sizes") begin
       est_stall_pct = 40;
       long_stall_odds = 400;
-    end else if (test_name != "ring_reset" && test_name != "protocol" && test_name != "p1offsets" &&
-                 test_name != "review") begin
+    end else if (test_name != "protocol" && test_name != "p1offsets" && test_name != "review") begin
       fail($sformatf("unknown test %s", test_name));
     end
 
@@ -1681,6 +1962,9 @@
       both_resets_in_transfer();
       fresh_copy_after_core_reset();
     end
+    if (handshake_sweep) begin
+      handshake_reset_sweep();
+    end
 
     if (print_figures) begin
       if (p2_symbol_cycles < 0 || req_latency_cycles < 0 || p1_decode_cycles < 0) begin
