# ------------------------------------------------------------------------------
# frame_numbers.patch  Frame numbers and first marks in the ingress words
# ------------------------------------------------------------------------------

diff -ruN a/rtl/rtc_frame_control.sv b/rtl/rtc_frame_control.sv
--- a/rtl/rtc_frame_control.sv	2026-12-25 18:05:26.856300963 +0000
+++ b/rtl/rtc_frame_control.sv	2026-12-25 18:34:14.471720831 +0000
@@ -58,18 +58,27 @@
   // Frame start
   // ==========================================================================
 
-  logic toggle_synced;
-  logic toggle_seen;
-  logic frame_event;
-  logic start_pending;
-  logic start_waiting;
-  logic frame_skipped;
-  logic skip_now;
-  logic number_odd;
-  logic frame_begin;
-  logic old_frame_done;
-  logic config_clk;
-  logic previous_odd;
+  logic                   toggle_synced;
+  logic                   toggle_seen;
+  logic                   frame_event;
+  logic [NUMBER_BITS-1:0] frames_accepted;
+  logic [NUMBER_BITS-1:0] frame_number;
+  logic [NUMBER_BITS-1:0] next_number;
+  logic [NUMBER_BITS-1:0] number_step;
+  logic                   numbers_lapped;
+  logic                   event_since_take;
+  logic                   start_waiting;
+  logic                   frame_skipped;
+  logic                   number_odd;
+  logic                   begin_at_head;
+  logic                   begin_at_event;
+  logic                   frame_begin;
+  logic                   head_new;
+  logic                   take;
+  logic [NUMBER_BITS-1:0] head_number;
+  logic                   pipeline_empty;
+  logic                   nothing_queued;
+  logic                   config_clk;
 
   rtc_sync #(
     .WIDTH (1)
@@ -79,30 +88,62 @@
     .q   (toggle_synced)
   );
 
-  assign frame_event   = toggle_synced ^ toggle_seen;
-  assign start_waiting = frame_event | start_pending;
-  assign frame_begin   = start_waiting & old_frame_done;
-
-  // A second frame start before the first could begin was a frame without
-  // pairs. It takes a frame number and leaves no state to read.
-  assign skip_now   = frame_event & start_pending;
-  assign number_odd = previous_odd ^ skip_now;
+  assign frame_event = toggle_synced ^ toggle_seen;
 
-  // A frame start waits until the pixels of the frame before it have left the
+  // A frame begins once the pixels of the frame before it have left the
   // pipeline and the encoder. Normally they left long before. They are still
   // inside only when their pairs missed their output slots, and the pixel
   // domain then accepts the vsync all the same.
+  //
+  // The next frame is the one whose first pair stands at the head, or with
+  // nothing queued the newest accepted frame, so that its rows load before
+  // its pairs arrive. Frames numbered in between lost every pair. They take
+  // their numbers and leave no state to read.
+  assign start_waiting  = (frames_accepted != frame_number) | numbers_lapped;
+  assign begin_at_head  = pipeline_empty & head_new;
+  assign begin_at_event = pipeline_empty & nothing_queued & start_waiting & (~numbers_lapped | event_since_take);
+  assign frame_begin    = begin_at_head | begin_at_event;
+  assign next_number    = head_new ? head_number : frames_accepted;
+  assign number_step    = next_number - frame_number;
+  assign frame_skipped  = (number_step != NUMBER_BITS'(1)) | numbers_lapped;
+  assign number_odd     = next_number[0];
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      toggle_seen   <= 1'b0;
-      start_pending <= 1'b0;
-      frame_skipped <= 1'b0;
-      frame_start   <= 1'b0;
+      toggle_seen     <= 1'b0;
+      frames_accepted <= '0;
+      frame_number    <= '0;
+      frame_start     <= 1'b0;
     end else begin
-      toggle_seen   <= toggle_synced;
-      start_pending <= start_waiting & ~frame_begin;
-      frame_skipped <= (frame_skipped | skip_now) & ~frame_begin;
-      frame_start   <= frame_begin;
+      toggle_seen     <= toggle_synced;
+      frames_accepted <= frames_accepted + NUMBER_BITS'(frame_event);
+      frame_number    <= frame_begin ? next_number : frame_number;
+      frame_start     <= frame_begin;
+    end
+  end
+
+  // Frame numbers wrap at 16. Once 16 accepted frames wait to begin, the
+  // distance to the next frame is unknown, so every frame begun at the head
+  // reads no state. The count is known again at the first frame start that
+  // comes after the last pair taken and finds nothing queued, which must then
+  // be the newest frame. Beginning at any other time could restart the frame
+  // in progress.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      numbers_lapped <= 1'b0;
+    end else begin
+      numbers_lapped <= (numbers_lapped & ~begin_at_event)
+                        | (frame_event & (frames_accepted + 1'b1 == (frame_begin ? next_number : frame_number)));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      event_since_take <= 1'b0;
+    end else if (frame_event) begin
+      event_since_take <= 1'b1;
+    end else if (take) begin
+      event_since_take <= 1'b0;
     end
   end
 
@@ -160,7 +201,6 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       have_previous        <= 1'b0;
-      previous_odd         <= 1'b1;
       previous_good        <= 1'b0;
       previous_write_error <= 1'b0;
       previous_writes      <= '0;
@@ -171,9 +211,8 @@
       frame_reads          <= 1'b0;
     end else if (frame_begin) begin
       have_previous        <= 1'b1;
-      previous_odd         <= ~number_odd;
       previous_good        <= have_previous & pix_config.enable & frame_enable & same_size & same_bases & frame_complete
-                              & ~frame_damaged & ~frame_dropped & ~state_dropped & ~frame_skipped & ~skip_now;
+                              & ~frame_damaged & ~frame_dropped & ~state_dropped & ~frame_skipped;
       previous_write_error <= frame_write_error | write_error;
       previous_writes      <= writes_open;
       frame_write_error    <= 1'b0;
@@ -182,9 +221,6 @@
       frame_ready          <= 1'b0;
       frame_reads          <= 1'b0;
     end else begin
-      if (skip_now) begin
-        previous_odd <= ~previous_odd;
-      end
       if (previous_response) begin
         previous_writes      <= previous_writes - 10'd1;
         previous_write_error <= previous_write_error | write_error;
@@ -229,19 +265,19 @@
   // Pair queue
   // ==========================================================================
 
-  logic [52:0] queue_word [4];
+  logic [INGRESS_BITS-1:0] queue_word [4];
   logic [1:0]  queue_write_ptr;
   logic [1:0]  queue_read_ptr;
   logic [2:0]  queue_count;
-  logic [52:0] head;
+  logic [INGRESS_BITS-1:0] head;
 
   // A pair that finds the queue empty gives its even pixel straight away and
   // waits in the queue for its odd pixel.
-  assign head = (queue_count != 3'd0) ? queue_word[queue_read_ptr] : ingress_read_data[52:0];
+  assign head = (queue_count != 3'd0) ? queue_word[queue_read_ptr] : ingress_read_data[INGRESS_BITS-1:0];
 
   for (genvar entry = 0; entry < 4; entry++) begin : g_queue
     logic        entry_clk;
-    logic [52:0] word_q;
+    logic [INGRESS_BITS-1:0] word_q;
 
     rtc_clock_gate u_entry_gate (
       .clk         (clk),
@@ -251,7 +287,7 @@
     );
 
     always_ff @(posedge entry_clk) begin
-      word_q <= ingress_read_data[52:0];
+      word_q <= ingress_read_data[INGRESS_BITS-1:0];
     end
 
     assign queue_word[entry] = word_q;
@@ -275,10 +311,8 @@
 
   logic        issue_clk;
   logic        has_head;
-  logic        frame_parity;
-  logic        head_new;
-  logic        new_waits;
-  logic        take;
+  logic        head_first;
+  logic        own_first;
   logic        odd_half;
   logic        head_sof;
   logic        head_eol;
@@ -289,15 +323,18 @@
   logic [10:0] line;
   logic [10:0] last_row;
 
-  // A pair whose frame mark differs from the frame in progress belongs to the
-  // next frame. It waits at the head until that frame begins here and its
-  // state decision is made. The mark, not a count of pairs or lines, decides,
-  // because an ingress overflow can lose a frame's first or last pairs.
-  assign has_head  = (queue_count != 3'd0) | ingress_read_valid;
-  assign head_new  = head[MARK_FRAME] ^ frame_parity;
-  assign new_waits = start_waiting & head_new & ~odd_half;
-  assign take      = (~pix_valid | pix_ready) & has_head & frame_ready & ~new_waits;
-  assign pop       = take & odd_half;
+  // A first pair belongs to the frame in progress only if that frame has
+  // taken no first pair and has its number. Any other first pair begins a
+  // frame of its own, and waits at the head until that frame begins here and
+  // its state decision is made. Marks and numbers, not counts of pairs or
+  // frame starts, decide, because an ingress overflow can lose any pair of a
+  // frame, or every pair.
+  assign has_head    = (queue_count != 3'd0) | ingress_read_valid;
+  assign head_first  = head[MARK_FIRST] & ~odd_half;
+  assign head_number = head[FRAME_NUMBER +: NUMBER_BITS];
+  assign head_new    = has_head & head_first & (own_first | (head_number != frame_number));
+  assign take        = (~pix_valid | pix_ready) & has_head & frame_ready & ~head_new;
+  assign pop         = take & odd_half;
   assign head_sof  = head[MARK_SOF];
   assign head_eol  = head[MARK_EOL];
   assign head_eof  = head[MARK_EOF];
@@ -310,6 +347,9 @@
 
   // The position restarts at each frame as well, so that a frame whose first
   // pair was lost to an ingress overflow still keeps its lines within H.
+  // Past a lost line end the column runs on, and wraps within its upper half,
+  // because the sampler starts a line at column 0 and the fetcher at a line
+  // end, and the two must count the same lines.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       odd_half <= 1'b0;
@@ -321,17 +361,17 @@
     end else if (take) begin
       odd_half <= ~odd_half;
       if (odd_half) begin
-        pair_x <= head_eol ? 10'd0 : column + 10'd1;
+        pair_x <= head_eol ? 10'd0 : (column + 10'd1) | {column[9], 9'd0};
         line_y <= head_eol ? line + 11'd1 : line;
       end
     end
   end
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      frame_parity <= 1'b0;
-    end else if (frame_begin) begin
-      frame_parity <= toggle_synced;
+    if (!rst_n || frame_begin) begin
+      own_first <= 1'b0;
+    end else if (take && head_first) begin
+      own_first <= 1'b1;
     end
   end
 
@@ -382,8 +422,6 @@
   logic       pop_q;
   logic [6:0] pairs_inside;
   logic [5:0] encoder_wait;
-  logic       pipeline_empty;
-  logic       nothing_queued;
 
   // Each pair is counted one cycle after its pop, which keeps the counter off
   // the issue path. The encoder hands a block's last beat to the write buffer
@@ -405,9 +443,12 @@
     end
   end
 
+  // A pair written before a frame start is visible here long before the
+  // start, because the pixel domain accepts a vsync only D clocks after its
+  // last processed pair. With nothing queued, no pair of an older frame can
+  // still arrive.
   assign pipeline_empty = (pairs_inside == 7'd0) & ~pop_q & (encoder_wait == 6'd0) & ~odd_half;
   assign nothing_queued = ~has_head & (slots_used == 3'd0) & ingress_empty;
-  assign old_frame_done = pipeline_empty & ((has_head & head_new) | nothing_queued);
 
   // ==========================================================================
   // Output pairs
diff -ruN a/rtl/rtc_pixel_in.sv b/rtl/rtc_pixel_in.sv
--- a/rtl/rtc_pixel_in.sv	2026-12-25 18:05:26.856447582 +0000
+++ b/rtl/rtc_pixel_in.sv	2026-12-25 18:07:24.024188640 +0000
@@ -23,7 +23,7 @@
   input  logic        egress_underflow,
 
   output logic        ingress_write,
-  output logic [52:0] ingress_data,
+  output logic [INGRESS_BITS-1:0] ingress_data,
   input  logic        ingress_full,
 
   input  config_t     commit_config,
@@ -61,6 +61,8 @@
   logic                          frame_pair;
   logic                          overflow;
   logic                          damaged_q;
+  logic [NUMBER_BITS-1:0]        frame_number_q;
+  logic                          first_q;
 
   logic                          commit_req_seen;
   logic                          config_clk;
@@ -115,20 +117,24 @@
   assign line_end       = pair_q == pix_config.width[11:1] - 11'd1;
   assign frame_end      = line_end & (line_q == pix_config.height - 12'd1);
 
+  // The frame number counts accepted frames, this one included, and its
+  // lowest bit is the frame start toggle to the core
   always_ff @(posedge clk) begin
     if (!pipe_rst_n) begin
       frame_active_q <= 1'b0;
-      frame_toggle   <= 1'b0;
+      frame_number_q <= '0;
     end else begin
       if (frame_accept) begin
         frame_active_q <= 1'b1;
-        frame_toggle   <= ~frame_toggle;
+        frame_number_q <= frame_number_q + 1'b1;
       end else if (frame_pair && frame_end) begin
         frame_active_q <= 1'b0;
       end
     end
   end
 
+  assign frame_toggle = frame_number_q[0];
+
   // Pair and line position
   rtc_clock_gate u_position_gate (
     .clk         (clk),
@@ -157,13 +163,27 @@
   assign processed     = frame_pair & ~ingress_full;
   assign overflow      = frame_pair & ingress_full;
 
-  // Pair and marks
-  assign ingress_data[47:0]         = data_q;
-  assign ingress_data[MARK_SOF]     = (pair_q == 11'd0) & (line_q == 12'd0);
-  assign ingress_data[MARK_EOL]     = line_end;
-  assign ingress_data[MARK_EOF]     = frame_end;
-  assign ingress_data[MARK_DAMAGED] = damaged_q;
-  assign ingress_data[MARK_FRAME]   = frame_toggle;
+  // Pair, marks and frame number
+  assign ingress_data[47:0]                               = data_q;
+  assign ingress_data[MARK_SOF]                           = (pair_q == 11'd0) & (line_q == 12'd0);
+  assign ingress_data[MARK_EOL]                           = line_end;
+  assign ingress_data[MARK_EOF]                           = frame_end;
+  assign ingress_data[MARK_DAMAGED]                       = damaged_q;
+  assign ingress_data[MARK_FIRST]                         = first_q;
+  assign ingress_data[FRAME_NUMBER +: NUMBER_BITS]        = frame_number_q;
+
+  // The first pair written of each frame carries the first mark, whether
+  // or not pairs ahead of it were lost, so that frame starts travel with
+  // the pairs. A frame that loses every pair leaves no mark.
+  always_ff @(posedge clk) begin
+    if (!pipe_rst_n) begin
+      first_q <= 1'b0;
+    end else if (frame_accept) begin
+      first_q <= 1'b1;
+    end else if (processed) begin
+      first_q <= 1'b0;
+    end
+  end
 
   // The first pair written after a lost one carries the damaged mark
   always_ff @(posedge clk) begin
diff -ruN a/rtl/rtc_pkg.sv b/rtl/rtc_pkg.sv
--- a/rtl/rtc_pkg.sv	2026-12-25 18:05:26.856519781 +0000
+++ b/rtl/rtc_pkg.sv	2026-12-25 18:06:31.329320330 +0000
@@ -58,11 +58,14 @@
     logic        blank;
   } pixel_tag_t;
 
-  // FIFO word marks
+  // Ingress FIFO word marks and frame number
   localparam int MARK_SOF     = 48;
   localparam int MARK_EOL     = 49;
   localparam int MARK_EOF     = 50;
   localparam int MARK_DAMAGED = 51;
-  localparam int MARK_FRAME   = 52;
+  localparam int MARK_FIRST   = 52;
+  localparam int FRAME_NUMBER = 53;
+  localparam int NUMBER_BITS  = 4;
+  localparam int INGRESS_BITS = FRAME_NUMBER + NUMBER_BITS;
 
 endpackage
diff -ruN a/rtl/whewellite_rtc.sv b/rtl/whewellite_rtc.sv
--- a/rtl/whewellite_rtc.sv	2026-12-25 18:05:26.856602167 +0000
+++ b/rtl/whewellite_rtc.sv	2026-12-25 18:06:35.782562376 +0000
@@ -107,7 +107,7 @@
   logic                            output_busy;
   logic                            egress_underflow;
   logic                            ingress_write;
-  logic [52:0]                     ingress_write_data;
+  logic [INGRESS_BITS-1:0]         ingress_write_data;
   logic                            ingress_full;
   logic                            egress_read;
   logic [63:0]                     egress_read_data;
@@ -348,7 +348,7 @@
     .wclk            (pixel_clock),
     .wrst_n          (pixel_pipe_rst_n),
     .write_req       (ingress_write),
-    .write_data      ({11'd0, ingress_write_data}),
+    .write_data      ({{(64 - INGRESS_BITS){1'b0}}, ingress_write_data}),
     .full            (ingress_full),
     .free_count      (),
     .overflow        (),
