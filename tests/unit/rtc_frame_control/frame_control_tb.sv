// ----------------------------------------------------------------------------
// frame_control_tb.sv  Unit testbench of the frame control
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb;

  import rtc_pkg::*;

  localparam int BACK_DELAY = 20;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk = 1'b0;
  logic pixel_clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;
  always #1.6835 pixel_clk = ~pixel_clk;

  // ==========================================================================
  // FIFOs and device under test
  // ==========================================================================

  logic        ingress_write_req = 1'b0;
  logic [63:0] ingress_write_data;
  logic        ingress_full;
  logic        ingress_read_req;
  logic [63:0] ingress_read_data;
  logic        ingress_read_valid;
  logic        ingress_empty;
  logic        egress_write_req;
  logic [63:0] egress_write_data;
  logic [6:0]  egress_free_count;
  logic        egress_full;
  logic        egress_read_req = 1'b0;
  logic [63:0] egress_read_data;
  logic        egress_read_valid;
  logic        egress_empty;
  logic        egress_overflow;

  config_t     pix_config;
  logic        frame_toggle = 1'b0;
  logic        frame_start;
  logic        frame_ready;
  logic        frame_reads;
  logic        frame_enable;
  logic [11:0] frame_width;
  logic [11:0] frame_height;
  logic [27:0] read_base;
  logic [27:0] write_base;
  logic        pix_valid;
  logic        pix_ready = 1'b0;
  pixel_tag_t  pix_tag;
  logic        back_valid = 1'b0;
  pixel_tag_t  back_tag;
  logic [23:0] back_drive;
  logic        state_dropped = 1'b0;
  logic        read_error = 1'b0;
  logic        write_done = 1'b0;
  logic        write_error = 1'b0;
  logic [9:0]  writes_open = '0;
  logic [2:0]  core_event_toggle;

  rtc_async_fifo u_ingress (
    .test_en         (1'b0),
    .wclk            (pixel_clk),
    .wrst_n          (rst_n),
    .write_req       (ingress_write_req),
    .write_data      (ingress_write_data),
    .full            (ingress_full),
    .free_count      (),
    .overflow        (),
    .rclk            (clk),
    .rrst_n          (rst_n),
    .read_req        (ingress_read_req),
    .read_data       (ingress_read_data),
    .read_valid      (ingress_read_valid),
    .empty           (ingress_empty),
    .available_count (),
    .underflow       ()
  );

  rtc_async_fifo u_egress (
    .test_en         (1'b0),
    .wclk            (clk),
    .wrst_n          (rst_n),
    .write_req       (egress_write_req),
    .write_data      (egress_write_data),
    .full            (egress_full),
    .free_count      (egress_free_count),
    .overflow        (egress_overflow),
    .rclk            (pixel_clk),
    .rrst_n          (rst_n),
    .read_req        (egress_read_req),
    .read_data       (egress_read_data),
    .read_valid      (egress_read_valid),
    .empty           (egress_empty),
    .available_count (),
    .underflow       ()
  );

  rtc_frame_control dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_en            (1'b0),
    .pix_config         (pix_config),
    .frame_toggle       (frame_toggle),
    .frame_start        (frame_start),
    .frame_ready        (frame_ready),
    .frame_reads        (frame_reads),
    .frame_enable       (frame_enable),
    .frame_width        (frame_width),
    .frame_height       (frame_height),
    .frame_u0           (),
    .frame_v0           (),
    .frame_step_a       (),
    .frame_step_b       (),
    .frame_step_c       (),
    .frame_step_d       (),
    .frame_sched_base   (),
    .frame_sched_slope  (),
    .read_base          (read_base),
    .write_base         (write_base),
    .ingress_read_req   (ingress_read_req),
    .ingress_read_data  (ingress_read_data),
    .ingress_read_valid (ingress_read_valid),
    .ingress_empty      (ingress_empty),
    .egress_write_req   (egress_write_req),
    .egress_write_data  (egress_write_data),
    .egress_free_count  (egress_free_count),
    .pix_valid          (pix_valid),
    .pix_ready          (pix_ready),
    .pix_tag            (pix_tag),
    .back_valid         (back_valid),
    .back_tag           (back_tag),
    .back_drive         (back_drive),
    .state_dropped      (state_dropped),
    .read_error         (read_error),
    .write_done         (write_done),
    .write_error        (write_error),
    .writes_open        (writes_open),
    .core_event_toggle  (core_event_toggle)
  );

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors < 12) begin
      $display("BENCH FAIL %s at %0t", text, $time);
    end
  endfunction

  function automatic logic [23:0] drive_of(logic [23:0] target);
    return target ^ 24'ha5c3e1;
  endfunction

  // ==========================================================================
  // Pixels to the sampler and back
  // ==========================================================================

  typedef struct {
    logic [23:0] target;
    int          x;
    int          y;
    bit          sof;
    bit          eol;
    bit          eof;
    int          frame;
    bit          reads;
    bit          enable;
  } pixel_t;

  pixel_t     expected_pixels [$];
  logic [23:0] expected_words [$];
  pixel_tag_t back_pipe [BACK_DELAY];
  logic       back_pipe_valid [BACK_DELAY];
  int         sampler_chance = 100;
  bit         expect_reads;
  bit         expect_enable;
  int         pixels_seen;

  always @(posedge clk) begin
    if (rst_n && pix_valid && pix_ready) begin
      pixel_t expected;
      pixels_seen++;
      if (expected_pixels.size() == 0) begin
        fail("pixel that was never sent");
      end else begin
        expected = expected_pixels.pop_front();
        if (pix_tag.target != expected.target || pix_tag.x != 11'(expected.x) || pix_tag.y != 11'(expected.y)
            || pix_tag.sof != expected.sof || pix_tag.eol != expected.eol || pix_tag.eof != expected.eof) begin
          fail($sformatf("pixel (%0d,%0d) came as (%0d,%0d)", expected.x, expected.y, pix_tag.x, pix_tag.y));
        end
        if (pix_tag.use_state != expected.reads || pix_tag.enable != expected.enable) begin
          fail($sformatf("pixel (%0d,%0d) of frame %0d reads state %0d, expected %0d", expected.x, expected.y,
                         expected.frame, pix_tag.use_state, expected.reads));
        end
      end
    end
  end

  // The stages behind the window never stall, so the drive comes back after
  // a fixed delay in pixel order.
  always @(negedge clk) begin
    for (int stage = BACK_DELAY - 1; stage > 0; stage--) begin
      back_pipe[stage]       = back_pipe[stage - 1];
      back_pipe_valid[stage] = back_pipe_valid[stage - 1];
    end
    back_pipe_valid[0] = pix_valid_taken;
    back_pipe[0]       = taken_tag;
    back_valid         = back_pipe_valid[BACK_DELAY - 1];
    back_tag           = back_pipe[BACK_DELAY - 1];
    back_drive         = drive_of(back_tag.target);
    pix_ready          = ($urandom % 100) < sampler_chance;
  end

  logic       pix_valid_taken;
  pixel_tag_t taken_tag;

  always @(posedge clk) begin
    pix_valid_taken <= rst_n && pix_valid && pix_ready;
    taken_tag       <= pix_tag;
  end

  // ==========================================================================
  // Pixel side
  // ==========================================================================

  int egress_chance = 100;
  int words_out;

  always @(posedge pixel_clk) begin
    if (rst_n && egress_read_valid) begin
      logic [23:0] even;
      logic [23:0] odd;
      words_out++;
      if (expected_words.size() < 2) begin
        fail("output pair that was never sent");
      end else begin
        even = expected_words.pop_front();
        odd  = expected_words.pop_front();
        if (egress_read_data != {16'd0, drive_of(odd), drive_of(even)}) begin
          fail($sformatf("output pair %0h, expected %0h %0h", egress_read_data, drive_of(odd), drive_of(even)));
        end
      end
    end
    if (egress_overflow) begin
      fail("egress overflow");
    end
  end

  always @(negedge pixel_clk) begin
    egress_read_req = !egress_empty && ($urandom % 100) < egress_chance;
  end

  // Lines sent of a frame cut short, or all when 0, and a frame whose first
  // pair is lost to an ingress overflow
  int cut_lines = 0;
  bit lose_first = 1'b0;
  int frames_sent = 0;

  task automatic send_frame(int width, int height, bit enable, bit damage, bit cut);
    int lines;
    lines = (cut_lines != 0) ? cut_lines : height;
    pix_config.enable = enable;
    pix_config.width  = 12'(width);
    pix_config.height = 12'(height);
    @(negedge pixel_clk);
    frame_toggle = ~frame_toggle;
    frames_sent++;
    repeat (64) @(negedge pixel_clk);
    for (int y = 0; y < lines; y++) begin
      for (int pair = 0; pair < width / 2; pair++) begin
        logic [23:0] even;
        logic [23:0] odd;
        bit          last;
        int          column;
        last = y == height - 1 && pair == width / 2 - 1;
        if (cut && last) begin
          break;
        end
        if (!(lose_first && y == 0 && pair == 0)) begin
          even = 24'($urandom);
          odd  = 24'($urandom);
          while (ingress_full) begin
            @(negedge pixel_clk);
          end
          ingress_write_req  = 1'b1;
          ingress_write_data = '0;
          ingress_write_data[23:0]         = even;
          ingress_write_data[47:24]        = odd;
          ingress_write_data[MARK_SOF]     = y == 0 && pair == 0;
          ingress_write_data[MARK_EOL]     = pair == width / 2 - 1;
          ingress_write_data[MARK_EOF]     = last;
          ingress_write_data[MARK_DAMAGED] = (damage && y == height / 2) || (lose_first && y == 0 && pair == 1);
          column = (lose_first && y == 0) ? pair - 1 : pair;
          expected_pixels.push_back('{target: even, x: 2 * column, y: y, sof: y == 0 && pair == 0,
                                      eol: 1'b0, eof: 1'b0, frame: frames_sent, reads: expect_reads,
                                      enable: expect_enable});
          expected_pixels.push_back('{target: odd, x: 2 * column + 1, y: y, sof: 1'b0,
                                      eol: pair == width / 2 - 1, eof: last, frame: frames_sent,
                                      reads: expect_reads, enable: expect_enable});
          expected_words.push_back(even);
          expected_words.push_back(odd);
          @(negedge pixel_clk);
          ingress_write_req = 1'b0;
        end
      end
      repeat (4) @(negedge pixel_clk);
    end
    ingress_write_req = 1'b0;
  endtask

  task automatic wait_frame_out();
    int limit;
    limit = 0;
    while ((expected_words.size() != 0 || !egress_empty) && limit < 20000) begin
      @(negedge pixel_clk);
      limit++;
    end
    if (limit == 20000) begin
      fail("frame never left the egress FIFO");
    end
    repeat (40) @(negedge pixel_clk);
  endtask

  // ==========================================================================
  // Frames and state validity
  // ==========================================================================

  int frame_number;

  // Checks the decision of the frame just started, then sends it
  task automatic run_frame(int width, int height, bit enable, bit reads, int late_responses,
                           bit late_error, bit damage, bit cut, int own_writes = 0, bit held = 1'b0,
                           int parity_step = 0);
    logic [27:0] expected_read;
    logic [27:0] expected_write;
    int          waited;
    int          first_pixel;
    expect_reads  = reads;
    expect_enable = enable;
    fork
      send_frame(width, height, enable, damage, cut);
      begin
        @(posedge frame_start);
        first_pixel = pixels_seen;
        repeat (3) @(negedge clk);
        if (late_responses != 0 && frame_ready) begin
          fail($sformatf("frame %0d decided before the last frame's responses", frame_number));
        end
        for (int response = 0; response < late_responses; response++) begin
          repeat (5) @(negedge clk);
          write_done  = 1'b1;
          write_error = late_error && response == late_responses - 1;
          writes_open = writes_open - 10'd1;
          @(negedge clk);
          write_done  = 1'b0;
          write_error = 1'b0;
        end
        waited = 0;
        while (!frame_ready && waited < 100) begin
          @(negedge clk);
          waited++;
        end
        if (!frame_ready || frame_reads != reads) begin
          fail($sformatf("frame %0d: ready %0d, reads %0d, expected %0d", frame_number, frame_ready,
                         frame_reads, reads));
        end
        frame_number   = frame_number + parity_step;
        expected_read  = frame_number % 2 ? pix_config.state_base1 : pix_config.state_base0;
        expected_write = frame_number % 2 ? pix_config.state_base0 : pix_config.state_base1;
        if (read_base != expected_read || write_base != expected_write) begin
          fail($sformatf("frame %0d buffers %0h and %0h", frame_number, read_base, write_base));
        end
        writes_open = writes_open + 10'(own_writes);

        // The sampler stops for good six pairs before the end of the frame
        if (held) begin
          wait (pixels_seen >= first_pixel + width * height - 12);
          sampler_chance = 0;
        end
      end
    join
    if (!held) begin
      wait_frame_out();
    end
    frame_number++;
  endtask

  // A frame begins only once every pixel sent before its vsync has come
  // back, and the encoder has had 40 cycles for its last block
  int cycles_since_back = 1000;
  int starts = 0;

  always @(posedge clk) begin
    bit early;
    if (rst_n && frame_start) begin
      early = 1'b0;
      foreach (expected_pixels[index]) begin
        if (expected_pixels[index].frame != frames_sent) early = 1'b1;
      end
      if (early) fail("frame start with pixels of an earlier frame not yet issued");
      foreach (back_pipe_valid[index]) begin
        if (back_pipe_valid[index]) early = 1'b1;
      end
      if (early || pix_valid_taken) fail("frame start with pixels of an earlier frame in the pipeline");
      if (cycles_since_back < 40) fail($sformatf("frame start %0d cycles after the last pixel", cycles_since_back));
      starts++;
    end
    cycles_since_back = back_valid ? 0 : cycles_since_back + 1;
  end

  task automatic test_cut();
    // A frame cut short after three lines: the next frame uses its target,
    // the one after reads state again
    cut_lines = 3;
    run_frame(16, 10, 1'b1, 1'b1, 0, 1'b0, 1'b0, 1'b0);
    cut_lines = 0;
    run_frame(16, 10, 1'b1, 1'b0, 0, 1'b0, 1'b0, 1'b0);
    run_frame(16, 10, 1'b1, 1'b1, 0, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic test_held();
    int held_starts;
    // The last pixels of a whole frame are held in the sampler past the next
    // vsync. The next frame begins once they have left, and reads their state.
    run_frame(16, 10, 1'b1, 1'b1, 0, 1'b0, 1'b0, 1'b0, 0, 1'b1);
    held_starts = starts;
    fork
      run_frame(16, 10, 1'b1, 1'b1, 0, 1'b0, 1'b0, 1'b0);
      begin
        repeat (400) @(negedge clk);
        if (starts != held_starts) fail("frame began while pixels of the frame before were held");
        sampler_chance = 100;
      end
    join
  endtask

  task automatic test_held_empty();
    int held_starts;
    // Held again, and a vsync with no pairs comes before the next frame. It
    // takes a frame number, and the frame after it reads no state.
    run_frame(16, 10, 1'b1, 1'b1, 0, 1'b0, 1'b0, 1'b0, 0, 1'b1);
    held_starts = starts;
    @(negedge pixel_clk);
    frame_toggle = ~frame_toggle;
    frames_sent++;
    repeat (100) @(negedge pixel_clk);
    fork
      run_frame(16, 10, 1'b1, 1'b0, 0, 1'b0, 1'b0, 1'b0, 0, 1'b0, 1);
      begin
        repeat (400) @(negedge clk);
        if (starts != held_starts) fail("frame began while pixels of the frame before were held");
        sampler_chance = 100;
      end
    join
    if (starts != held_starts + 1) fail($sformatf("%0d frame starts for two vsyncs in a hold", starts - held_starts));
    run_frame(16, 10, 1'b1, 1'b1, 0, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic test_held_lost();
    // Held again, and the next frame loses its first pair. Its pairs still
    // wait for the held frame to end, and its lines count from 0.
    run_frame(16, 10, 1'b1, 1'b1, 0, 1'b0, 1'b0, 1'b0, 0, 1'b1);
    lose_first = 1'b1;
    fork
      run_frame(16, 10, 1'b1, 1'b1, 0, 1'b0, 1'b0, 1'b0);
      begin
        repeat (400) @(negedge clk);
        sampler_chance = 100;
      end
    join
    lose_first = 1'b0;
    run_frame(16, 10, 1'b1, 1'b0, 0, 1'b0, 1'b0, 1'b0);
    run_frame(16, 10, 1'b1, 1'b1, 0, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic pulse(ref logic line);
    @(negedge clk);
    line = 1'b1;
    @(negedge clk);
    line = 1'b0;
  endtask

  // ==========================================================================
  // Status events
  // ==========================================================================

  int flips [3];
  int last_flip [3];
  int core_cycle;

  logic [2:0] toggle_before;

  always @(posedge clk) begin
    core_cycle++;
    for (int index = 0; index < 3; index++) begin
      if (rst_n && core_event_toggle[index] != toggle_before[index]) begin
        flips[index]++;
        if (core_cycle - last_flip[index] < 64 && last_flip[index] != 0) begin
          fail($sformatf("event %0d toggled twice within 64 cycles", index));
        end
        last_flip[index] = core_cycle;
      end
    end
    toggle_before <= core_event_toggle;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Frames cut short or held, in a process of their own
  bit cut_tests_go = 1'b0;
  bit cut_tests_done = 1'b0;

  initial begin
    wait (cut_tests_go);
    test_cut();
    test_held();
    test_held_empty();
    test_held_lost();
    cut_tests_done = 1'b1;
  end

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    pix_config             = CONFIG_DEFAULT;
    pix_config.state_base0 = 28'($urandom);
    pix_config.state_base1 = 28'($urandom);
    repeat (10) @(negedge pixel_clk);
    rst_n = 1'b1;
    repeat (10) @(negedge pixel_clk);

    // Full speed, then a slow sampler and a slow egress reader
    run_frame(16, 8, 1'b1, 1'b0, 0, 1'b0, 1'b0, 1'b0);
    run_frame(16, 8, 1'b1, 1'b1, 0, 1'b0, 1'b0, 1'b0);
    sampler_chance = 40;
    egress_chance  = 30;
    run_frame(32, 8, 1'b0, 1'b0, 0, 1'b0, 1'b0, 1'b0);
    sampler_chance = 100;
    egress_chance  = 100;

    // A dropped beat, a new size, and a write error that returns late
    run_frame(32, 8, 1'b1, 1'b0, 0, 1'b0, 1'b0, 1'b0);
    fork
      run_frame(32, 8, 1'b1, 1'b1, 0, 1'b0, 1'b0, 1'b0);
      begin
        repeat (300) @(negedge clk);
        pulse(state_dropped);
      end
    join
    run_frame(32, 8, 1'b1, 1'b0, 0, 1'b0, 1'b0, 1'b0);
    run_frame(16, 10, 1'b1, 1'b0, 0, 1'b0, 1'b0, 1'b0);
    run_frame(16, 10, 1'b1, 1'b1, 0, 1'b0, 1'b0, 1'b0, 4);
    run_frame(16, 10, 1'b1, 1'b0, 4, 1'b1, 1'b0, 1'b0, 3);
    run_frame(16, 10, 1'b1, 1'b1, 3, 1'b0, 1'b0, 1'b0);

    // An error of the frame's own writes, a damaged frame and a cut frame
    fork
      run_frame(16, 10, 1'b1, 1'b1, 0, 1'b0, 1'b0, 1'b0, 1);
      begin
        repeat (200) @(negedge clk);
        write_done  = 1'b1;
        write_error = 1'b1;
        writes_open = 10'd0;
        @(negedge clk);
        write_done  = 1'b0;
        write_error = 1'b0;
      end
    join
    run_frame(16, 10, 1'b1, 1'b0, 0, 1'b0, 1'b1, 1'b0);
    run_frame(16, 10, 1'b1, 1'b0, 0, 1'b0, 1'b0, 1'b1);
    run_frame(16, 10, 1'b1, 1'b0, 0, 1'b0, 1'b0, 1'b0);
    run_frame(16, 10, 1'b1, 1'b1, 0, 1'b0, 1'b0, 1'b0);

    cut_tests_go = 1'b1;
    wait (cut_tests_done);

    // Status events: a burst, then single events far apart
    for (int index = 0; index < 3; index++) begin
      flips[index] = 0;
    end
    repeat (10) begin
      pulse(read_error);
    end
    repeat (200) @(negedge clk);
    pulse(write_error);
    repeat (200) @(negedge clk);
    pulse(write_error);
    pulse(state_dropped);
    repeat (200) @(negedge clk);
    if (flips[0] < 1 || flips[0] > 2 || flips[1] != 2 || flips[2] != 1) begin
      fail($sformatf("event toggles flipped %0d, %0d and %0d times", flips[0], flips[1], flips[2]));
    end

    $display("%0d frames, %0d pixels, %0d output pairs", frame_number, pixels_seen, words_out);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
