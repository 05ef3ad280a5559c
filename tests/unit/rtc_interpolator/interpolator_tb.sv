// ----------------------------------------------------------------------------
// interpolator_tb.sv  Unit testbench of the interpolator
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb;
  import rtc_pkg::*;

  localparam int LATENCY = 4;
  localparam int PIXELS  = 20000;

  typedef struct {
    longint      due;
    pixel_tag_t  tag;
    logic [23:0] drive;
    logic [23:0] next_state;
  } expected_t;

  // ==========================================================================
  // Reference
  // ==========================================================================

  function automatic int interpolate(logic [127:0] word, int quantity, int phase, int state, int target);
    int ws;
    int wt;
    int first;
    int c0;
    int c1;
    int c2;
    int c3;
    ws    = state % 16;
    wt    = target % 16;
    first = 8 * phase + 4 * quantity;
    c0    = int'(word[8*first +: 8]);
    c1    = int'(word[8*(first+1) +: 8]);
    c2    = int'(word[8*(first+2) +: 8]);
    c3    = int'(word[8*(first+3) +: 8]);
    return (c0 * (16 - ws) * (16 - wt) + c1 * (16 - ws) * wt + c2 * ws * (16 - wt) + c3 * ws * wt + 128) >> 8;
  endfunction

  function automatic int compensate(logic [127:0] word, int quantity, int state, int target, int phase);
    int value0;
    int value1;
    value0 = interpolate(word, quantity, 0, state, target);
    value1 = interpolate(word, quantity, 1, state, target);
    return (value0 * (256 - phase) + value1 * phase + 128) >> 8;
  endfunction

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  pixel_tag_t   in_tag = '0;
  logic [23:0]  state = '0;
  logic [127:0] words [3];
  logic         out_valid;
  pixel_tag_t   out_tag;
  logic [23:0]  drive;
  logic [23:0]  next_state;

  rtc_interpolator dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (1'b0),
    .in_valid   (in_valid),
    .in_tag     (in_tag),
    .state      (state),
    .word_blue  (words[0]),
    .word_green (words[1]),
    .word_red   (words[2]),
    .out_valid  (out_valid),
    .out_tag    (out_tag),
    .drive      (drive),
    .next_state (next_state)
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
      end else if (out_tag != item.tag || drive !== item.drive || next_state !== item.next_state) begin
        fail($sformatf("drive %h next %h, expected %h %h", drive, next_state, item.drive, item.next_state));
      end
    end else if (out_valid) begin
      fail("out_valid high with no pixel due");
    end
  end

  function automatic logic [127:0] random_word(int index);
    logic [127:0] word;
    for (int part = 0; part < 4; part++) begin
      word[32*part +: 32] = $urandom();
    end
    if (index < 2048) begin
      word = (index % 2 == 1) ? '1 : '0;
    end
    return word;
  endfunction

  // Largest corners and weights on every phase first, then random pixels
  task automatic drive_pixel(int index);
    expected_t item;
    in_valid = 1'b1;
    in_tag   = pixel_tag_t'({$urandom(), $urandom(), $urandom()});
    state    = 24'($urandom());
    for (int colour = 0; colour < 3; colour++) begin
      words[colour] = random_word(index);
    end
    if (index < 2048) begin
      in_tag.phase  = 8'(index / 8);
      in_tag.enable = 1'b1;
      state         = (index % 4 < 2) ? '1 : '0;
      in_tag.target = (index % 8 < 4) ? '1 : '0;
    end else begin
      in_tag.enable = $urandom_range(7) != 0;
    end
    item.due = cycle + LATENCY;
    item.tag = in_tag;
    for (int colour = 0; colour < 3; colour++) begin
      int s;
      int t;
      s = int'(state[8*colour +: 8]);
      t = int'(in_tag.target[8*colour +: 8]);
      if (in_tag.enable) begin
        item.drive[8*colour +: 8]      = 8'(compensate(words[colour], 0, s, t, int'(in_tag.phase)));
        item.next_state[8*colour +: 8] = 8'(compensate(words[colour], 1, s, t, int'(in_tag.phase)));
      end else begin
        item.drive[8*colour +: 8]      = 8'(t);
        item.next_state[8*colour +: 8] = 8'(t);
      end
    end
    expected.push_back(item);
  endtask

  initial begin
    int sent;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int colour = 0; colour < 3; colour++) begin
      words[colour] = '0;
    end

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
        words[0] = random_word(sent);
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);

    if (expected.size() != 0) begin
      fail($sformatf("%0d pixels never came out", expected.size()));
    end
    $display("interpolator: %0d pixels checked, %0d errors", checked, errors);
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
