// ----------------------------------------------------------------------------
// blend_tb.sv  Unit testbench of the state blend
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb;
  import rtc_pkg::*;

  localparam int LATENCY = 2;
  localparam int PIXELS  = 20000;

  typedef struct {
    longint      due;
    pixel_tag_t  tag;
    logic [23:0] state;
  } expected_t;

  // S = (s00 (16-wx)(16-wy) + s10 wx (16-wy) + s01 (16-wx) wy + s11 wx wy + 128) >> 8
  function automatic logic [23:0] blend(pixel_tag_t tag, logic [23:0] s00, logic [23:0] s10,
                                        logic [23:0] s01, logic [23:0] s11);
    logic [23:0] result;
    int          wx;
    int          wy;
    if (!tag.use_state) begin
      return tag.target;
    end
    wx = int'(tag.wx);
    wy = int'(tag.wy);
    for (int colour = 0; colour < 3; colour++) begin
      int total;
      total = int'(s00[8*colour +: 8]) * (16 - wx) * (16 - wy)
            + int'(s10[8*colour +: 8]) * wx * (16 - wy)
            + int'(s01[8*colour +: 8]) * (16 - wx) * wy
            + int'(s11[8*colour +: 8]) * wx * wy;
      result[8*colour +: 8] = 8'((total + 128) >> 8);
    end
    return result;
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  pixel_tag_t  in_tag = '0;
  logic [23:0] state_00 = '0;
  logic [23:0] state_10 = '0;
  logic [23:0] state_01 = '0;
  logic [23:0] state_11 = '0;
  logic        out_valid;
  pixel_tag_t  out_tag;
  logic [23:0] state;

  rtc_state_blend dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (1'b0),
    .in_valid  (in_valid),
    .in_tag    (in_tag),
    .state_00  (state_00),
    .state_10  (state_10),
    .state_01  (state_01),
    .state_11  (state_11),
    .out_valid (out_valid),
    .out_tag   (out_tag),
    .state     (state)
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

  always @(posedge clk) begin
    cycle++;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
  endfunction

  always @(negedge clk) begin
    if (expected.size() > 0 && expected[0].due == cycle) begin
      expected_t item;
      item = expected.pop_front();
      checked++;
      if (!out_valid) begin
        fail("out_valid low where a pixel was due");
      end else if (out_tag != item.tag || state !== item.state) begin
        fail($sformatf("state %h, expected %h", state, item.state));
      end
    end else if (out_valid) begin
      fail("out_valid high with no pixel due");
    end
  end

  // Extremes on every weight pair first, then random pixels with bubbles
  task automatic drive_pixel(int index);
    expected_t item;
    in_valid = 1'b1;
    in_tag   = pixel_tag_t'({$urandom(), $urandom(), $urandom()});
    if (index < 256 * 16) begin
      in_tag.wx        = 4'(index % 16);
      in_tag.wy        = 4'((index / 16) % 16);
      in_tag.use_state = 1'b1;
      state_00 = {3{8'((index / 256) % 2 == 1 ? 255 : 0)}};
      state_10 = {3{8'((index / 512) % 2 == 1 ? 255 : 0)}};
      state_01 = {3{8'((index / 1024) % 2 == 1 ? 255 : 0)}};
      state_11 = {3{8'((index / 2048) % 2 == 1 ? 255 : 0)}};
    end else begin
      in_tag.use_state = $urandom_range(7) != 0;
      state_00 = 24'($urandom());
      state_10 = 24'($urandom());
      state_01 = 24'($urandom());
      state_11 = 24'($urandom());
    end
    item.due   = cycle + LATENCY;
    item.tag   = in_tag;
    item.state = blend(in_tag, state_00, state_10, state_01, state_11);
    expected.push_back(item);
  endtask

  initial begin
    int sent;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    sent = 0;
    while (sent < PIXELS) begin
      @(negedge clk);
      if (sent < PIXELS / 2 || $urandom_range(3) != 0) begin
        drive_pixel(sent);
        sent++;
      end else begin
        in_valid = 1'b0;
        state_00 = 24'($urandom());
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);

    if (expected.size() != 0) begin
      fail($sformatf("%0d pixels never came out", expected.size()));
    end
    $display("blend: %0d pixels checked, %0d errors", checked, errors);
    if (errors == 0 && checked == PIXELS) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(PIXELS * 4);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
