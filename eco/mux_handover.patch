# ------------------------------------------------------------------------------
# mux_handover.patch  Pixel mux hand-over through one busy register a side
# ------------------------------------------------------------------------------

diff -ruN a/rtl/rtc_glitchfree_mux.sv b/rtl/rtc_glitchfree_mux.sv
--- a/rtl/rtc_glitchfree_mux.sv
+++ b/rtl/rtc_glitchfree_mux.sv
@@ -12,10 +12,16 @@
 );
 
   logic select1;
+  logic select_seen0_q;
+  logic enable0_next;
   logic enable0_sync_q;
   logic enable0_q;
+  logic busy0_q;
+  logic select_seen1_q;
+  logic enable1_next;
   logic enable1_sync_q;
   logic enable1_q;
+  logic busy1_q;
   logic pass0;
   logic pass1;
   logic gated0_n;
@@ -25,16 +31,30 @@
   // the output keeps running and never glitches while the reset acts.
   assign select1 = sel & rst_n;
 
+  // The reset rule can turn the select back while the other input is taking
+  // over, so each input samples the select in one register, and tells the
+  // other through one register, busy, that its enable is set or on its way.
+  // Where both first stages set together, neither seeing the other yet, the
+  // second stage of the faster clock sees the other's busy first and holds
+  // its enable off. This needs each busy crossing to arrive well within the
+  // 1.121 ns between the two clocks' periods.
+  assign enable0_next = ~select_seen0_q & ~busy1_q;
+  assign enable1_next = select_seen1_q & ~busy0_q;
+
   // Input 0 enable
   always_ff @(negedge clk0) begin
-    enable0_sync_q <= ~select1 & ~enable1_q;
-    enable0_q      <= enable0_sync_q;
+    select_seen0_q <= select1;
+    enable0_sync_q <= enable0_next;
+    enable0_q      <= enable0_sync_q & ~busy1_q;
+    busy0_q        <= enable0_next | (enable0_sync_q & ~busy1_q);
   end
 
   // Input 1 enable
   always_ff @(negedge clk1) begin
-    enable1_sync_q <= select1 & ~enable0_q;
-    enable1_q      <= enable1_sync_q;
+    select_seen1_q <= select1;
+    enable1_sync_q <= enable1_next;
+    enable1_q      <= enable1_sync_q & ~busy0_q;
+    busy1_q        <= enable1_next | (enable1_sync_q & ~busy0_q);
   end
 
   // Scan mode passes input 0 whatever the enables hold
