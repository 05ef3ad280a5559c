# ------------------------------------------------------------------------------
# config_hold.patch  Configuration held until the core begins each frame
# ------------------------------------------------------------------------------

diff -ruN a/rtl/rtc_frame_control.sv b/rtl/rtc_frame_control.sv
--- a/rtl/rtc_frame_control.sv	2026-12-25 22:16:45.358474582 +0000
+++ b/rtl/rtc_frame_control.sv	2026-12-25 22:16:45.360828820 +0000
@@ -11,6 +11,8 @@
 
   input  config_t     pix_config,
   input  logic        frame_toggle,
+  output logic [NUMBER_BITS-1:0] begun_gray,
+  output logic        numbers_lapped,
   output logic        frame_start,
   output logic        frame_ready,
   output logic        frame_reads,
@@ -65,7 +67,6 @@
   logic [NUMBER_BITS-1:0] frame_number;
   logic [NUMBER_BITS-1:0] next_number;
   logic [NUMBER_BITS-1:0] number_step;
-  logic                   numbers_lapped;
   logic                   event_since_take;
   logic                   start_waiting;
   logic                   frame_skipped;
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
--- a/rtl/rtc_pixel_in.sv	2026-12-25 22:16:45.358920026 +0000
+++ b/rtl/rtc_pixel_in.sv	2026-12-25 22:16:45.361300028 +0000
@@ -30,15 +30,18 @@
   input  logic        commit_req_toggle,
   output logic        commit_ack_toggle,
   output config_t     pix_config,
-  output logic        config_load,
+  output logic        delay_load,
 
   output logic        frame_toggle,
+  input  logic [NUMBER_BITS-1:0] begun_gray,
+  input  logic        numbers_lapped,
   output logic [2:0]  pix_event_toggle
 );
 
   // An event toggle flips at most once in this many pixel clocks, so that
   // the ring clock (50 MHz) samples every level it takes.
   localparam int EVENT_HOLD = 32;
+  localparam int FIELD_BITS = $bits(config_t) - 9;
 
   logic                          pipe_rst_n;
   logic                          cross_rst_n;
@@ -65,7 +68,19 @@
   logic                          first_q;
 
   logic                          commit_req_seen;
-  logic                          config_clk;
+  logic [NUMBER_BITS-1:0]        begun_seen;
+  logic                          lapped_seen;
+  logic                          frames_begun;
+  logic                          set_pending;
+  logic                          frame_load;
+  logic                          delay_taken_q;
+  logic                          delay_clk;
+  logic                          frame_clk;
+  logic                          refresh_90_q;
+  logic [6:0]                    out_delay_q;
+  config_t                       config_source;
+  logic                          enable_q;
+  logic [FIELD_BITS-1:0]         fields_q;
 
   logic [2:0]                    event_now;
   logic [2:0]                    event_pending_q;
@@ -206,34 +221,76 @@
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
+  rtc_sync u_lapped_sync (
+    .clk (clk),
+    .d   (numbers_lapped),
+    .q   (lapped_seen)
+  );
+
+  // The refresh select and OUT_DELAY serve the pixel domain alone and load
+  // at the first point between frames, so that a switch stays in the blank.
+  // The fields that the core copies, and W and H with them, load only once
+  // the core has begun every accepted frame, so that a frame begun late
+  // there still finds the set it was accepted with. While 16 frames wait,
+  // the two counts match and tell nothing, so the core's lapped flag holds
+  // the load off. The set is acknowledged when both parts have loaded.
+  assign set_pending  = commit_req_seen != commit_ack_toggle;
+  assign frames_begun = (begun_seen == (frame_number_q ^ (frame_number_q >> 1))) & ~lapped_seen;
+  assign delay_load   = set_pending & ~delay_taken_q & between_frames & cross_rst_n;
+  assign frame_load   = set_pending & between_frames & frames_begun & cross_rst_n;
 
   always_ff @(posedge clk) begin
     if (!cross_rst_n) begin
       commit_ack_toggle <= 1'b0;
-    end else if (config_load) begin
+      delay_taken_q     <= 1'b0;
+    end else if (frame_load) begin
       commit_ack_toggle <= commit_req_seen;
+      delay_taken_q     <= 1'b0;
+    end else if (delay_load) begin
+      delay_taken_q     <= 1'b1;
     end
   end
 
   // The copy returns to the defaults only when the ring reset and a pixel or
   // core reset act together, the rule of the clock mux's own reset. Any one
   // reset alone keeps it, and with it the refresh select and the pixel clock.
-  rtc_clock_gate u_config_gate (
+  rtc_clock_gate u_delay_gate (
     .clk         (clk),
-    .enable      (config_load | config_reset),
+    .enable      (delay_load | config_reset),
     .test_enable (test_en),
-    .gclk        (config_clk)
+    .gclk        (delay_clk)
   );
 
-  always_ff @(posedge config_clk) begin
-    if (config_reset) begin
-      pix_config <= CONFIG_DEFAULT;
-    end else begin
-      pix_config <= commit_config;
-    end
+  assign config_source = config_reset ? CONFIG_DEFAULT : commit_config;
+
+  always_ff @(posedge delay_clk) begin
+    refresh_90_q <= config_source.refresh_90;
+    out_delay_q  <= config_source.out_delay;
+  end
+
+  rtc_clock_gate u_frame_gate (
+    .clk         (clk),
+    .enable      (frame_load | config_reset),
+    .test_enable (test_en),
+    .gclk        (frame_clk)
+  );
+
+  // Every field below OUT_DELAY in config_t belongs to the frame part
+  always_ff @(posedge frame_clk) begin
+    enable_q <= config_source.enable;
+    fields_q <= config_source[FIELD_BITS-1:0];
   end
 
+  assign pix_config = {enable_q, refresh_90_q, out_delay_q, fields_q};
+
   // ==========================================================================
   // Events to the ring
   // ==========================================================================
diff -ruN a/rtl/whewellite_rtc.sv b/rtl/whewellite_rtc.sv
--- a/rtl/whewellite_rtc.sv	2026-12-25 22:16:45.358615386 +0000
+++ b/rtl/whewellite_rtc.sv	2026-12-25 22:16:45.360978016 +0000
@@ -90,8 +90,10 @@
   logic                            commit_req_toggle;
   logic                            commit_ack_toggle;
   config_t                         pix_config;
-  logic                            config_load;
+  logic                            delay_load;
   logic                            frame_toggle;
+  logic [NUMBER_BITS-1:0]          begun_gray;
+  logic                            numbers_lapped;
   logic [2:0]                      pix_event_toggle;
   logic [2:0]                      core_event_toggle;
   logic [1:0]                      table_colour;
@@ -313,8 +315,10 @@
     .commit_req_toggle (commit_req_toggle),
     .commit_ack_toggle (commit_ack_toggle),
     .pix_config        (pix_config),
-    .config_load       (config_load),
+    .delay_load        (delay_load),
     .frame_toggle      (frame_toggle),
+    .begun_gray        (begun_gray),
+    .numbers_lapped    (numbers_lapped),
     .pix_event_toggle  (pix_event_toggle)
   );
 
@@ -324,7 +328,7 @@
     .rst_pix_n    (pix_rst_pix_n),
     .rst_core_n   (pix_rst_core_n),
     .out_delay    (pix_config.out_delay),
-    .config_load  (config_load),
+    .config_load  (delay_load),
     .load_delay   (commit_config.out_delay),
     .de_q         (de_q),
     .vsync_q      (vsync_q),
@@ -391,6 +395,8 @@
     .test_en            (scan_en),
     .pix_config         (pix_config),
     .frame_toggle       (frame_toggle),
+    .begun_gray         (begun_gray),
+    .numbers_lapped     (numbers_lapped),
     .frame_start        (frame_start),
     .frame_ready        (frame_ready),
     .frame_reads        (frame_reads),
