// ----------------------------------------------------------------------------
// rtc_encoder.sv  Closed-loop DPCM state encoder
// ----------------------------------------------------------------------------

module rtc_encoder
  import rtc_pkg::*;
#(
  parameter int BLOCK_PIXELS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         in_valid,
  input  pixel_tag_t   in_tag,
  input  logic [23:0]  next_state,
  input  logic         write_enable,
  input  logic [27:0]  write_base,
  input  logic         frame_start,
  output logic         beat_valid,
  output logic [31:0]  beat_addr,
  output logic [127:0] beat_data,
  input  logic         wbuf_full,
  output logic         state_dropped
);

  localparam int CODE_BITS  = (BLOCK_PIXELS == 8) ? 1 : 2;
  localparam int STEP_LIMIT = (1 << CODE_BITS) - 1;
  localparam int INDEX_BITS = $clog2(BLOCK_PIXELS);
  localparam int CODE_FIELD = 3 * CODE_BITS * (BLOCK_PIXELS - 1);
  localparam int BLOCK_BITS = 8 * BLOCK_PIXELS;
  localparam int SPARE_BITS = BLOCK_BITS - 33 - CODE_FIELD;

  localparam logic [INDEX_BITS-1:0] LAST_PIXEL = INDEX_BITS'(BLOCK_PIXELS - 1);

  // Thresholds (2^K - 1) * 2^s for s = 0 to 6 that the block's largest
  // step exceeds. The set is a thermometer code.
  function automatic logic [6:0] exceeded(input logic [8:0] difference);
    logic [6:0] result;
    int         value;
    value = int'($signed(difference));
    for (int shift = 0; shift < 7; shift++) begin
      result[shift] = (value > (STEP_LIMIT << shift)) || (value < -(STEP_LIMIT << shift));
    end
    return result;
  endfunction

  function automatic logic [2:0] shift_of(input logic [6:0] thermometer);
    logic [2:0] shift;
    shift = 3'd0;
    for (int index = 0; index < 7; index++) begin
      if (thermometer[index]) begin
        shift = 3'(index + 1);
      end
    end
    return shift;
  endfunction

  function automatic logic [7:0] unit_of(input logic [6:0] thermometer);
    return {thermometer[6], thermometer[5:0] & ~thermometer[6:1], ~thermometer[0]};
  endfunction

  function automatic logic [7:0] clamp_byte(input logic [10:0] value);
    if (value[10]) begin
      return 8'd0;
    end
    if (value[9:8] != 2'b00) begin
      return 8'd255;
    end
    return value[7:0];
  endfunction

  // ==========================================================================
  // Pixel capture
  // ==========================================================================

  logic                  capture;
  logic                  capture_clk;
  logic [INDEX_BITS-1:0] position;
  logic [23:0]           collect_q [BLOCK_PIXELS];
  logic [8:0]            difference_q [3];
  logic                  first_step_q;
  logic                  step_valid_q;
  logic                  block_end_q;

  assign capture  = in_valid & write_enable;
  assign position = in_tag.x[INDEX_BITS-1:0];

  rtc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    for (int index = 0; index < BLOCK_PIXELS - 1; index++) begin
      collect_q[index] <= collect_q[index+1];
    end
    collect_q[BLOCK_PIXELS-1] <= next_state;
    for (int colour = 0; colour < 3; colour++) begin
      difference_q[colour] <= {1'b0, next_state[8*colour +: 8]} - {1'b0, collect_q[BLOCK_PIXELS-1][8*colour +: 8]};
    end
    first_step_q <= position == INDEX_BITS'(1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      step_valid_q <= 1'b0;
      block_end_q  <= 1'b0;
    end else begin
      step_valid_q <= capture && position != '0;
      block_end_q  <= capture && position == LAST_PIXEL;
    end
  end

  // ==========================================================================
  // Shift choice
  // ==========================================================================

  logic       flags_clk;
  logic [6:0] flags_q    [3];
  logic [6:0] flags_next [3];

  always_comb begin
    for (int colour = 0; colour < 3; colour++) begin
      flags_next[colour] = exceeded(difference_q[colour]);
      if (!first_step_q) begin
        flags_next[colour] = flags_next[colour] | flags_q[colour];
      end
    end
  end

  rtc_clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (step_valid_q),
    .test_enable (test_en),
    .gclk        (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    flags_q <= flags_next;
  end

  // ==========================================================================
  // Block hand-over
  // ==========================================================================

  // The finished block moves to the loop while the next one is collected
  logic        block_clk;
  logic [23:0] anchor_q;
  logic [8:0]  shift_q;
  logic [7:0]  unit_q [3];

  rtc_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_end_q),
    .test_enable (test_en),
    .gclk        (block_clk)
  );

  always_ff @(posedge block_clk) begin
    anchor_q <= collect_q[0];
    for (int colour = 0; colour < 3; colour++) begin
      shift_q[3*colour +: 3] <= shift_of(flags_next[colour]);
      unit_q[colour]         <= unit_of(flags_next[colour]);
    end
  end

  // ==========================================================================
  // Reconstruction loop
  // ==========================================================================

  logic                   loop_active;
  logic                   loop_clk;
  logic                   code_clk;
  logic [INDEX_BITS-1:0]  count_q;
  logic                   block_done_q;
  logic [23:0]            pending_q [BLOCK_PIXELS-1];
  logic [7:0]             rebuilt_q [3];
  logic [7:0]             rebuilt_next [3];
  logic [3*CODE_BITS-1:0] codes;
  logic [CODE_FIELD-1:0]  code_q;

  assign loop_active = count_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      count_q      <= '0;
      block_done_q <= 1'b0;
    end else begin
      if (block_end_q) begin
        count_q <= LAST_PIXEL;
      end else if (loop_active) begin
        count_q <= count_q - 1'b1;
      end else begin
        count_q <= '0;
      end
      block_done_q <= count_q == INDEX_BITS'(1);
    end
  end

  // Subtract, quantize, dequantize, add and clamp close in this one cycle
  // and must not be pipelined, because every pixel predicts from the one
  // before. All four steps are formed beside the comparisons, and the
  // comparisons then pick one.
  for (genvar colour = 0; colour < 3; colour++) begin : g_loop
    logic [10:0] target;
    logic [10:0] current;
    logic [10:0] unit;
    logic        at_or_above;
    logic [7:0]  down_small;
    logic [7:0]  up_small;

    assign target  = {3'b000, pending_q[0][8*colour +: 8]};
    assign current = {3'b000, rebuilt_q[colour]};
    assign unit    = {3'b000, unit_q[colour]};

    assign at_or_above = target >= current;
    assign down_small  = clamp_byte(current - unit);
    assign up_small    = clamp_byte(current + unit);

    if (CODE_BITS == 1) begin : g_sign
      assign codes[colour]        = at_or_above;
      assign rebuilt_next[colour] = at_or_above ? up_small : down_small;
    end else begin : g_level
      logic [10:0] twice;
      logic [10:0] triple;
      logic        above_high;
      logic        above_low;
      logic [7:0]  down_large;
      logic [7:0]  up_large;

      assign twice  = {2'b00, unit_q[colour], 1'b0};
      assign triple = twice | unit;

      assign above_high = $signed(target - current - twice) >= 11'sd0;
      assign above_low  = $signed(target - current + twice) >= 11'sd0;
      assign down_large = clamp_byte(current - triple);
      assign up_large   = clamp_byte(current + triple);

      assign codes[2*colour+1]    = at_or_above;
      assign codes[2*colour]      = above_high || (above_low && !at_or_above);
      assign rebuilt_next[colour] = above_high  ? up_large   :
                                    at_or_above ? up_small   :
                                    above_low   ? down_small :
                                                  down_large;
    end
  end

  rtc_clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (block_end_q | loop_active),
    .test_enable (test_en),
    .gclk        (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (block_end_q) begin
      for (int index = 0; index < BLOCK_PIXELS - 1; index++) begin
        pending_q[index] <= collect_q[index+1];
      end
      for (int colour = 0; colour < 3; colour++) begin
        rebuilt_q[colour] <= collect_q[0][8*colour +: 8];
      end
    end else begin
      for (int index = 0; index < BLOCK_PIXELS - 2; index++) begin
        pending_q[index] <= pending_q[index+1];
      end
      rebuilt_q <= rebuilt_next;
    end
  end

  rtc_clock_gate u_code_gate (
    .clk         (clk),
    .enable      (loop_active),
    .test_enable (test_en),
    .gclk        (code_clk)
  );

  // Pixel 1 ends at the bottom of the field after the last step
  always_ff @(posedge code_clk) begin
    code_q <= {codes, code_q[CODE_FIELD-1:3*CODE_BITS]};
  end

  // ==========================================================================
  // Beats
  // ==========================================================================

  logic [BLOCK_BITS-1:0] block_word;
  logic                  beat_event;
  logic                  dropped_q;
  logic                  address_clk;
  logic [27:0]           word_q;

  assign block_word = {{SPARE_BITS{1'b0}}, code_q, shift_q, anchor_q};

  if (BLOCK_PIXELS == 8) begin : g_half_beats

    // Two blocks fill one beat, the even block in the low half
    logic        odd_block_q;
    logic        odd_q;
    logic        low_clk;
    logic        high_clk;
    logic [63:0] low_q;
    logic [63:0] high_q;

    always_ff @(posedge capture_clk) begin
      odd_block_q <= in_tag.x[3];
    end

    always_ff @(posedge block_clk) begin
      odd_q <= odd_block_q;
    end

    rtc_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (block_done_q & ~odd_q),
      .test_enable (test_en),
      .gclk        (low_clk)
    );

    rtc_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (block_done_q & odd_q),
      .test_enable (test_en),
      .gclk        (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_q <= block_word;
    end

    always_ff @(posedge high_clk) begin
      high_q <= block_word;
    end

    assign beat_data  = {high_q, low_q};
    assign beat_event = block_done_q & odd_q;

  end else if (BLOCK_PIXELS == 16) begin : g_whole_beats

    logic data_clk;

    rtc_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (block_done_q),
      .test_enable (test_en),
      .gclk        (data_clk)
    );

    always_ff @(posedge data_clk) begin
      beat_data <= block_word;
    end

    assign beat_event = block_done_q;

  end else begin : g_double_beats

    // The second beat holds codes only. The next block's loop starts one
    // cycle later, so they are still in place.
    logic data_clk;
    logic second_q;

    always_ff @(posedge clk) begin
      if (!rst_n || frame_start) begin
        second_q <= 1'b0;
      end else begin
        second_q <= block_done_q;
      end
    end

    rtc_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (block_done_q | second_q),
      .test_enable (test_en),
      .gclk        (data_clk)
    );

    always_ff @(posedge data_clk) begin
      beat_data <= second_q ? block_word[255:128] : block_word[127:0];
    end

    assign beat_event = block_done_q | second_q;

  end

  // A beat that meets a full buffer is lost, and so is the rest of the frame
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      beat_valid <= 1'b0;
      dropped_q  <= 1'b0;
    end else begin
      beat_valid <= beat_event && !dropped_q && !(beat_valid && wbuf_full);
      dropped_q  <= dropped_q || (beat_valid && wbuf_full);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_dropped <= 1'b0;
    end else begin
      state_dropped <= beat_valid && wbuf_full;
    end
  end

  // Beats of a frame are consecutive in memory, because W is a multiple of 16
  rtc_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (frame_start | beat_valid),
    .test_enable (test_en),
    .gclk        (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (frame_start) begin
      word_q <= write_base;
    end else begin
      word_q <= word_q + 1'b1;
    end
  end

  assign beat_addr = {word_q, 4'b0000};

endmodule
