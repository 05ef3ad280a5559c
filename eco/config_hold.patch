# ------------------------------------------------------------------------------
# config_hold.patch  Configuration held until the core begins each frame
# ------------------------------------------------------------------------------

diff -ruN a/rtl/rtc_frame_control.sv b/rtl/rtc_frame_control.sv
--- a/rtl/rtc_frame_control.sv	2026-12-25 21:51:32.510563374 +0000
+++ b/rtl/rtc_frame_control.sv	2026-12-25 21:51:32.513222060 +0000
@@ -11,6 +11,7 @@
 
   input  config_t     pix_config,
   input  logic        frame_toggle,
+  output logic [NUMBER_BITS-1:0] begun_gray,
   output logic        frame_start,
   output logic        frame_ready,
   output logic        frame_reads,
@@ -147,6 +148,22 @@
     end
   end
 
+  // The pixel domain takes no new set while a frame that it accepted waits
+  // to begin here. The number of the frame begun goes back to it as a Gray
+  // count that steps by one, because frames that lost every pair make the
+  // number itself jump.
+  logic [NUMBER_BITS-1:0] begun_count;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      begun_count <= '0;
+      begun_gray  <= '0;
+    end else if (begun_count != frame_number) begin
+      begun_count <= begun_count + 1'b1;
+      begun_gray  <= (begun_count + 1'b1) ^ ((begun_count + 1'b1) >> 1);
+    end
+  end
+
   rtc_clock_gate u_config_gate (
     .clk         (clk),
     .enable      (frame_begin),
@@ -154,8 +171,9 @@
     .gclk        (config_clk)
   );
 
-  // The pixel domain holds its set from before the vsync until the frame
-  // has left, so it is copied here without a handshake.
+  // The pixel domain holds the set of every accepted frame until the frame
+  // has begun here and has left the output, so it is copied here without a
+  // handshake.
   always_ff @(posedge config_clk) begin
     frame_enable      <= pix_config.enable;
     frame_width       <= pix_config.width;
diff -ruN a/rtl/rtc_pixel_in.sv b/rtl/rtc_pixel_in.sv
--- a/rtl/rtc_pixel_in.sv	2026-12-25 21:51:32.510976876 +0000
+++ b/rtl/rtc_pixel_in.sv	2026-12-25 21:51:32.513540169 +0000
@@ -33,6 +33,7 @@
   output logic        config_load,
 
   output logic        frame_toggle,
+  input  logic [NUMBER_BITS-1:0] begun_gray,
   output logic [2:0]  pix_event_toggle
 );
 
@@ -65,6 +66,8 @@
   logic                          first_q;
 
   logic                          commit_req_seen;
+  logic [NUMBER_BITS-1:0]        begun_seen;
+  logic                          frames_begun;
   logic                          config_clk;
 
   logic [2:0]                    event_now;
@@ -206,7 +209,18 @@
     .q   (commit_req_seen)
   );
 
-  assign config_load = (commit_req_seen != commit_ack_toggle) & between_frames & cross_rst_n;
+  rtc_sync #(
+    .WIDTH (NUMBER_BITS)
+  ) u_begun_sync (
+    .clk (clk),
+    .d   (begun_gray),
+    .q   (begun_seen)
+  );
+
+  // A set is taken only once the core has begun every accepted frame, so
+  // that a frame begun late there still finds the set it was accepted with
+  assign frames_begun = begun_seen == (frame_number_q ^ (frame_number_q >> 1));
+  assign config_load  = (commit_req_seen != commit_ack_toggle) & between_frames & frames_begun & cross_rst_n;
 
   always_ff @(posedge clk) begin
     if (!cross_rst_n) begin
diff -ruN a/rtl/whewellite_rtc.sv b/rtl/whewellite_rtc.sv
--- a/rtl/whewellite_rtc.sv	2026-12-25 21:51:32.510692532 +0000
+++ b/rtl/whewellite_rtc.sv	2026-12-25 21:51:32.513349329 +0000
@@ -92,6 +92,7 @@
   config_t                         pix_config;
   logic                            config_load;
   logic                            frame_toggle;
+  logic [NUMBER_BITS-1:0]          begun_gray;
   logic [2:0]                      pix_event_toggle;
   logic [2:0]                      core_event_toggle;
   logic [1:0]                      table_colour;
@@ -315,6 +316,7 @@
     .pix_config        (pix_config),
     .config_load       (config_load),
     .frame_toggle      (frame_toggle),
+    .begun_gray        (begun_gray),
     .pix_event_toggle  (pix_event_toggle)
   );
 
@@ -391,6 +393,7 @@
     .test_en            (scan_en),
     .pix_config         (pix_config),
     .frame_toggle       (frame_toggle),
+    .begun_gray         (begun_gray),
     .frame_start        (frame_start),
     .frame_ready        (frame_ready),
     .frame_reads        (frame_reads),
