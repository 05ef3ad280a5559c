# ------------------------------------------------------------------------------
# port_fixes.patch  State bases, pairs after a loss, vsync at reset end
# ------------------------------------------------------------------------------

diff -ruN a/rtl/rtc_frame_control.sv b/rtl/rtc_frame_control.sv
--- a/rtl/rtc_frame_control.sv
+++ b/rtl/rtc_frame_control.sv
@@ -146,8 +146,13 @@
   logic       deciding;
   logic       previous_response;
   logic       same_size;
+  logic       same_bases;
 
+  // The frame before wrote the buffer that this frame reads and read the one
+  // that this frame writes, so both bases match when the two swap.
   assign same_size         = (pix_config.width == frame_width) & (pix_config.height == frame_height);
+  assign same_bases        = ((number_odd ? pix_config.state_base0 : pix_config.state_base1) == write_base)
+                             & ((number_odd ? pix_config.state_base1 : pix_config.state_base0) == read_base);
   assign previous_response = write_done & (previous_writes != 10'd0);
 
   // Write responses return in order, so the writes open at the frame start
@@ -167,7 +172,7 @@
     end else if (frame_begin) begin
       have_previous        <= 1'b1;
       previous_odd         <= ~number_odd;
-      previous_good        <= have_previous & pix_config.enable & frame_enable & same_size & frame_complete
+      previous_good        <= have_previous & pix_config.enable & frame_enable & same_size & same_bases & frame_complete
                               & ~frame_damaged & ~frame_dropped & ~state_dropped & ~frame_skipped & ~skip_now;
       previous_write_error <= frame_write_error | write_error;
       previous_writes      <= writes_open;
@@ -224,19 +229,19 @@
   // Pair queue
   // ==========================================================================
 
-  logic [51:0] queue_word [4];
+  logic [52:0] queue_word [4];
   logic [1:0]  queue_write_ptr;
   logic [1:0]  queue_read_ptr;
   logic [2:0]  queue_count;
-  logic [51:0] head;
+  logic [52:0] head;
 
   // A pair that finds the queue empty gives its even pixel straight away and
   // waits in the queue for its odd pixel.
-  assign head = (queue_count != 3'd0) ? queue_word[queue_read_ptr] : ingress_read_data[51:0];
+  assign head = (queue_count != 3'd0) ? queue_word[queue_read_ptr] : ingress_read_data[52:0];
 
   for (genvar entry = 0; entry < 4; entry++) begin : g_queue
     logic        entry_clk;
-    logic [51:0] word_q;
+    logic [52:0] word_q;
 
     rtc_clock_gate u_entry_gate (
       .clk         (clk),
@@ -246,7 +251,7 @@
     );
 
     always_ff @(posedge entry_clk) begin
-      word_q <= ingress_read_data[51:0];
+      word_q <= ingress_read_data[52:0];
     end
 
     assign queue_word[entry] = word_q;
@@ -270,7 +275,7 @@
 
   logic        issue_clk;
   logic        has_head;
-  logic        rows_done;
+  logic        frame_parity;
   logic        head_new;
   logic        new_waits;
   logic        take;
@@ -284,11 +289,12 @@
   logic [10:0] line;
   logic [10:0] last_row;
 
-  // A pair that starts a frame, or any pair once every row of the frame has
-  // been taken, belongs to the next frame. It waits at the head until that
-  // frame begins here and its state decision is made.
+  // A pair whose frame mark differs from the frame in progress belongs to the
+  // next frame. It waits at the head until that frame begins here and its
+  // state decision is made. The mark, not a count of pairs or lines, decides,
+  // because an ingress overflow can lose a frame's first or last pairs.
   assign has_head  = (queue_count != 3'd0) | ingress_read_valid;
-  assign head_new  = head_sof | rows_done;
+  assign head_new  = head[MARK_FRAME] ^ frame_parity;
   assign new_waits = start_waiting & head_new & ~odd_half;
   assign take      = (~pix_valid | pix_ready) & has_head & frame_ready & ~new_waits;
   assign pop       = take & odd_half;
@@ -322,14 +328,20 @@
   end
 
   always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      frame_parity <= 1'b0;
+    end else if (frame_begin) begin
+      frame_parity <= toggle_synced;
+    end
+  end
+
+  always_ff @(posedge clk) begin
     if (!rst_n || frame_begin) begin
       frame_complete <= 1'b0;
       frame_damaged  <= 1'b0;
-      rows_done      <= 1'b0;
     end else if (pop) begin
       frame_damaged  <= frame_damaged | head[MARK_DAMAGED];
       frame_complete <= frame_complete | (head_eof & (line == last_row));
-      rows_done      <= rows_done | (head_eol & (line == last_row));
     end
   end
 
@@ -360,6 +372,7 @@
     pix_tag.phase     <= '0;
     pix_tag.use_state <= frame_reads;
     pix_tag.enable    <= frame_enable;
+    pix_tag.blank     <= frame_damaged | head[MARK_DAMAGED];
   end
 
   // ==========================================================================
@@ -425,8 +438,10 @@
     .gclk        (pair_clk)
   );
 
+  // The first pair written after a lost one, and every later pair of its
+  // frame, has no known position and leaves as zero
   always_ff @(posedge pair_clk) begin
-    egress_write_data <= {16'd0, back_drive, even_drive};
+    egress_write_data <= back_tag.blank ? 64'd0 : {16'd0, back_drive, even_drive};
   end
 
   always_ff @(posedge clk) begin
diff -ruN a/rtl/rtc_pixel_in.sv b/rtl/rtc_pixel_in.sv
--- a/rtl/rtc_pixel_in.sv
+++ b/rtl/rtc_pixel_in.sv
@@ -23,7 +23,7 @@
   input  logic        egress_underflow,
 
   output logic        ingress_write,
-  output logic [51:0] ingress_data,
+  output logic [52:0] ingress_data,
   input  logic        ingress_full,
 
   input  config_t     commit_config,
@@ -47,6 +47,7 @@
   logic [47:0]                   data_q;
   logic                          vsync_sample_q;
   logic                          vsync_last_q;
+  logic                          sample_live_q;
   logic                          vsync_rise;
   logic                          line_empty;
   logic                          between_frames;
@@ -89,11 +90,14 @@
   end
 
   // A second, unreset vsync sample finds rises, so that a level held high
-  // across the end of a reset is not taken as a frame start.
+  // across the end of a reset is not taken as a frame start. A rise counts
+  // only if the pipelines were out of reset at the edge that sampled it: at
+  // the edge where the reset ends, the delay line still takes a blank slot.
   always_ff @(posedge clk) begin
     data_q         <= pixin_data;
     vsync_sample_q <= fs_vsync_in;
     vsync_last_q   <= vsync_sample_q;
+    sample_live_q  <= pipe_rst_n;
   end
 
   // ==========================================================================
@@ -103,7 +107,7 @@
   // A vsync is accepted once no processed pair is left in the output delay
   // line. A pair registered together with the vsync is already in the line.
   // A frame still arriving then ends short and keeps the configuration held.
-  assign vsync_rise     = vsync_sample_q & ~vsync_last_q & pipe_rst_n;
+  assign vsync_rise     = vsync_sample_q & ~vsync_last_q & sample_live_q & pipe_rst_n;
   assign line_empty     = ~output_busy & ~processed;
   assign between_frames = ~frame_active_q & ~output_busy;
   assign frame_accept   = vsync_rise & line_empty;
@@ -159,6 +163,7 @@
   assign ingress_data[MARK_EOL]     = line_end;
   assign ingress_data[MARK_EOF]     = frame_end;
   assign ingress_data[MARK_DAMAGED] = damaged_q;
+  assign ingress_data[MARK_FRAME]   = frame_toggle;
 
   // The first pair written after a lost one carries the damaged mark
   always_ff @(posedge clk) begin
diff -ruN a/rtl/rtc_pkg.sv b/rtl/rtc_pkg.sv
--- a/rtl/rtc_pkg.sv
+++ b/rtl/rtc_pkg.sv
@@ -55,6 +55,7 @@
     logic [7:0]  phase;
     logic        use_state;
     logic        enable;
+    logic        blank;
   } pixel_tag_t;
 
   // FIFO word marks
@@ -62,5 +63,6 @@
   localparam int MARK_EOL     = 49;
   localparam int MARK_EOF     = 50;
   localparam int MARK_DAMAGED = 51;
+  localparam int MARK_FRAME   = 52;
 
 endpackage
diff -ruN a/rtl/whewellite_rtc.sv b/rtl/whewellite_rtc.sv
--- a/rtl/whewellite_rtc.sv
+++ b/rtl/whewellite_rtc.sv
@@ -107,7 +107,7 @@
   logic                            output_busy;
   logic                            egress_underflow;
   logic                            ingress_write;
-  logic [51:0]                     ingress_write_data;
+  logic [52:0]                     ingress_write_data;
   logic                            ingress_full;
   logic                            egress_read;
   logic [63:0]                     egress_read_data;
@@ -348,7 +348,7 @@
     .wclk            (pixel_clock),
     .wrst_n          (pixel_pipe_rst_n),
     .write_req       (ingress_write),
-    .write_data      ({12'd0, ingress_write_data}),
+    .write_data      ({11'd0, ingress_write_data}),
     .full            (ingress_full),
     .free_count      (),
     .overflow        (),
