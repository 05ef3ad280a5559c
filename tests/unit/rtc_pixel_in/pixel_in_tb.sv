// ----------------------------------------------------------------------------
// pixel_in_tb.sv  Unit testbench of the pixel input
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb;
  import rtc_pkg::*;

  localparam realtime PIXEL_NS = 3.367;
  localparam int      HOLD     = 32;

  // ==========================================================================
  // Clock, resets and device under test
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_pix_n = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        rst_select_n;
  logic        pixin_de = 1'b0;
  logic [47:0] pixin_data = 48'd0;
  logic        fs_vsync_in = 1'b0;
  logic        de_q;
  logic        vsync_q;
  logic        processed;
  logic        output_busy = 1'b0;
  logic        egress_underflow = 1'b0;
  logic        ingress_write;
  logic [51:0] ingress_data;
  logic        ingress_full = 1'b0;
  config_t     commit_config;
  logic        commit_req_toggle = 1'b0;
  logic        commit_ack_toggle;
  config_t     pix_config;
  logic        config_load;
  logic        frame_toggle;
  logic [2:0]  pix_event_toggle;

  initial begin
    forever #(PIXEL_NS / 2) clk = ~clk;
  end

  // Reset of the refresh select, as the clock block forms it
  assign rst_select_n = rst_ring_n | (rst_pix_n & rst_core_n);

  rtc_pixel_in dut (
    .clk               (clk),
    .test_en           (1'b0),
    .rst_pix_n         (rst_pix_n),
    .rst_core_n        (rst_core_n),
    .rst_ring_n        (rst_ring_n),
    .rst_select_n      (rst_select_n),
    .pixin_de          (pixin_de),
    .pixin_data        (pixin_data),
    .fs_vsync_in       (fs_vsync_in),
    .de_q              (de_q),
    .vsync_q           (vsync_q),
    .processed         (processed),
    .output_busy       (output_busy),
    .egress_underflow  (egress_underflow),
    .ingress_write     (ingress_write),
    .ingress_data      (ingress_data),
    .ingress_full      (ingress_full),
    .commit_config     (commit_config),
    .commit_req_toggle (commit_req_toggle),
    .commit_ack_toggle (commit_ack_toggle),
    .pix_config        (pix_config),
    .config_load       (config_load),
    .frame_toggle      (frame_toggle),
    .pix_event_toggle  (pix_event_toggle)
  );

  // ==========================================================================
  // Checking
  // ==========================================================================

  int errors = 0;
  int checks = 0;

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("BENCH FAIL at %0t: %s", $time, text);
      end
    end
  endfunction

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int          cycle = 0;
  int          width = 2048;
  int          height = 2048;
  int          out_delay = 64;
  int          written = 0;
  int          lost = 0;
  bit          damaged_due = 1'b0;
  int          last_processed = -1000;
  int          loads = 0;
  int          toggle_flips [3] = '{0, 0, 0};
  int          last_flip = -1000;
  logic [2:0]  toggle_last = 3'd0;
  logic [47:0] data_last;

  // Pairs carry their frame, line and pair number
  function automatic logic [47:0] pair_data(int frame, int line, int pair);
    return {8'hA5, 8'(frame), 12'(line), 12'(pair), 8'($urandom)};
  endfunction

  always @(posedge clk) begin
    // Ingress writes, checked against the port word of one cycle earlier
    if (ingress_write && !ingress_full) begin
      int line;
      int pair;
      written++;
      line = int'(ingress_data[31:20]);
      pair = int'(ingress_data[19:8]);
      check(ingress_data[47:0] == data_last, "written pair is the registered port word");
      check(ingress_data[MARK_SOF] == (line == 0 && pair == 0),
            $sformatf("sof of line %0d pair %0d", line, pair));
      check(ingress_data[MARK_EOL] == (pair == width / 2 - 1),
            $sformatf("eol of line %0d pair %0d", line, pair));
      check(ingress_data[MARK_EOF] == (pair == width / 2 - 1 && line == height - 1),
            $sformatf("eof of line %0d pair %0d", line, pair));
      check(ingress_data[MARK_DAMAGED] == damaged_due,
            $sformatf("damaged mark of line %0d pair %0d", line, pair));
      damaged_due = 1'b0;
      last_processed = cycle;
    end else if (ingress_write && ingress_full) begin
      lost++;
      damaged_due = 1'b1;
    end
    if (rst_pix_n && rst_core_n) begin
      check(processed == (ingress_write && !ingress_full), "processed marks exactly the written pairs");
    end
    data_last = pixin_data;

    // The pixel output holds processed pairs for D clocks
    output_busy <= (cycle - last_processed) < out_delay;

    if (config_load) begin
      loads++;
      check(!dut.frame_active_q && !output_busy, "set taken only between frames");
    end

    // Event toggles flip at most once in HOLD clocks
    if (rst_pix_n && rst_core_n && rst_ring_n && pix_event_toggle != toggle_last) begin
      check(cycle - last_flip >= HOLD, $sformatf("event toggles %0d clocks apart", cycle - last_flip));
      last_flip = cycle;
      for (int index = 0; index < 3; index++) begin
        if (pix_event_toggle[index] != toggle_last[index]) begin
          toggle_flips[index]++;
        end
      end
    end
    toggle_last = pix_event_toggle;
    cycle++;
  end

  // ==========================================================================
  // Ring end of the configuration crossing
  // ==========================================================================

  task automatic send_config(config_t value);
    @(negedge clk);
    commit_config = value;
    repeat (2) @(negedge clk);
    commit_req_toggle = ~commit_req_toggle;
  endtask

  task automatic wait_taken(int limit, output bit taken);
    taken = 1'b0;
    for (int index = 0; index < limit && !taken; index++) begin
      @(negedge clk);
      taken = commit_ack_toggle == commit_req_toggle;
    end
  endtask

  // ==========================================================================
  // Pixel stimulus
  // ==========================================================================

  task automatic vsync_pulse();
    @(negedge clk);
    fs_vsync_in = 1'b1;
    repeat (2) @(negedge clk);
    fs_vsync_in = 1'b0;
  endtask

  // One frame of lines of W/2 pairs after the blanking that the source
  // must keep. Pairs from full_from on find the ingress FIFO full.
  task automatic frame(int frame_number, int lines, int full_from, int full_count, bit extra_vsync);
    repeat (out_delay + 32) @(negedge clk);
    vsync_pulse();
    repeat (70) @(negedge clk);
    for (int line = 0; line < lines; line++) begin
      for (int pair = 0; pair < width / 2; pair++) begin
        int index;
        index = line * (width / 2) + pair;
        pixin_de     = 1'b1;
        pixin_data   = pair_data(frame_number, line, pair);
        ingress_full = index >= full_from && index < full_from + full_count;
        if (extra_vsync && line == 1 && pair == 3) begin
          fs_vsync_in = 1'b1;
        end else begin
          fs_vsync_in = 1'b0;
        end
        @(negedge clk);
      end
      pixin_de     = 1'b0;
      fs_vsync_in  = 1'b0;
      ingress_full = 1'b0;
      repeat (6) @(negedge clk);
    end
  endtask

  function automatic config_t small_config(int frame_width, int frame_height, int delay);
    config_t value;
    value = CONFIG_DEFAULT;
    value.width     = 12'(frame_width);
    value.height    = 12'(frame_height);
    value.out_delay = 7'(delay);
    value.u0        = 28'($urandom);
    value.enable    = 1'b1;
    return value;
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  int seed = 1;

  initial begin
    config_t first;
    config_t second;
    config_t third;
    bit      taken;
    int      loads_before;
    logic    toggle;
    int      flips;
    int      count;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    commit_config = CONFIG_DEFAULT;

    // Power-up: all resets together give the defaults
    repeat (4) @(negedge clk);
    rst_pix_n  = 1'b1;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    @(negedge clk);
    check(pix_config == CONFIG_DEFAULT, "defaults after power-up");
    check(commit_ack_toggle == 1'b0 && frame_toggle == 1'b0, "toggles clear after power-up");

    // A set is taken at once between frames
    first = small_config(32, 6, 40);
    send_config(first);
    wait_taken(10, taken);
    check(taken, "set taken between frames");
    check(pix_config == first, "pixel copy is the sent set");
    check(loads == 1, "one load per set");
    width = 32;
    height = 6;
    out_delay = 40;

    // Frame with all pairs written
    toggle = frame_toggle;
    written = 0;
    frame(1, 6, -1, 0, 1'b0);
    check(frame_toggle != toggle, "accepted vsync flips the frame toggle");
    check(written == 6 * 16, $sformatf("%0d pairs written of 96", written));

    // Pairs after the last line belong to no frame
    written = 0;
    repeat (20) begin
      @(negedge clk);
      pixin_de = 1'b1;
    end
    @(negedge clk);
    pixin_de = 1'b0;
    check(written == 0, "pairs outside a frame are not written");

    // A set sent in mid-frame waits for the frame to leave the output. A
    // second vsync in the frame is ignored and reported.
    second = small_config(48, 4, 50);
    toggle = frame_toggle;
    flips = toggle_flips[2];
    fork
      frame(2, 6, 20, 3, 1'b1);
      begin
        repeat (120) @(negedge clk);
        send_config(second);
      end
    join
    check(frame_toggle != toggle, "frame 2 accepted once");
    check(pix_config == first, "set held while the frame is in flight");
    check(lost == 3, $sformatf("%0d pairs lost to a full FIFO", lost));
    wait_taken(200, taken);
    check(taken, "set taken after the frame has left");
    check(pix_config == second, "second set in place");
    repeat (HOLD + 4) @(negedge clk);
    check(toggle_flips[2] == flips + 1, "SYNC_ERROR reported");
    check(toggle_flips[0] >= 1, "INGRESS_OVERFLOW reported");
    width = 48;
    height = 4;
    out_delay = 50;

    // A vsync while the last pairs are still in the output is refused
    toggle = frame_toggle;
    frame(3, 4, -1, 0, 1'b0);
    flips = toggle_flips[2];
    vsync_pulse();
    check(frame_toggle != toggle, "frame 3 accepted");
    repeat (HOLD + 4) @(negedge clk);
    check(toggle_flips[2] == flips + 1, "vsync before the output drained is a SYNC_ERROR");

    // A frame cut short: the next vsync comes once the output has drained,
    // is accepted, and reports SYNC_ERROR. A set sent while the short frame
    // arrives is not taken at the cut, only after the next frame has left.
    third = small_config(32, 5, 36);
    repeat (out_delay + 40) @(negedge clk);
    toggle = frame_toggle;
    flips  = toggle_flips[2];
    loads_before = loads;
    fork
      frame(4, 2, -1, 0, 1'b0);
      begin
        repeat (100) @(negedge clk);
        send_config(third);
      end
    join
    check(frame_toggle != toggle, "short frame accepted");
    check(pix_config == second && loads == loads_before, "set held while the short frame arrives");
    toggle  = frame_toggle;
    written = 0;
    frame(5, 4, -1, 0, 1'b0);
    check(frame_toggle != toggle, "vsync after the short frame drained accepted");
    check(written == 4 * 24, $sformatf("%0d pairs of the next frame written of 96", written));
    check(loads == loads_before, "no set taken at the cut");
    repeat (HOLD + 4) @(negedge clk);
    check(toggle_flips[2] == flips + 1, "frame cut short reported as SYNC_ERROR");
    wait_taken(200, taken);
    check(taken && pix_config == third, "held set taken after the next frame left");
    width = 32;
    height = 5;
    out_delay = 36;

    // A vsync that rises with a pair registered in the same cycle finds the
    // pair in the delay line, even after a gap longer than D
    repeat (out_delay + 40) @(negedge clk);
    toggle = frame_toggle;
    vsync_pulse();
    repeat (70) @(negedge clk);
    check(frame_toggle != toggle, "frame 6 accepted");
    toggle  = frame_toggle;
    flips   = toggle_flips[2];
    written = 0;
    for (int line = 0; line < 5; line++) begin
      for (int pair = 0; pair < width / 2; pair++) begin
        pixin_de    = 1'b1;
        pixin_data  = pair_data(6, line, pair);
        fs_vsync_in = line == 1 && pair == 0;
        @(negedge clk);
      end
      pixin_de    = 1'b0;
      fs_vsync_in = 1'b0;
      repeat ((line == 0) ? out_delay + 20 : 6) @(negedge clk);
    end
    check(frame_toggle == toggle, "vsync with a processed pair refused");
    check(written == 5 * 16, $sformatf("%0d pairs of frame 6 written of 80", written));
    repeat (HOLD + 4) @(negedge clk);
    check(toggle_flips[2] == flips + 1, "refused vsync reported as SYNC_ERROR");

    // Underflow pulses from the output, many in a row, give spaced flips
    repeat (100) @(negedge clk);
    flips = toggle_flips[1];
    repeat (100) begin
      @(negedge clk);
      egress_underflow = 1'b1;
    end
    @(negedge clk);
    egress_underflow = 1'b0;
    repeat (2 * HOLD) @(negedge clk);
    count = toggle_flips[1] - flips;
    check(count >= 2 && count <= 5, $sformatf("%0d spaced flips for a burst of 100 underflows", count));

    // A pixel or a ring reset alone keeps the copy; both together restore
    // the defaults
    @(negedge clk);
    rst_pix_n = 1'b0;
    repeat (4) @(negedge clk);
    check(commit_ack_toggle == 1'b0 && frame_toggle == 1'b0, "pixel reset clears the toggles");
    rst_pix_n = 1'b1;
    @(negedge clk);
    check(pix_config == third, "pixel reset keeps the copy");

    rst_ring_n = 1'b0;
    commit_req_toggle = 1'b0;
    repeat (4) @(negedge clk);
    rst_ring_n = 1'b1;
    @(negedge clk);
    check(pix_config == third, "ring reset keeps the copy");

    // A ring reset that ends just before a core reset begins keeps the copy
    rst_ring_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_ring_n = 1'b1;
    #0.2;
    rst_core_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_core_n = 1'b1;
    @(negedge clk);
    check(pix_config == third, "ring reset and core reset in turn keep the copy");

    // The ring sends its defaults again after its reset
    send_config(CONFIG_DEFAULT);
    wait_taken(10, taken);
    check(taken && pix_config == CONFIG_DEFAULT, "defaults taken after the ring reset");

    send_config(first);
    wait_taken(10, taken);
    rst_core_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_ring_n = 1'b0;
    commit_req_toggle = 1'b0;
    repeat (2) @(negedge clk);
    check(pix_config == CONFIG_DEFAULT, "core and ring reset together give the defaults");
    rst_ring_n = 1'b1;
    rst_core_n = 1'b1;

    repeat (10) @(negedge clk);
    $display("pixel in: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
