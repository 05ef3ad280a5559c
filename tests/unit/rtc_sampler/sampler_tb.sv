// ----------------------------------------------------------------------------
// sampler_tb.sv  Unit testbench of the sampler
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb;

  import rtc_pkg::*;

  parameter int BLOCK_PIXELS = 8;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        frame_start = 1'b0;
  logic [11:0] width;
  logic [11:0] height;
  logic [27:0] u0;
  logic [27:0] v0;
  logic [19:0] step_a;
  logic [19:0] step_b;
  logic [19:0] step_c;
  logic [19:0] step_d;
  logic [7:0]  sched_base;
  logic [15:0] sched_slope;
  logic [27:0] mid_row0;
  logic        mid_ready;
  logic        pix_valid = 1'b0;
  logic        pix_ready;
  pixel_tag_t  pix_tag;
  logic [7:0]  slot_valid;
  logic [87:0] slot_row;
  logic        samp_valid;
  logic        samp_ready = 1'b0;
  pixel_tag_t  samp_tag;
  logic [10:0] samp_x0;
  logic [1:0]  samp_x1_mode;
  logic [10:0] samp_y0;
  logic [10:0] samp_y1;
  logic        samp_single_row;

  always #0.5 clk = ~clk;

  rtc_sampler #(
    .BLOCK_PIXELS (BLOCK_PIXELS)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (1'b0),
    .frame_start     (frame_start),
    .width           (width),
    .height          (height),
    .u0              (u0),
    .v0              (v0),
    .step_a          (step_a),
    .step_b          (step_b),
    .step_c          (step_c),
    .step_d          (step_d),
    .sched_base      (sched_base),
    .sched_slope     (sched_slope),
    .mid_row0        (mid_row0),
    .mid_ready       (mid_ready),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_tag         (pix_tag),
    .slot_valid      (slot_valid),
    .slot_avail      (slot_valid),
    .slot_row        (slot_row),
    .samp_valid      (samp_valid),
    .samp_ready      (samp_ready),
    .samp_tag        (samp_tag),
    .samp_x0         (samp_x0),
    .samp_x1_mode    (samp_x1_mode),
    .samp_y0         (samp_y0),
    .samp_y1         (samp_y1),
    .samp_single_row (samp_single_row)
  );

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================

  int errors = 0;

  function automatic longint wrap28(longint value);
    longint low;
    low = value & 64'h0fff_ffff;
    return (low >= 64'h0800_0000) ? low - 64'h1000_0000 : low;
  endfunction

  function automatic longint signed20(logic [19:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint signed28(logic [27:0] value);
    return longint'($signed(value));
  endfunction

  function automatic void line_rows(int y, output int low, output int high, output int base);
    longint mid;
    longint row;
    mid  = wrap28(signed28(v0) + signed20(step_c) * (width / 2) + signed20(step_d) * y);
    row  = mid >>> 14;
    base = (row < 0) ? 0 : (row > height - 1) ? height - 1 : int'(row);
    low  = (base - 3 < 0) ? 0 : base - 3;
    high = (base + 3 > height - 1) ? height - 1 : base + 3;
  endfunction

  // ==========================================================================
  // Row window model
  // ==========================================================================

  int window_line;
  int slot_holds [8];
  bit frame_rows;
  int row_chance;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    assign slot_valid[slot]         = slot_holds[slot] >= 0;
    assign slot_row[11*slot +: 11]  = 11'(slot_holds[slot] < 0 ? 0 : slot_holds[slot]);
  end

  function automatic bit row_present(int row);
    return slot_holds[row % 8] == row;
  endfunction

  // Rows arrive late and in the fetcher's order, and leave at line ends
  task automatic load_one_row();
    int low;
    int high;
    int base;
    for (int line = window_line; line <= window_line + 1 && line < height; line++) begin
      line_rows(line, low, high, base);
      for (int row = low; row <= high; row++) begin
        if (!row_present(row) && slot_holds[row % 8] < 0) begin
          slot_holds[row % 8] = row;
          return;
        end
      end
    end
  endtask

  task automatic release_rows();
    int low;
    int high;
    int base;
    line_rows(window_line, low, high, base);
    for (int slot = 0; slot < 8; slot++) begin
      if (slot_holds[slot] >= 0 && (slot_holds[slot] < low || slot_holds[slot] > high)) begin
        slot_holds[slot] = -1;
      end
    end
  endtask

  // ==========================================================================
  // Checker
  // ==========================================================================

  int expected_x;
  int expected_y;
  int outputs;
  int checked;
  int waits;
  bit line_left;

  // Outputs are taken at the rising edge, and the bench changes every input
  // at the falling edge.
  always @(posedge clk) begin
    if (rst_n && samp_valid && samp_ready) begin
      check_pixel();
      outputs++;
      checked++;
      if (expected_x == width - 1) begin
        expected_x = 0;
        expected_y++;
        line_left = 1'b1;
      end else begin
        expected_x++;
      end
    end
    if (rst_n && dut.s2_valid && !dut.rows_ok) begin
      waits++;
    end
  end

  always @(negedge clk) begin
    if (line_left) begin
      line_left = 1'b0;
      window_line++;
      release_rows();
    end
    if (rst_n && frame_rows && ($urandom % 100) < row_chance) begin
      load_one_row();
    end
    samp_ready = ($urandom % 100) < 85;
  end

  task automatic check_pixel();
    longint u;
    longint v;
    longint column;
    longint row;
    int     low;
    int     high;
    int     base;
    int     x0;
    int     mode;
    int     wx;
    int     y0;
    int     y1;
    int     wy;
    int     phase;
    bit     single;
    u      = wrap28(signed28(u0) + signed20(step_a) * expected_x + signed20(step_b) * expected_y);
    v      = wrap28(signed28(v0) + signed20(step_c) * expected_x + signed20(step_d) * expected_y);
    column = u >>> 14;
    row    = v >>> 14;
    line_rows(expected_y, low, high, base);
    if (column < 0) begin
      x0 = 0; mode = 0; wx = 0;
    end else if (column >= width - 1) begin
      x0 = width - 1; mode = 0; wx = 0;
    end else begin
      x0   = int'(column);
      mode = (x0 % BLOCK_PIXELS == BLOCK_PIXELS - 1) ? 2 : 1;
      wx   = int'((u & 64'h3c00) >> 10);
    end
    if (row < low) begin
      y0 = low; y1 = low; wy = 0; single = 1;
    end else if (row >= high) begin
      y0 = high; y1 = high; wy = 0; single = 1;
    end else begin
      y0 = int'(row); y1 = y0 + 1; wy = int'((v & 64'h3c00) >> 10); single = 0;
    end
    phase = (sched_base + ((expected_y * sched_slope) >> 8)) % 256;
    if (samp_tag.x != 11'(expected_x) || samp_tag.y != 11'(expected_y)
        || samp_x0 != 11'(x0) || samp_x1_mode != 2'(mode) || samp_tag.wx != 4'(wx)
        || samp_y0 != 11'(y0) || samp_y1 != 11'(y1) || samp_tag.wy != 4'(wy)
        || samp_single_row != single || samp_tag.phase != 8'(phase)
        || samp_tag.target != 24'(expected_x * 7 + expected_y * 1000)) begin
      errors++;
      if (errors < 10) begin
        $display("BENCH FAIL pixel (%0d,%0d): x0 %0d/%0d mode %0d/%0d wx %0d/%0d y0 %0d/%0d y1 %0d/%0d wy %0d/%0d single %0d/%0d phase %0d/%0d",
                 expected_x, expected_y, samp_x0, x0, samp_x1_mode, mode, samp_tag.wx, wx,
                 samp_y0, y0, samp_y1, y1, samp_tag.wy, wy, samp_single_row, single, samp_tag.phase, phase);
      end
    end
    if (samp_tag.use_state && !(row_present(int'(samp_y0)) && row_present(int'(samp_y1)))) begin
      errors++;
      $display("BENCH FAIL pixel (%0d,%0d) left before rows %0d and %0d were present",
               expected_x, expected_y, samp_y0, samp_y1);
    end
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  task automatic run_frame(int frame_width, int frame_height, longint start_u, longint start_v,
                           longint a, longint b, longint c, longint d, bit reads);
    longint expected_mid;
    width       = 12'(frame_width);
    height      = 12'(frame_height);
    u0          = 28'(start_u);
    v0          = 28'(start_v);
    step_a      = 20'(a);
    step_b      = 20'(b);
    step_c      = 20'(c);
    step_d      = 20'(d);
    sched_base  = 8'($urandom);
    sched_slope = 16'($urandom);
    window_line = 0;
    expected_x  = 0;
    expected_y  = 0;
    outputs     = 0;
    frame_rows  = reads;
    row_chance  = 2 + $urandom % 30;
    for (int slot = 0; slot < 8; slot++) begin
      slot_holds[slot] = -1;
    end
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    wait (mid_ready);
    expected_mid = wrap28(signed28(v0) + signed20(step_c) * (frame_width / 2));
    if (signed28(mid_row0) != expected_mid) begin
      errors++;
      $display("BENCH FAIL mid row %0d, expected %0d", signed28(mid_row0), expected_mid);
    end
    @(negedge clk);
    for (int y = 0; y < frame_height; y++) begin
      for (int x = 0; x < frame_width; x++) begin
        bit taken;
        while (($urandom % 100) < 20) begin
          pix_valid = 1'b0;
          @(negedge clk);
        end
        pix_tag           = '0;
        pix_tag.sof       = x == 0 && y == 0;
        pix_tag.eol       = x == frame_width - 1;
        pix_tag.eof       = x == frame_width - 1 && y == frame_height - 1;
        pix_tag.x         = 11'(x);
        pix_tag.y         = 11'(y);
        pix_tag.target    = 24'(x * 7 + y * 1000);
        pix_tag.use_state = reads;
        pix_tag.enable    = 1'b1;
        pix_valid         = 1'b1;
        do begin
          #0.1;
          taken = pix_ready;
          @(negedge clk);
        end while (!taken);
      end
    end
    pix_valid = 1'b0;
    repeat (2000) begin
      if (outputs == frame_width * frame_height) begin
        break;
      end
      @(posedge clk);
    end
    if (outputs != frame_width * frame_height) begin
      errors++;
      $display("BENCH FAIL %0d of %0d pixels left the sampler", outputs, frame_width * frame_height);
    end
  endtask

  initial begin
    int seed;
    int size;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    size = (BLOCK_PIXELS == 32) ? 64 : 48;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Identity, then pure shifts that reach every clamp
    run_frame(size, 12, 0, 0, 'h4000, 0, 0, 'h4000, 1'b1);
    run_frame(size, 10, -28'sh0a000, 28'sh16000, 'h4000, 0, 0, 'h4000, 1'b1);
    run_frame(size, 10, 28'sh123456, -28'sh28000, 'h4000, 0, 0, 'h4000, 1'b1);

    // Scaled, sheared and flipped poses
    run_frame(size, 14, 28'sh01234, 28'sh02345, 'h5a00, 'h0300, -'h0280, 'h3c00, 1'b1);
    run_frame(size, 12, 28'sh80000, 28'sh2c000, -'h3000, 'h0100, 'h0400, -'h4400, 1'b1);
    run_frame(size, 9, 28'sh0, 28'sh0, 'h2000, 'h0800, 'h1000, 'h8000, 1'b1);

    // Random poses, some without state
    for (int index = 0; index < 4; index++) begin
      run_frame(size + 16 * (BLOCK_PIXELS == 32 ? 2 * ($urandom % 2) : $urandom % 3), 8 + $urandom % 8,
                longint'($urandom % 'h80000) - 'h40000, longint'($urandom % 'h80000) - 'h40000,
                'h4000 + longint'($urandom % 'h2000) - 'h1000, longint'($urandom % 'h800) - 'h400,
                longint'($urandom % 'h800) - 'h400, 'h4000 + longint'($urandom % 'h2000) - 'h1000,
                1'(index % 2));
    end

    if (waits == 0) begin
      errors++;
      $display("BENCH FAIL the row check never held a pixel");
    end
    $display("%0d pixels checked in 10 frames, %0d cycles waited on rows", checked, waits);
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
