// ----------------------------------------------------------------------------
// decoder_tb.sv  Unit testbench of the state decoder
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb;
  import rtc_pkg::*;

  parameter int BLOCK_PIXELS = 8;

  localparam int LATENCY    = $clog2(BLOCK_PIXELS) + 1;
  localparam int CODE_BITS  = (BLOCK_PIXELS == 8) ? 1 : 2;
  localparam int INDEX_BITS = $clog2(BLOCK_PIXELS);
  localparam int PIXELS     = 20000;

  typedef logic [8*BLOCK_PIXELS-1:0] block_t;

  typedef struct {
    longint     due;
    pixel_tag_t tag;
    logic [23:0] state_00;
    logic [23:0] state_10;
    logic [23:0] state_01;
    logic [23:0] state_11;
  } expected_t;

  // ==========================================================================
  // Reference decode
  // ==========================================================================

  function automatic int clamp(int value);
    if (value < 0) begin
      return 0;
    end
    if (value > 255) begin
      return 255;
    end
    return value;
  endfunction

  function automatic logic [23:0] decode_pixel(block_t block, int pixel);
    logic [23:0] result;
    for (int colour = 0; colour < 3; colour++) begin
      int value;
      int shift;
      value = int'(block[8*colour +: 8]);
      shift = int'(block[24+3*colour +: 3]);
      for (int k = 1; k <= pixel; k++) begin
        int code;
        code  = int'(block[33 + CODE_BITS*(3*(k-1)+colour) +: CODE_BITS]);
        value = clamp(value + (2*code + 1 - (1 << CODE_BITS)) * (1 << shift));
      end
      result[8*colour +: 8] = 8'(value);
    end
    return result;
  endfunction

  // Blocks with large shifts and one-sided codes reach the clamps often
  function automatic block_t random_block();
    block_t block;
    int     style;
    for (int word = 0; word < BLOCK_PIXELS / 4; word++) begin
      block[32*word +: 32] = $urandom();
    end
    style = $urandom_range(5);
    for (int colour = 0; colour < 3; colour++) begin
      case (style)
        0: block[24+3*colour +: 3] = 3'd7;
        1: block[24+3*colour +: 3] = 3'(5 + $urandom_range(2));
        default: ;
      endcase
    end
    if (style < 2 && $urandom_range(1) == 1) begin
      for (int k = 1; k < BLOCK_PIXELS; k++) begin
        for (int colour = 0; colour < 3; colour++) begin
          block[33 + CODE_BITS*(3*(k-1)+colour) +: CODE_BITS] = (k % 7 < 4) ? '1 : '0;
        end
      end
    end
    return block;
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  in_valid = 1'b0;
  pixel_tag_t            in_tag = '0;
  block_t                block_y0 = '0;
  block_t                block_y1 = '0;
  logic [23:0]           anchor_next_y0 = '0;
  logic [23:0]           anchor_next_y1 = '0;
  logic [INDEX_BITS-1:0] k0 = '0;
  logic [1:0]            x1_mode = '0;
  logic                  out_valid;
  pixel_tag_t            out_tag;
  logic [23:0]           state_00;
  logic [23:0]           state_10;
  logic [23:0]           state_01;
  logic [23:0]           state_11;

  rtc_state_decoder #(
    .BLOCK_PIXELS (BLOCK_PIXELS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (1'b0),
    .in_valid       (in_valid),
    .in_tag         (in_tag),
    .block_y0       (block_y0),
    .block_y1       (block_y1),
    .anchor_next_y0 (anchor_next_y0),
    .anchor_next_y1 (anchor_next_y1),
    .k0             (k0),
    .x1_mode        (x1_mode),
    .out_valid      (out_valid),
    .out_tag        (out_tag),
    .state_00       (state_00),
    .state_10       (state_10),
    .state_01       (state_01),
    .state_11       (state_11)
  );

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Stimulus and checks
  // ==========================================================================

  expected_t expected[$];
  longint    cycle = 0;
  int        errors = 0;
  int        checked = 0;
  int        seed = 1;

  task automatic fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
  endtask

  task automatic check_output();
    if (expected.size() > 0 && expected[0].due == cycle) begin
      expected_t item;
      item = expected.pop_front();
      checked++;
      if (!out_valid) begin
        fail("out_valid low where a pixel was due");
      end else begin
        if (out_tag != item.tag) begin
          fail("tag changed on its way through");
        end
        if (state_00 !== item.state_00 || state_10 !== item.state_10 ||
            state_01 !== item.state_01 || state_11 !== item.state_11) begin
          fail($sformatf("states %h %h %h %h, expected %h %h %h %h",
                         state_00, state_10, state_01, state_11,
                         item.state_00, item.state_10, item.state_01, item.state_11));
        end
      end
    end else if (out_valid) begin
      fail("out_valid high with no pixel due");
    end
  endtask

  task automatic drive_pixel();
    expected_t item;
    int        pixel;
    int        mode;
    pixel = $urandom_range(BLOCK_PIXELS - 1);
    mode  = (pixel == BLOCK_PIXELS - 1) ? 2 * $urandom_range(1) : $urandom_range(1);
    if ($urandom_range(15) == 0) begin
      mode = 2;
    end
    in_valid       = 1'b1;
    in_tag         = pixel_tag_t'({$urandom(), $urandom(), $urandom()});
    block_y0       = random_block();
    block_y1       = random_block();
    anchor_next_y0 = 24'($urandom());
    anchor_next_y1 = 24'($urandom());
    k0             = INDEX_BITS'(pixel);
    x1_mode        = 2'(mode);

    item.due      = cycle + LATENCY;
    item.tag      = in_tag;
    item.state_00 = decode_pixel(block_y0, pixel);
    item.state_01 = decode_pixel(block_y1, pixel);
    case (mode)
      0: begin
        item.state_10 = item.state_00;
        item.state_11 = item.state_01;
      end
      1: begin
        item.state_10 = decode_pixel(block_y0, pixel + 1);
        item.state_11 = decode_pixel(block_y1, pixel + 1);
      end
      default: begin
        item.state_10 = anchor_next_y0;
        item.state_11 = anchor_next_y1;
      end
    endcase
    expected.push_back(item);
  endtask

  task automatic drive_bubble();
    in_valid = 1'b0;
    in_tag   = pixel_tag_t'({$urandom(), $urandom(), $urandom()});
    block_y0 = random_block();
  endtask

  initial begin
    int sent;
    int bubble_rate;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    sent = 0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Full rate, then with bubbles, then sparse
    while (sent < PIXELS) begin
      @(negedge clk);
      cycle++;
      check_output();
      bubble_rate = (sent < PIXELS / 3) ? 0 : (sent < 2 * PIXELS / 3) ? 3 : 12;
      if ($urandom_range(15) < 16 - bubble_rate) begin
        drive_pixel();
        sent++;
      end else begin
        drive_bubble();
      end
    end

    repeat (LATENCY + 2) begin
      @(negedge clk);
      cycle++;
      check_output();
      drive_bubble();
    end

    if (expected.size() != 0) begin
      fail($sformatf("%0d pixels never came out", expected.size()));
    end
    $display("decoder L=%0d: %0d pixels checked, %0d errors", BLOCK_PIXELS, checked, errors);
    if (errors == 0 && checked == PIXELS) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(PIXELS * 40);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
