diff -ru a/rtl/psync.sv b/rtl/psync.sv
--- a/rtl/psync.sv
+++ b/rtl/psync.sv
@@ -294,6 +294,7 @@
     .scan_mode      (scan_mode),
     .clk            (core_clk),
     .rst_n          (core_rst_n),
+    .rst_pin_n      (rst_n),
     .cfg_thresh     (cfg_thresh),
     .cfg_timeout    (cfg_timeout),
     .cfg_loop_en    (cfg_loop_en),
diff -ru a/rtl/psync_ring.sv b/rtl/psync_ring.sv
--- a/rtl/psync_ring.sv
+++ b/rtl/psync_ring.sv
@@ -15,6 +15,7 @@
 
   input  wire logic        clk,
   input  wire logic        rst_n,
+  input  wire logic        rst_pin_n,
   output logic      [15:0] cfg_thresh,
   output logic      [13:0] cfg_timeout,
   output logic             cfg_loop_en,
@@ -148,15 +149,30 @@
   // Status acknowledge, ring side
   // --------------------------------------------------------------------------
 
+  // A core reset clears the ring's half of the status handshake at once, so
+  // that no acknowledge of a request from before the reset can reach the
+  // core's next request, whatever the ratio of the two clocks.
+  logic core_reset_ring_n;
+  logic status_rst_n;
+
+  psync_reset_sync u_status_reset_sync (
+    .clk       (ring_clk),
+    .rst_n_in  (rst_pin_n),
+    .scan_mode (scan_mode),
+    .rst_n_out (core_reset_ring_n)
+  );
+
+  assign status_rst_n = ring_side_rst_n & core_reset_ring_n;
+
   psync_sync2 u_status_req_sync (
     .clk   (ring_clk),
-    .rst_n (ring_side_rst_n),
+    .rst_n (status_rst_n),
     .d     (status_req),
     .q     (status_req_sync)
   );
 
-  always_ff @(posedge ring_clk or negedge ring_side_rst_n) begin
-    if (!ring_side_rst_n) begin
+  always_ff @(posedge ring_clk or negedge status_rst_n) begin
+    if (!status_rst_n) begin
       status_ack <= 1'b0;
     end else begin
       status_ack <= status_req_sync;
