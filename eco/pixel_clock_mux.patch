# ------------------------------------------------------------------------------
# pixel_clock_mux.patch  Pixel clock mux from matched NAND stages
# ------------------------------------------------------------------------------

diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -10,6 +10,7 @@
 rtc_sync.sv
 rtc_clock_gate.sv
 rtc_clock_mux.sv
+rtc_balanced_clock_mux.sv
 rtc_glitchfree_mux.sv
 rtc_sram_64x64.sv
 rtc_sram_256x128.sv
diff -ruN a/rtl/rtc_balanced_clock_mux.sv b/rtl/rtc_balanced_clock_mux.sv
--- a/rtl/rtc_balanced_clock_mux.sv
+++ b/rtl/rtc_balanced_clock_mux.sv
@@ -0,0 +1,43 @@
+// ----------------------------------------------------------------------------
+// rtc_balanced_clock_mux.sv  Test clock select with matched edges
+// ----------------------------------------------------------------------------
+
+module rtc_balanced_clock_mux (
+  input  logic a,
+  input  logic b,
+  input  logic sel,
+  output logic y
+);
+
+  logic sel_n;
+  logic pass_n;
+  logic test_n;
+
+  // Each edge of a passes two NAND stages, once rising and once falling, so
+  // that the cells' rise and fall delays cancel and the clock keeps its duty
+  // cycle. Sizes and flavours are chosen from the timer's rise and fall
+  // delays at SS, TT and FF, with the glitch-free mux's stages behind them.
+  INVx1_ASAP7_75t_L u_invert (
+    .A (sel),
+    .Y (sel_n)
+  );
+
+  NAND2xp5_ASAP7_75t_SL u_pass (
+    .A (a),
+    .B (sel_n),
+    .Y (pass_n)
+  );
+
+  NAND2xp5_ASAP7_75t_SL u_test (
+    .A (b),
+    .B (sel),
+    .Y (test_n)
+  );
+
+  NAND2x2_ASAP7_75t_SL u_select (
+    .A (pass_n),
+    .B (test_n),
+    .Y (y)
+  );
+
+endmodule
diff -ruN a/rtl/rtc_clocks.sv b/rtl/rtc_clocks.sv
--- a/rtl/rtc_clocks.sv
+++ b/rtl/rtc_clocks.sv
@@ -51,14 +51,14 @@
     .y   (core_clock)
   );
 
-  rtc_clock_mux u_pix120_tmux (
+  rtc_balanced_clock_mux u_pix120_tmux (
     .a   (pix_120),
     .b   (scan_clk),
     .sel (scan_mode),
     .y   (pix120_clock)
   );
 
-  rtc_clock_mux u_pix90_tmux (
+  rtc_balanced_clock_mux u_pix90_tmux (
     .a   (pix_90),
     .b   (scan_clk),
     .sel (scan_mode),
diff -ruN a/rtl/rtc_glitchfree_mux.sv b/rtl/rtc_glitchfree_mux.sv
--- a/rtl/rtc_glitchfree_mux.sv
+++ b/rtl/rtc_glitchfree_mux.sv
@@ -16,9 +16,10 @@
   logic enable0_q;
   logic enable1_sync_q;
   logic enable1_q;
+  logic pass0;
   logic pass1;
-  logic gated0;
-  logic gated1;
+  logic gated0_n;
+  logic gated1_n;
 
   // Reset steers the select to input 0 through the synchronizers, so that
   // the output keeps running and never glitches while the reset acts.
@@ -37,26 +38,29 @@
   end
 
   // Scan mode passes input 0 whatever the enables hold
+  assign pass0 = enable0_q | scan_mode;
   assign pass1 = enable1_q & ~scan_mode;
 
-  rtc_clock_gate u_gate0 (
-    .clk         (clk0),
-    .enable      (enable0_q),
-    .test_enable (scan_mode),
-    .gclk        (gated0)
+  // Gates and combine are NAND stages in matched pairs, so that each clock
+  // edge passes one of them rising and the other falling and the duty cycle
+  // is kept. Sizes and flavours are chosen from the timer's rise and fall
+  // delays at SS, TT and FF. An enable changes only while its clock is low,
+  // when the gate output is held high, so the output never glitches.
+  NAND2x1_ASAP7_75t_SL u_gate0 (
+    .A (clk0),
+    .B (pass0),
+    .Y (gated0_n)
   );
 
-  rtc_clock_gate u_gate1 (
-    .clk         (clk1),
-    .enable      (pass1),
-    .test_enable (1'b0),
-    .gclk        (gated1)
+  NAND2x1_ASAP7_75t_SL u_gate1 (
+    .A (clk1),
+    .B (pass1),
+    .Y (gated1_n)
   );
 
-  // Combine
-  OR2x2_ASAP7_75t_L u_combine (
-    .A (gated0),
-    .B (gated1),
+  NAND2xp67_ASAP7_75t_L u_combine (
+    .A (gated0_n),
+    .B (gated1_n),
     .Y (clk_out)
   );
 
