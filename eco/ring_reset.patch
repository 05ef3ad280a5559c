# ------------------------------------------------------------------------------
# ring_reset.patch  Ring reset rule and reset assertion at a clock edge
# ------------------------------------------------------------------------------

diff -ruN a/rtl/rtc_ring_node.sv b/rtl/rtc_ring_node.sv
--- a/rtl/rtc_ring_node.sv
+++ b/rtl/rtc_ring_node.sv
@@ -420,12 +420,13 @@
     end
   end
 
-  // Every reset of either end sends the committed set again, so a set that
-  // a pixel or core reset interrupted is still taken after it. The toggle
-  // flips one cycle after the copy to keep the set settled ahead of it.
+  // A set that a pixel or core reset interrupted is sent again after it.
+  // After a ring reset nothing is sent, so the other domains keep the set
+  // that they hold. The toggle flips one cycle after the copy to keep the
+  // set settled ahead of it.
   always_ff @(posedge clk) begin
     if (!cross_rst_n) begin
-      commit_send_q     <= 1'b1;
+      commit_send_q     <= rst_ring_n & commit_open;
       commit_req_toggle <= 1'b0;
     end else if (commit_send_q && commit_req_toggle == commit_ack_seen) begin
       commit_send_q     <= 1'b0;
diff -ruN a/rtl/rtc_sync.sv b/rtl/rtc_sync.sv
--- a/rtl/rtc_sync.sv
+++ b/rtl/rtc_sync.sv
@@ -18,6 +18,7 @@
     // and is released after STAGES edges of clk.
     for (genvar index = 0; index < WIDTH; index++) begin : g_bit
       logic [STAGES-1:0] stage_q;
+      logic              held_q;
 
       always_ff @(posedge clk or negedge d[index]) begin
         if (!d[index]) begin
@@ -27,7 +28,15 @@
         end
       end
 
-      assign q[index] = stage_q[STAGES-1];
+      // The chain clears in mid-cycle, which could cut a clock gate's
+      // enable or a register's setup short. held_q keeps the output high
+      // until the next edge of clk, so the logic behind sees the assertion
+      // only at an edge. The release is not delayed.
+      always_ff @(posedge clk) begin
+        held_q <= stage_q[STAGES-1];
+      end
+
+      assign q[index] = stage_q[STAGES-1] | held_q;
     end
 
   end else begin : g_data
