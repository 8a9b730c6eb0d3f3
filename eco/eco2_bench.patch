diff -ru a/tb/psync_tb.sv b/tb/psync_tb.sv
--- a/tb/psync_tb.sv
+++ b/tb/psync_tb.sv
@@ -57,6 +57,8 @@
   localparam logic [7:0] OP_REQS_NEAR  = 8'h12;
   localparam logic [7:0] OP_RING_RACE  = 8'h13;
   localparam logic [7:0] OP_RING_UPD   = 8'h14;
+  localparam logic [7:0] OP_ZEROS      = 8'h15;
+  localparam logic [7:0] OP_FIRST_BEAT = 8'h16;
 
   // how the beats of a request are compared with est.hex
   localparam logic [1:0] MATCH_EXACT = 2'd0;
@@ -435,6 +437,21 @@
   bit           release_hold             = 1'b0;
   longint       release_hold_end         = -1;
 
+  // Between symbols car_tready must stay low while the store is READY and a
+  // decode result is held. The store is READY while req_ready is high, and
+  // up to cycle f + beats + 2 after a request taken in cycle f that is
+  // answered from the store up to its last beat, since that beat's read
+  // cannot issue earlier. A decode result counts as held from the cycle
+  // before its p1_stb, which is where the result queue puts it, and a
+  // detection or a failed decode may have cleared it two cycles before
+  // theirs, so each cycle is judged two cycles later.
+  longint       store_ready_until        = -1;
+  int           store_ready_request      = -1;
+  longint       result_strobes [$];
+  bit           result_strobe_holds [$];
+  longint       open_ready_cycles [$];
+  int           open_ready_requests [$];
+
   // long stalls, and the stall that the phases ask for
   int           smp_out_stall_left       = 0;
   int           est_stall_left           = 0;
@@ -466,6 +483,11 @@
     p2_since_reset      = 1'b0;
     store_tag_known     = 1'b0;
     release_hold        = 1'b0;
+    store_ready_until   = -1;
+    result_strobes.delete();
+    result_strobe_holds.delete();
+    open_ready_cycles.delete();
+    open_ready_requests.delete();
     declare_entry       = -1;
     sample_next         = sample_limit;
     sample_offered      = 1'b0;
@@ -523,6 +545,24 @@
     endcase
   endfunction
 
+  // p1_stb cycle of the decode result that is certainly held in cycle at,
+  // or -1
+  function automatic longint result_held_since(input longint at);
+    longint since;
+    since = -1;
+    foreach (result_strobes[index]) begin
+      if (result_strobes[index] > at + 2) begin
+        break;
+      end
+      if (!result_strobe_holds[index]) begin
+        since = -1;
+      end else if (result_strobes[index] <= at + 1) begin
+        since = result_strobes[index];
+      end
+    end
+    return since;
+  endfunction
+
   always @(negedge core_clk) begin : cycle_step
     bit in_reset;
     bit reset_window;
@@ -534,6 +574,7 @@
     logic [127:0] beat;
     logic [227:0] expected_estimate;
     longint latency;
+    longint held_since;
     int timeout_units;
     string reset_outputs;
 
@@ -720,6 +761,12 @@
       end
       result_expected = result_expected + 1;
       results_seen = results_seen + 1;
+      result_strobes.push_back(cycle);
+      result_strobe_holds.push_back(p1_data[39:38] == 2'b10);
+      if (result_strobes.size() > 8) begin
+        void'(result_strobes.pop_front());
+        void'(result_strobe_holds.pop_front());
+      end
     end
 
     // carrier rate within a symbol
@@ -734,6 +781,32 @@
       end
     end
 
+    // car_tready between symbols, against a READY store and a held result
+    if (!symbol_open && car_tready && !reset_window) begin
+      if (req_ready) begin
+        open_ready_cycles.push_back(cycle);
+        open_ready_requests.push_back(-1);
+      end else if (cycle <= store_ready_until) begin
+        open_ready_cycles.push_back(cycle);
+        open_ready_requests.push_back(store_ready_request);
+      end
+    end
+    while (open_ready_cycles.size() > 0 && open_ready_cycles[0] + 2 <= cycle) begin
+      held_since = result_held_since(open_ready_cycles[0]);
+      if (held_since >= 0) begin
+        if (open_ready_requests[0] < 0) begin
+          fail($sformatf("car_tready high between symbols in cycle %0d with req_ready high, while the decode result of cycle %0d is held",
+                         open_ready_cycles[0], held_since));
+        end else begin
+          fail($sformatf("car_tready high between symbols in cycle %0d before request %0d of cycle %0d can have released the store, while the decode result of cycle %0d is held",
+                         open_ready_cycles[0], open_ready_requests[0],
+                         request_accept[open_ready_requests[0]], held_since));
+        end
+      end
+      void'(open_ready_cycles.pop_front());
+      void'(open_ready_requests.pop_front());
+    end
+
     // carriers
     if (!beat_offered && beat_next < beat_limit && !chance(car_gap_pct)) begin
       beat_offered = 1'b1;
@@ -872,6 +945,14 @@
         release_hold = 1'b1;
       end
 
+      // a request answered from the store keeps it READY to its last read
+      if (request_match[request_next] == MATCH_EXACT &&
+          estimate_file[estimate_start[request_next + 1]][223:0] != 224'h0 &&
+          cycle + request_beats(req_data) + 2 > store_ready_until) begin
+        store_ready_until = cycle + request_beats(req_data) + 2;
+        store_ready_request = request_next;
+      end
+
       request_accept[request_next] = cycle;
       request_clean[request_next] = (est_ready_run >= LATENCY_LEAD_IN);
       request_next = request_next + 1;
@@ -1398,6 +1479,12 @@
         OP_RING_UPD: begin
           ring_update(count);
         end
+        OP_ZEROS: begin
+          send_zeros(count);
+        end
+        OP_FIRST_BEAT: begin
+          first_beat(word[23:0]);
+        end
         OP_WAIT_SMP: begin
           target = samples_out_seen + longint'(count);
           while (samples_out_seen < target) @(cycle_done);
@@ -1483,8 +1570,9 @@
 
   localparam longint DECODE_WAIT = 12000;
 
-  bit malformed_tail = 1'b0;
-  bit handshake_sweep = 1'b0;
+  bit    malformed_tail  = 1'b0;
+  bit    handshake_sweep = 1'b0;
+  string second_case     = "";
 
   task automatic append_symbol(input logic [7:0] user, input int beats);
     logic [111:0] data;
@@ -1897,6 +1985,183 @@
   endtask
 
   // -------------------------------------------------------------------------
+  // First beat after a decode result
+  // -------------------------------------------------------------------------
+
+  localparam int PART_A_BEATS = 256;
+  localparam int PART_A_SPAN  = 2 * PART_A_BEATS - 2;
+  localparam int ADMIT_WAIT   = 64;
+
+  localparam logic [1:0] EVENT_NONE    = 2'd0;
+  localparam logic [1:0] EVENT_RELEASE = 2'd1;
+  localparam logic [1:0] EVENT_TIMEOUT = 2'd2;
+
+  int first_beat_points = 0;
+
+  function automatic string relative_to_result(input longint offset);
+    if (offset == 0) begin
+      return "P";
+    end
+    return $sformatf("P%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
+  endfunction
+
+  // Zero samples of the testbench's own follow the samples of the case.
+  task automatic send_zeros(input int count);
+    if (sample_limit != sample_in_count) begin
+      fail("zero samples asked for before every sample of smp_in.hex was released");
+    end
+    append_zero_samples(count);
+    sample_limit = sample_in_count;
+  endtask
+
+  // The next part A is sent so that its decode result leaves on p1_stb in
+  // cycle P, decode_latency cycles after its last beat, and the next P2
+  // symbol is offered from cycle P + beat_offset. A release offers the next
+  // request in cycle P + event_offset. For a timeout, P is chosen so that
+  // the store's timeout, counted from the first cycle of req_ready after its
+  // symbol, is due in cycle P + event_offset. collide_decode holds the cycle
+  // of the last decode result.
+  task automatic first_beat(input logic [23:0] code);
+    logic [1:0]  kind;
+    int          beat_offset;
+    int          event_offset;
+    int          symbol_beats;
+    int          request;
+    logic [39:0] result;
+    longint      planned;
+    longint      part_start;
+    longint      offer;
+    longint      event_cycle;
+    longint      ready_fall;
+    bit          symbol_sent;
+    bit          event_sent;
+    bit          ready_before;
+    int          waited;
+    string       event_text;
+
+    kind = code[23:22];
+    event_offset = int'($signed(code[15:8]));
+    beat_offset = int'($signed(code[7:0]));
+    while (!(beat_next == beat_limit && !beat_offered && request_next == request_limit &&
+             estimate_expected == estimate_start[request_next])) begin
+      @(cycle_done);
+    end
+    if (decode_latency < 0) begin
+      fail("first beat test before a decode latency was measured");
+    end
+    result = result_file[result_expected + 1];
+    if (result_expected >= result_count || !result[39]) begin
+      fail("first beat test without a decode result next in p1.hex");
+    end
+    if (beat_limit + PART_A_BEATS >= beat_count || beat_file[beat_limit + PART_A_BEATS][120] !== 1'b1) begin
+      fail("first beat test without a part A of 256 beats next in car.hex");
+    end
+    symbol_beats = 0;
+    do begin
+      if (beat_limit + PART_A_BEATS + symbol_beats >= beat_count) begin
+        fail("first beat test without a P2 symbol after its part A");
+      end
+      symbol_beats = symbol_beats + 1;
+    end while (!beat_file[beat_limit + PART_A_BEATS + symbol_beats][120]);
+
+    // decode result cycle
+    if (kind == EVENT_TIMEOUT) begin
+      if (ready_since < 0 || !req_ready || core_config[29:16] == 14'd0) begin
+        fail("first beat test with a timeout, but the store is not READY or has no timeout");
+      end
+      event_cycle = ready_since + 1024 * longint'(core_config[29:16]);
+      planned = event_cycle - event_offset;
+    end else begin
+      planned = cycle + 2 + PART_A_SPAN + decode_latency;
+      event_cycle = planned + event_offset;
+    end
+    part_start = planned - decode_latency - PART_A_SPAN;
+    offer = planned + beat_offset;
+    if (part_start <= cycle || offer <= part_start + PART_A_SPAN || event_cycle <= part_start + PART_A_SPAN) begin
+      fail($sformatf("first beat test cannot place its decode result in cycle %0d", planned));
+    end
+
+    // part A, the P2 symbol and the request, each in its cycle
+    while (cycle < part_start - 1) @(cycle_done);
+    beat_limit = beat_limit + PART_A_BEATS;
+    request = request_limit;
+    symbol_sent = 1'b0;
+    event_sent = (kind != EVENT_RELEASE);
+    ready_fall = -1;
+    while (!symbol_sent || !event_sent || beat_next < beat_limit) begin
+      if (!symbol_sent && cycle == offer - 1) begin
+        beat_limit = beat_limit + symbol_beats;
+        symbol_sent = 1'b1;
+      end
+      if (!event_sent && cycle == event_cycle - 1) begin
+        if (request_limit >= request_count) begin
+          fail("first beat test without a request for the release");
+        end
+        request_match[request_limit] = MATCH_EXACT;
+        request_limit = request_limit + 1;
+        event_sent = 1'b1;
+      end
+      ready_before = req_ready;
+      @(cycle_done);
+      if (ready_before && !req_ready && ready_fall < 0 && cycle > part_start) begin
+        ready_fall = cycle;
+      end
+    end
+    while (estimate_expected != estimate_start[request_next]) @(cycle_done);
+
+    if (collide_decode != planned) begin
+      fail($sformatf("decode result in cycle %0d, planned for %0d", collide_decode, planned));
+    end
+    if (kind == EVENT_RELEASE && request_accept[request] != event_cycle) begin
+      fail($sformatf("release request offered in cycle %0d and taken in cycle %0d", event_cycle, request_accept[request]));
+    end
+    case (kind)
+      EVENT_RELEASE: event_text = $sformatf("release request taken at %s", relative_to_result(event_offset));
+      EVENT_TIMEOUT: event_text = $sformatf("timeout due at %s, req_ready low from %s", relative_to_result(event_offset),
+                                            relative_to_result(ready_fall - planned));
+      default:       event_text = "no release";
+    endcase
+    $display("first beat point %0d: decode %s at P, offered from %s, %s, first beat taken at %s",
+             first_beat_points, result[38] ? "failed" : "ok", relative_to_result(beat_offset), event_text,
+             relative_to_result(symbol_first - planned));
+
+    // a decoded result admits the symbol, which must become READY
+    if (!result[38]) begin
+      waited = 0;
+      while (!req_ready) begin
+        @(cycle_done);
+        waited = waited + 1;
+        if (waited > ADMIT_WAIT) begin
+          fail($sformatf("P2 symbol after the decode result of point %0d not admitted: its first beat was taken at %s and the store is not READY %0d cycles after its last beat",
+                         first_beat_points, relative_to_result(symbol_first - planned), ADMIT_WAIT));
+        end
+      end
+    end
+    first_beat_points = first_beat_points + 1;
+  endtask
+
+  // A second case in the same run starts after a core reset, which clears
+  // the state that the first one leaves.
+  task automatic start_case(input string name);
+    core_reset(16);
+    case_name = name;
+    load_case(name);
+    sample_next = 0;
+    sample_limit = 0;
+    sample_expected = 0;
+    beat_next = 0;
+    beat_limit = 0;
+    request_next = 0;
+    request_limit = 0;
+    estimate_expected = 0;
+    estimate_request = 0;
+    estimate_beat = 0;
+    result_expected = 0;
+    ring_next = 0;
+    status_next = 0;
+  endtask
+
+  // -------------------------------------------------------------------------
   // Runs
   // -------------------------------------------------------------------------
 
@@ -1923,10 +2188,12 @@
       malformed_tail = 1'b1;
     end else if (test_name == "ring_reset") begin
       handshake_sweep = 1'b1;
+    end else if (test_name == "review") begin
+      second_case = "first_beat";
     end else if (test_name == "sizes") begin
       est_stall_pct = 40;
       long_stall_odds = 400;
-    end else if (test_name != "protocol" && test_name != "p1offsets" && test_name != "review") begin
+    end else if (test_name != "protocol" && test_name != "p1offsets") begin
       fail($sformatf("unknown test %s", test_name));
     end
 
@@ -1957,6 +2224,11 @@
     end
     run_phases();
     finish_case();
+    if (second_case != "") begin
+      start_case(second_case);
+      run_phases();
+      finish_case();
+    end
     if (malformed_tail) begin
       send_malformed_symbols();
       both_resets_in_transfer();
