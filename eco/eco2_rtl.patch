diff --git a/rtl/psync_p1dec.sv b/rtl/psync_p1dec.sv
index e0ae055..6671067 100644
--- a/rtl/psync_p1dec.sv
+++ b/rtl/psync_p1dec.sv
@@ -171,7 +171,10 @@ module psync_p1dec
       lane_clock_on_q <= (state_next == SCORE) | (state_next == READOUT);
       lane_shift_q    <= state_next == READOUT;
       count_shift_q   <= state_next == SEARCH;
-      buffer_free     <= state_next == IDLE;
+      // The buffer shows free only from the cycle after dec_stb, when the
+      // front end holds the result, so that its choice between symbols never
+      // sees a free buffer without the result that goes with it.
+      buffer_free     <= (state_next == IDLE) & (state_q != REPORT);
 
       if (state_q != state_next) begin
         count_q <= '0;
