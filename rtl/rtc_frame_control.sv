// ----------------------------------------------------------------------------
// rtc_frame_control.sv  Frame start, pixel issue and output pairs
// ----------------------------------------------------------------------------

module rtc_frame_control
  import rtc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  config_t     pix_config,
  input  logic        frame_toggle,
  output logic        frame_start,
  output logic        frame_ready,
  output logic        frame_reads,
  output logic        frame_enable,
  output logic [11:0] frame_width,
  output logic [11:0] frame_height,
  output logic [27:0] frame_u0,
  output logic [27:0] frame_v0,
  output logic [19:0] frame_step_a,
  output logic [19:0] frame_step_b,
  output logic [19:0] frame_step_c,
  output logic [19:0] frame_step_d,
  output logic [7:0]  frame_sched_base,
  output logic [15:0] frame_sched_slope,
  output logic [27:0] read_base,
  output logic [27:0] write_base,

  output logic        ingress_read_req,
  input  logic [63:0] ingress_read_data,
  input  logic        ingress_read_valid,
  input  logic        ingress_empty,

  output logic        egress_write_req,
  output logic [63:0] egress_write_data,
  input  logic [6:0]  egress_free_count,

  output logic        pix_valid,
  input  logic        pix_ready,
  output pixel_tag_t  pix_tag,

  input  logic        back_valid,
  input  pixel_tag_t  back_tag,
  input  logic [23:0] back_drive,

  input  logic        state_dropped,
  input  logic        read_error,
  input  logic        write_done,
  input  logic        write_error,
  input  logic [9:0]  writes_open,

  output logic [2:0]  core_event_toggle
);

  // ==========================================================================
  // Frame start
  // ==========================================================================

  logic toggle_synced;
  logic toggle_seen;
  logic frame_event;
  logic start_pending;
  logic start_waiting;
  logic frame_skipped;
  logic skip_now;
  logic number_odd;
  logic frame_begin;
  logic old_frame_done;
  logic config_clk;
  logic previous_odd;

  rtc_sync #(
    .WIDTH (1)
  ) u_frame_sync (
    .clk (clk),
    .d   (frame_toggle),
    .q   (toggle_synced)
  );

  assign frame_event   = toggle_synced ^ toggle_seen;
  assign start_waiting = frame_event | start_pending;
  assign frame_begin   = start_waiting & old_frame_done;

  // A second frame start before the first could begin was a frame without
  // pairs. It takes a frame number and leaves no state to read.
  assign skip_now   = frame_event & start_pending;
  assign number_odd = previous_odd ^ skip_now;

  // A frame start waits until the pixels of the frame before it have left the
  // pipeline and the encoder. Normally they left long before. They are still
  // inside only when their pairs missed their output slots, and the pixel
  // domain then accepts the vsync all the same.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen   <= 1'b0;
      start_pending <= 1'b0;
      frame_skipped <= 1'b0;
      frame_start   <= 1'b0;
    end else begin
      toggle_seen   <= toggle_synced;
      start_pending <= start_waiting & ~frame_begin;
      frame_skipped <= (frame_skipped | skip_now) & ~frame_begin;
      frame_start   <= frame_begin;
    end
  end

  rtc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (frame_begin),
    .test_enable (test_en),
    .gclk        (config_clk)
  );

  // The pixel domain holds its set from before the vsync until the frame
  // has left, so it is copied here without a handshake.
  always_ff @(posedge config_clk) begin
    frame_enable      <= pix_config.enable;
    frame_width       <= pix_config.width;
    frame_height      <= pix_config.height;
    frame_u0          <= pix_config.u0;
    frame_v0          <= pix_config.v0;
    frame_step_a      <= pix_config.step_a;
    frame_step_b      <= pix_config.step_b;
    frame_step_c      <= pix_config.step_c;
    frame_step_d      <= pix_config.step_d;
    frame_sched_base  <= pix_config.sched_base;
    frame_sched_slope <= pix_config.sched_slope;
    read_base         <= number_odd ? pix_config.state_base0 : pix_config.state_base1;
    write_base        <= number_odd ? pix_config.state_base1 : pix_config.state_base0;
  end

  // ==========================================================================
  // State validity
  // ==========================================================================

  logic       have_previous;
  logic       frame_complete;
  logic       frame_damaged;
  logic       frame_dropped;
  logic       frame_write_error;
  logic       previous_good;
  logic       previous_write_error;
  logic [9:0] previous_writes;
  logic       deciding;
  logic       previous_response;
  logic       same_size;

  assign same_size         = (pix_config.width == frame_width) & (pix_config.height == frame_height);
  assign previous_response = write_done & (previous_writes != 10'd0);

  // Write responses return in order, so the writes open at the frame start
  // are exactly those of the frames before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_previous        <= 1'b0;
      previous_odd         <= 1'b1;
      previous_good        <= 1'b0;
      previous_write_error <= 1'b0;
      previous_writes      <= '0;
      frame_write_error    <= 1'b0;
      frame_dropped        <= 1'b0;
      deciding             <= 1'b0;
      frame_ready          <= 1'b0;
      frame_reads          <= 1'b0;
    end else if (frame_begin) begin
      have_previous        <= 1'b1;
      previous_odd         <= ~number_odd;
      previous_good        <= have_previous & pix_config.enable & frame_enable & same_size & frame_complete
                              & ~frame_damaged & ~frame_dropped & ~state_dropped & ~frame_skipped & ~skip_now;
      previous_write_error <= frame_write_error | write_error;
      previous_writes      <= writes_open;
      frame_write_error    <= 1'b0;
      frame_dropped        <= 1'b0;
      deciding             <= 1'b1;
      frame_ready          <= 1'b0;
      frame_reads          <= 1'b0;
    end else begin
      if (skip_now) begin
        previous_odd <= ~previous_odd;
      end
      if (previous_response) begin
        previous_writes      <= previous_writes - 10'd1;
        previous_write_error <= previous_write_error | write_error;
      end else begin
        frame_write_error <= frame_write_error | write_error;
      end
      frame_dropped <= frame_dropped | state_dropped;
      if (deciding && (!previous_good || previous_writes == 10'd0)) begin
        deciding    <= 1'b0;
        frame_ready <= 1'b1;
        frame_reads <= previous_good & ~previous_write_error;
      end
    end
  end

  // ==========================================================================
  // Ingress reads
  // ==========================================================================

  logic [2:0] slots_used;
  logic [6:0] pairs_open;
  logic       credit_ok;
  logic       pop;

  // Every pair read must find room in the egress FIFO. The free count only
  // grows by itself, so last cycle's figure is a safe bound.
  assign ingress_read_req = ~ingress_empty & frame_ready & ~slots_used[2] & credit_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_used <= '0;
      pairs_open <= '0;
      credit_ok  <= 1'b0;
    end else begin
      slots_used <= slots_used + 3'(ingress_read_req) - 3'(pop);
      pairs_open <= pairs_open + 7'(ingress_read_req) - 7'(egress_write_req);
      credit_ok  <= pairs_open + 7'(ingress_read_req) < egress_free_count;
    end
  end

  // ==========================================================================
  // Pair queue
  // ==========================================================================

  logic [51:0] queue_word [4];
  logic [1:0]  queue_write_ptr;
  logic [1:0]  queue_read_ptr;
  logic [2:0]  queue_count;
  logic [51:0] head;

  // A pair that finds the queue empty gives its even pixel straight away and
  // waits in the queue for its odd pixel.
  assign head = (queue_count != 3'd0) ? queue_word[queue_read_ptr] : ingress_read_data[51:0];

  for (genvar entry = 0; entry < 4; entry++) begin : g_queue
    logic        entry_clk;
    logic [51:0] word_q;

    rtc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (ingress_read_valid & (queue_write_ptr == 2'(entry))),
      .test_enable (test_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= ingress_read_data[51:0];
    end

    assign queue_word[entry] = word_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_count     <= '0;
    end else begin
      queue_write_ptr <= queue_write_ptr + 2'(ingress_read_valid);
      queue_read_ptr  <= queue_read_ptr + 2'(pop);
      queue_count     <= queue_count + 3'(ingress_read_valid) - 3'(pop);
    end
  end

  // ==========================================================================
  // Pair split and position count
  // ==========================================================================

  logic        issue_clk;
  logic        has_head;
  logic        rows_done;
  logic        head_new;
  logic        new_waits;
  logic        take;
  logic        odd_half;
  logic        head_sof;
  logic        head_eol;
  logic        head_eof;
  logic [9:0]  pair_x;
  logic [10:0] line_y;
  logic [9:0]  column;
  logic [10:0] line;
  logic [10:0] last_row;

  // A pair that starts a frame, or any pair once every row of the frame has
  // been taken, belongs to the next frame. It waits at the head until that
  // frame begins here and its state decision is made.
  assign has_head  = (queue_count != 3'd0) | ingress_read_valid;
  assign head_new  = head_sof | rows_done;
  assign new_waits = start_waiting & head_new & ~odd_half;
  assign take      = (~pix_valid | pix_ready) & has_head & frame_ready & ~new_waits;
  assign pop       = take & odd_half;
  assign head_sof  = head[MARK_SOF];
  assign head_eol  = head[MARK_EOL];
  assign head_eof  = head[MARK_EOF];
  assign column    = head_sof ? 10'd0 : pair_x;
  assign line      = head_sof ? 11'd0 : line_y;

  always_ff @(posedge clk) begin
    last_row <= 11'(frame_height - 12'd1);
  end

  // The position restarts at each frame as well, so that a frame whose first
  // pair was lost to an ingress overflow still keeps its lines within H.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_half <= 1'b0;
      pair_x   <= '0;
      line_y   <= '0;
    end else if (frame_begin) begin
      pair_x   <= '0;
      line_y   <= '0;
    end else if (take) begin
      odd_half <= ~odd_half;
      if (odd_half) begin
        pair_x <= head_eol ? 10'd0 : column + 10'd1;
        line_y <= head_eol ? line + 11'd1 : line;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_begin) begin
      frame_complete <= 1'b0;
      frame_damaged  <= 1'b0;
      rows_done      <= 1'b0;
    end else if (pop) begin
      frame_damaged  <= frame_damaged | head[MARK_DAMAGED];
      frame_complete <= frame_complete | (head_eof & (line == last_row));
      rows_done      <= rows_done | (head_eol & (line == last_row));
    end
  end

  rtc_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (~pix_valid | pix_ready | ~rst_n),
    .test_enable (test_en),
    .gclk        (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
    end else begin
      pix_valid <= take;
    end
  end

  always_ff @(posedge issue_clk) begin
    pix_tag.sof       <= head_sof & ~odd_half;
    pix_tag.eol       <= head_eol & odd_half;
    pix_tag.eof       <= head_eof & odd_half;
    pix_tag.x         <= {column, odd_half};
    pix_tag.y         <= line;
    pix_tag.target    <= odd_half ? head[47:24] : head[23:0];
    pix_tag.wx        <= '0;
    pix_tag.wy        <= '0;
    pix_tag.phase     <= '0;
    pix_tag.use_state <= frame_reads;
    pix_tag.enable    <= frame_enable;
  end

  // ==========================================================================
  // End of the previous frame
  // ==========================================================================

  logic       pop_q;
  logic [6:0] pairs_inside;
  logic [5:0] encoder_wait;
  logic       pipeline_empty;
  logic       nothing_queued;

  // Each pair is counted one cycle after its pop, which keeps the counter off
  // the issue path. The encoder hands a block's last beat to the write buffer
  // at most BLOCK_PIXELS + 4 cycles after the block's last pixel, 36 at
  // L = 32, and the wait of 40 cycles covers every L.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_q        <= 1'b0;
      pairs_inside <= '0;
      encoder_wait <= '0;
    end else begin
      pop_q        <= pop;
      pairs_inside <= pairs_inside + 7'(pop_q) - 7'(egress_write_req);
      if (back_valid) begin
        encoder_wait <= 6'd40;
      end else if (encoder_wait != 6'd0) begin
        encoder_wait <= encoder_wait - 6'd1;
      end
    end
  end

  assign pipeline_empty = (pairs_inside == 7'd0) & ~pop_q & (encoder_wait == 6'd0) & ~odd_half;
  assign nothing_queued = ~has_head & (slots_used == 3'd0) & ingress_empty;
  assign old_frame_done = pipeline_empty & ((has_head & head_new) | nothing_queued);

  // ==========================================================================
  // Output pairs
  // ==========================================================================

  logic        even_clk;
  logic        pair_clk;
  logic [23:0] even_drive;
  logic        pair_done;

  assign pair_done = back_valid & back_tag.x[0];

  rtc_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (back_valid & ~back_tag.x[0]),
    .test_enable (test_en),
    .gclk        (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_drive <= back_drive;
  end

  rtc_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_done),
    .test_enable (test_en),
    .gclk        (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    egress_write_data <= {16'd0, back_drive, even_drive};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_write_req <= 1'b0;
    end else begin
      egress_write_req <= pair_done;
    end
  end

  // ==========================================================================
  // Status events
  // ==========================================================================

  logic [2:0] events;

  assign events = {state_dropped, write_error, read_error};

  // A toggle flips at most once in 64 cycles, three ring clock periods, so
  // the ring side sees every flip. Events in between merge into the next.
  for (genvar index = 0; index < 3; index++) begin : g_event
    logic       pending;
    logic [5:0] holdoff;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending                  <= 1'b0;
        holdoff                  <= '0;
        core_event_toggle[index] <= 1'b0;
      end else if ((pending || events[index]) && holdoff == 6'd0) begin
        pending                  <= 1'b0;
        holdoff                  <= 6'd63;
        core_event_toggle[index] <= ~core_event_toggle[index];
      end else begin
        pending <= pending | events[index];
        if (holdoff != 6'd0) begin
          holdoff <= holdoff - 6'd1;
        end
      end
    end
  end

endmodule
