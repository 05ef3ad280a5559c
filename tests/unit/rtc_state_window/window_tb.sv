// ----------------------------------------------------------------------------
// window_tb.sv  Unit testbench of the state window
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb;

  import rtc_pkg::*;

  parameter int BLOCK_PIXELS = 8;

  localparam int WIDTH = 256;
  localparam int WORDS = WIDTH / 16;
  localparam int ROWS  = 40;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                            clk = 1'b0;
  logic                            rst_n = 1'b0;
  logic                            frame_start = 1'b0;
  logic                            samp_valid = 1'b0;
  logic                            samp_ready;
  pixel_tag_t                      samp_tag;
  logic [10:0]                     samp_x0;
  logic [1:0]                      samp_x1_mode;
  logic [10:0]                     samp_y0;
  logic [10:0]                     samp_y1;
  logic                            samp_single_row;
  logic                            alloc_valid = 1'b0;
  logic [10:0]                     alloc_row;
  logic                            release_valid = 1'b0;
  logic [7:0]                      release_mask;
  logic [7:0]                      slot_valid;
  logic [7:0]                      slot_avail;
  logic [87:0]                     slot_row;
  logic                            fill_valid = 1'b0;
  logic                            fill_ready;
  logic [2:0]                      fill_slot;
  logic [6:0]                      fill_word;
  logic                            fill_last;
  logic [127:0]                    fill_data;
  logic                            line_done;
  logic                            dec_valid;
  pixel_tag_t                      dec_tag;
  logic [8*BLOCK_PIXELS-1:0]       block_y0;
  logic [8*BLOCK_PIXELS-1:0]       block_y1;
  logic [23:0]                     anchor_next_y0;
  logic [23:0]                     anchor_next_y1;
  logic [$clog2(BLOCK_PIXELS)-1:0] k0;
  logic [1:0]                      x1_mode;

  always #0.5 clk = ~clk;

  rtc_state_window #(
    .BLOCK_PIXELS (BLOCK_PIXELS)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (1'b0),
    .frame_start     (frame_start),
    .samp_valid      (samp_valid),
    .samp_ready      (samp_ready),
    .samp_tag        (samp_tag),
    .samp_x0         (samp_x0),
    .samp_x1_mode    (samp_x1_mode),
    .samp_y0         (samp_y0),
    .samp_y1         (samp_y1),
    .samp_single_row (samp_single_row),
    .alloc_valid     (alloc_valid),
    .alloc_row       (alloc_row),
    .release_valid   (release_valid),
    .release_mask    (release_mask),
    .slot_valid      (slot_valid),
    .slot_avail      (slot_avail),
    .slot_row        (slot_row),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_slot       (fill_slot),
    .fill_word       (fill_word),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .line_done       (line_done),
    .dec_valid       (dec_valid),
    .dec_tag         (dec_tag),
    .block_y0        (block_y0),
    .block_y1        (block_y1),
    .anchor_next_y0  (anchor_next_y0),
    .anchor_next_y1  (anchor_next_y1),
    .k0              (k0),
    .x1_mode         (x1_mode)
  );

  // ==========================================================================
  // State data
  // ==========================================================================

  int errors = 0;
  int epoch = 0;

  // Each frame reads its own buffer, so the data depends on the frame too
  function automatic logic [127:0] word_data(int row, int word);
    logic [127:0] data;
    for (int part = 0; part < 4; part++) begin
      logic [31:0] mix;
      mix = 32'(row * 40503 + word * 2654435 + part * 97 + epoch * 7777);
      mix = mix ^ (mix >> 13);
      mix = mix * 32'h5bd1e995;
      mix = mix ^ (mix >> 15);
      data[32*part +: 32] = mix;
    end
    return data;
  endfunction

  function automatic logic [7:0] row_byte(int row, int index);
    logic [127:0] data;
    data = word_data(row, index / 16);
    return data[8*(index % 16) +: 8];
  endfunction

  function automatic logic [8*BLOCK_PIXELS-1:0] block_bits(int row, int x0);
    logic [8*BLOCK_PIXELS-1:0] bits;
    int first;
    first = (x0 / BLOCK_PIXELS) * BLOCK_PIXELS;
    for (int index = 0; index < BLOCK_PIXELS; index++) begin
      bits[8*index +: 8] = row_byte(row, first + index);
    end
    return bits;
  endfunction

  function automatic logic [23:0] next_anchor(int row, int x0);
    int first;
    first = (x0 / BLOCK_PIXELS + 1) * BLOCK_PIXELS;
    return {row_byte(row, first + 2), row_byte(row, first + 1), row_byte(row, first)};
  endfunction

  // ==========================================================================
  // Fetcher side
  // ==========================================================================

  int  loading_row = -1;
  int  fresh_row = -1;
  int  loading_word;
  bit  loading_stale;
  int  fill_chance;
  int  stale_frees;
  bit  fills_on = 1'b0;

  function automatic bit row_ready(int row);
    return slot_valid[row % 8] && slot_avail[row % 8] && slot_row[11*(row % 8) +: 11] == 11'(row);
  endfunction

  // A frame start asked for while a row is still loading
  bit cut_request = 1'b0;
  bit cut_pulse = 1'b0;
  bit cut_with_fill;
  int cuts = 0;

  // One row loads at a time, word by word with random gaps
  always @(negedge clk) begin
    bit taken;
    if (cut_pulse) begin
      frame_start = 1'b0;
      cut_pulse   = 1'b0;
    end
    alloc_valid = 1'b0;
    if (fill_valid) begin
      taken = dut.push;
      if (taken) begin
        loading_word++;
        if (loading_word == WORDS) begin
          fresh_row   = loading_row;
          loading_row = -1;
        end
      end
    end
    fill_valid = 1'b0;
    if (rst_n && fills_on) begin
      if (loading_row < 0) begin
        int row;
        row = $urandom % ROWS;
        if (!slot_valid[row % 8]) begin
          alloc_valid   = 1'b1;
          alloc_row     = 11'(row);
          loading_row   = row;
          loading_word  = 0;
          loading_stale = 1'b0;
        end
      end else if (($urandom % 100) < fill_chance) begin
        fill_valid = 1'b1;
        fill_slot  = 3'(loading_row % 8);
        fill_word  = 7'(loading_word);
        fill_last  = loading_word == WORDS - 1;
        fill_data  = word_data(loading_row, loading_word);
      end
    end

    // The fetcher drops the rest of the row, and a word presented with the
    // frame start is lost with it
    if (cut_request && loading_row >= 0 && loading_word > 0 && fill_valid == cut_with_fill) begin
      frame_start = 1'b1;
      cut_pulse   = 1'b1;
      cut_request = 1'b0;
      loading_row = -1;
      fresh_row   = -1;
      alloc_valid = 1'b0;
      epoch++;
      cuts++;
    end
  end

  // A released slot frees at once, or at the end of its load
  always @(posedge clk) begin
    if (rst_n && release_valid) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (release_mask[slot] && slot_valid[slot] && !slot_avail[slot]) begin
          stale_frees++;
        end
      end
    end
    if (rst_n && (slot_avail & dut.slot_stale) != 8'd0) begin
      errors++;
      $display("BENCH FAIL a slot is both available and stale");
    end
  end

  // ==========================================================================
  // Sampler side
  // ==========================================================================

  typedef struct {
    pixel_tag_t tag;
    int         x0;
    int         mode;
    int         y0;
    int         y1;
  } request_t;

  request_t expected [$];
  int       request_count;
  int       pixels_out;
  int       lines_sent;
  int       lines_seen;
  int       holds_full;
  int       holds_anchor;
  int       walk_x;
  int       walk_row;

  task automatic make_request(output request_t request, output bit ok);
    int y0;
    int x0;
    bit single;
    ok = 1'b0;
    // A row that has just arrived is read at once near its last word
    if (fresh_row >= 0 && row_ready(fresh_row)) begin
      walk_row  = fresh_row;
      walk_x    = WIDTH - 1 - $urandom % 24;
      fresh_row = -1;
    end else if (walk_row < 0 || !row_ready(walk_row) || ($urandom % 100) < 3) begin
      walk_row = $urandom % ROWS;
      walk_x   = $urandom % WIDTH;
    end
    if (!row_ready(walk_row)) begin
      return;
    end
    y0 = walk_row;
    if (($urandom % 100) < 60) begin
      walk_x = walk_x + ($urandom % 3);
    end else begin
      walk_x = walk_x + int'($urandom % 40) - 20;
    end
    if (walk_x < 0) begin
      walk_x = 0;
    end
    if (walk_x > WIDTH - 1) begin
      walk_x = WIDTH - 1;
    end
    x0     = walk_x;
    single = !row_ready(y0 + 1) || ($urandom % 100) < 10;
    request.x0   = x0;
    request.y0   = y0;
    request.y1   = single ? y0 : y0 + 1;
    if (x0 == WIDTH - 1 || ($urandom % 100) < 5) begin
      request.mode = 0;
    end else begin
      request.mode = (x0 % BLOCK_PIXELS == BLOCK_PIXELS - 1) ? 2 : 1;
    end
    request.tag           = '0;
    request.tag.target    = 24'(request_count);
    request.tag.x         = 11'($urandom);
    request.tag.use_state = ($urandom % 100) < 95;
    request.tag.eol       = ($urandom % 100) < 2;
    request.tag.wx        = 4'($urandom);
    ok = 1'b1;
  endtask

  bit pixels_on = 1'b0;

  always @(negedge clk) begin
    request_t request;
    bit       ok;
    if (samp_valid && dut.samp_ready) begin
      expected.push_back('{tag: samp_tag, x0: int'(samp_x0), mode: int'(samp_x1_mode),
                           y0: int'(samp_y0), y1: int'(samp_y1)});
      request_count++;
      if (samp_tag.eol && samp_tag.use_state) begin
        lines_sent++;
      end
      samp_valid = 1'b0;
    end
    if (rst_n && pixels_on && !samp_valid && ($urandom % 100) < 85) begin
      make_request(request, ok);
      if (ok) begin
        samp_valid      = 1'b1;
        samp_tag        = request.tag;
        samp_x0         = 11'(request.x0);
        samp_x1_mode    = 2'(request.mode);
        samp_y0         = 11'(request.y0);
        samp_y1         = 11'(request.y1);
        samp_single_row = request.y0 == request.y1;
      end
    end
  end

  // ==========================================================================
  // Checker
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n && dut.issue_valid && dut.buffer_full) begin
      holds_full++;
    end
    if (rst_n && dut.anchor_phase && !dut.buffer_full) begin
      holds_anchor++;
    end
    if (rst_n && line_done) begin
      lines_seen++;
    end
    if (rst_n && dec_valid) begin
      request_t request;
      if (expected.size() == 0) begin
        errors++;
        $display("BENCH FAIL output with no request");
      end else begin
        request = expected.pop_front();
        pixels_out++;
        if (dec_tag != request.tag || x1_mode != 2'(request.mode)
            || k0 != $clog2(BLOCK_PIXELS)'(request.x0 % BLOCK_PIXELS)) begin
          errors++;
          $display("BENCH FAIL request %0d: tag or mode changed", request.tag.target);
        end
        if (request.tag.use_state) begin
          if (block_y0 !== block_bits(request.y0, request.x0)
              || block_y1 !== block_bits(request.y1, request.x0)) begin
            errors++;
            if (errors < 10) begin
              $display("BENCH FAIL request %0d: block of rows %0d/%0d at x0 %0d", request.tag.target,
                       request.y0, request.y1, request.x0);
            end
          end
          if (request.mode == 2 && (anchor_next_y0 !== next_anchor(request.y0, request.x0)
                                    || anchor_next_y1 !== next_anchor(request.y1, request.x0))) begin
            errors++;
            if (errors < 10) begin
              $display("BENCH FAIL request %0d: next anchor of rows %0d/%0d at x0 %0d", request.tag.target,
                       request.y0, request.y1, request.x0);
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Release every slot that no pixel in the issue stage can still need
  task automatic release_some();
    pixels_on = 1'b0;
    @(negedge clk);
    while (samp_valid || dut.issue_valid) begin
      @(negedge clk);
    end
    release_mask  = 8'($urandom);
    release_valid = 1'b1;
    @(negedge clk);
    release_valid = 1'b0;
    pixels_on     = 1'b1;
  endtask

  task automatic new_frame();
    pixels_on = 1'b0;
    fills_on  = 1'b0;
    @(negedge clk);
    while (samp_valid || dut.issue_valid || fill_valid || loading_row >= 0) begin
      if (loading_row >= 0) begin
        fills_on = 1'b1;
      end
      @(negedge clk);
      fills_on = 1'b0;
    end
    repeat (8) @(negedge clk);
    epoch++;
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    if (slot_valid != 8'd0) begin
      errors++;
      $display("BENCH FAIL slots survived the frame start");
    end
    fills_on  = 1'b1;
    pixels_on = 1'b1;
  endtask

  // A frame cut short: its pixels have all left, but a row is half loaded
  task automatic cut_frame(bit with_fill);
    int cuts_before;
    int chance_before;
    pixels_on = 1'b0;
    @(negedge clk);
    while (samp_valid || dut.issue_valid || dut.delay_valid != 3'd0) begin
      @(negedge clk);
    end
    release_mask  = 8'hFF;
    release_valid = 1'b1;
    @(negedge clk);
    release_valid = 1'b0;
    chance_before = fill_chance;
    fill_chance   = 50;
    cuts_before   = cuts;
    cut_with_fill = with_fill;
    cut_request   = 1'b1;
    fills_on      = 1'b1;
    wait (cuts != cuts_before);
    fill_chance = chance_before;
    @(negedge clk);
    if (slot_valid != 8'd0) begin
      errors++;
      $display("BENCH FAIL slots survived a frame start in a row load");
    end
    pixels_on = 1'b1;
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    walk_row = -1;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    new_frame();
    for (int phase = 0; phase < 3; phase++) begin
      for (int round = 0; round < 30; round++) begin
        fill_chance = (round % 3 == 0) ? 100 : 10 + $urandom % 90;
        repeat (300) @(negedge clk);
        release_some();
        if (round % 10 == 5) begin
          cut_frame(round % 20 == 5);
        end
      end
      new_frame();
    end
    pixels_on = 1'b0;
    fills_on  = 1'b0;
    repeat (50) @(negedge clk);
    if (expected.size() != 0) begin
      errors++;
      $display("BENCH FAIL %0d requests never came out", expected.size());
    end
    if (lines_seen != lines_sent) begin
      errors++;
      $display("BENCH FAIL %0d line ends issued, %0d reported", lines_sent, lines_seen);
    end
    if (holds_full == 0 || stale_frees == 0 || (BLOCK_PIXELS == 32 && holds_anchor == 0) || cuts != 9) begin
      errors++;
      $display("BENCH FAIL a case was not reached: %0d full, %0d stale, %0d anchor, %0d cut",
               holds_full, stale_frees, holds_anchor, cuts);
    end
    $display("%0d pixels checked, %0d cycles held for the fetch buffer, %0d anchor reads, %0d stale releases, %s",
             pixels_out, holds_full, holds_anchor, stale_frees, $sformatf("%0d frames cut in a row load", cuts));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
