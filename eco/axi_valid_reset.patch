# ------------------------------------------------------------------------------
# axi_valid_reset.patch  Request VALIDs held low by the raw core reset
# ------------------------------------------------------------------------------

diff -ruN a/rtl/whewellite_rtc.sv b/rtl/whewellite_rtc.sv
--- a/rtl/whewellite_rtc.sv
+++ b/rtl/whewellite_rtc.sv
@@ -218,6 +218,9 @@
   logic                            write_done;
   logic                            write_error;
   logic [9:0]                      writes_open;
+  logic                            master_arvalid;
+  logic                            master_awvalid;
+  logic                            master_wvalid;
 
   // The chains are stitched in layout
   assign scan_out = 16'd0;
@@ -643,7 +646,7 @@
     .axi_arlen      (axi_arlen),
     .axi_arsize     (axi_arsize),
     .axi_arburst    (axi_arburst),
-    .axi_arvalid    (axi_arvalid),
+    .axi_arvalid    (master_arvalid),
     .axi_arready    (axi_arready),
     .axi_rid        (axi_rid),
     .axi_rdata      (axi_rdata),
@@ -656,12 +659,12 @@
     .axi_awlen      (axi_awlen),
     .axi_awsize     (axi_awsize),
     .axi_awburst    (axi_awburst),
-    .axi_awvalid    (axi_awvalid),
+    .axi_awvalid    (master_awvalid),
     .axi_awready    (axi_awready),
     .axi_wdata      (axi_wdata),
     .axi_wstrb      (axi_wstrb),
     .axi_wlast      (axi_wlast),
-    .axi_wvalid     (axi_wvalid),
+    .axi_wvalid     (master_wvalid),
     .axi_wready     (axi_wready),
     .axi_bid        (axi_bid),
     .axi_bresp      (axi_bresp),
@@ -685,4 +688,11 @@
     .writes_open    (writes_open)
   );
 
+  // The request VALIDs are gated by the raw rst_core_n, the port's ARESETn,
+  // because their registers clear only at the second core_clk edge after
+  // its fall.
+  assign axi_arvalid = master_arvalid & rst_core_n;
+  assign axi_awvalid = master_awvalid & rst_core_n;
+  assign axi_wvalid  = master_wvalid & rst_core_n;
+
 endmodule
