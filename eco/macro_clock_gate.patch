# ------------------------------------------------------------------------------
# macro_clock_gate.patch  Macro clocks gated by their access enables
# ------------------------------------------------------------------------------

diff -ruN a/rtl/rtc_sram_256x128.sv b/rtl/rtc_sram_256x128.sv
--- a/rtl/rtc_sram_256x128.sv
+++ b/rtl/rtc_sram_256x128.sv
@@ -17,6 +17,7 @@
   logic         request_clk;
   logic         write_clk;
   logic         result_clk;
+  logic         macro_clk;
   logic         ce_q;
   logic         we_q;
   logic [7:0]   addr_q;
@@ -65,8 +66,17 @@
   // Macro
   // ==========================================================================
 
+  // The macro's clock energy is paid on every edge whatever ce_in, so its
+  // clock runs only in the cycles that carry an access.
+  rtc_clock_gate u_macro_gate (
+    .clk         (clk),
+    .enable      (ce_q),
+    .test_enable (test_en),
+    .gclk        (macro_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce_q),
     .we_in   (we_q),
     .addr_in (addr_q),
diff -ruN a/rtl/rtc_sram_64x64.sv b/rtl/rtc_sram_64x64.sv
--- a/rtl/rtc_sram_64x64.sv
+++ b/rtl/rtc_sram_64x64.sv
@@ -21,6 +21,8 @@
   logic [63:0] wdata_q;
   logic        request_clk;
   logic        result_clk;
+  logic        macro_write_clk;
+  logic        macro_read_clk;
   logic        ren_q;
   logic [5:0]  raddr_q;
   logic        read_done_q;
@@ -71,13 +73,29 @@
   // Macro
   // ==========================================================================
 
+  // Each port's clock energy is paid on every edge whatever its enable, so
+  // each port clock runs only in the cycles that carry an access.
+  rtc_clock_gate u_macro_write_gate (
+    .clk         (wclk),
+    .enable      (wen_q),
+    .test_enable (test_en),
+    .gclk        (macro_write_clk)
+  );
+
+  rtc_clock_gate u_macro_read_gate (
+    .clk         (rclk),
+    .enable      (ren_q),
+    .test_enable (test_en),
+    .gclk        (macro_read_clk)
+  );
+
   fakeregfile_64x64 u_macro (
-    .wclk      (wclk),
+    .wclk      (macro_write_clk),
     .wen_in    (wen_q),
     .waddr_in  (waddr_q),
     .wdata_in  (wdata_q),
     .wmask_in  ({64{1'b1}}),
-    .rclk      (rclk),
+    .rclk      (macro_read_clk),
     .ren_in    (ren_q),
     .raddr_in  (raddr_q),
     .rdata_out (rdata_out)
