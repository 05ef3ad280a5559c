// ----------------------------------------------------------------------------
// rtc_interpolator.sv  Table interpolation and backlight phase blend
// ----------------------------------------------------------------------------

module rtc_interpolator
  import rtc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic         in_valid,
  input  pixel_tag_t   in_tag,
  input  logic [23:0]  state,
  input  logic [127:0] word_blue,
  input  logic [127:0] word_green,
  input  logic [127:0] word_red,
  output logic         out_valid,
  output pixel_tag_t   out_tag,
  output logic [23:0]  drive,
  output logic [23:0]  next_state
);

  localparam int INTERPOLATOR_LATENCY = 4;

  // Quantity 0 is drive and 1 is next state. A corner value is byte
  // 8 * phase + 4 * quantity + corner of the colour's word.
  localparam int QUANTITIES = 2;
  localparam int PHASES     = 2;

  // a * (15 - w) + b * w, as four rows that each take a or b
  function automatic logic [11:0] weighted_rows(input logic [7:0] a, input logic [7:0] b, input logic [3:0] weight);
    logic [11:0] sum;
    sum = '0;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      sum = sum + ({4'b0000, weight[bit_index] ? b : a} << bit_index);
    end
    return sum;
  endfunction

  // a * (16 - w) + b * w
  function automatic logic [11:0] weighted_pair(input logic [7:0] a, input logic [7:0] b, input logic [3:0] weight);
    return {4'b0000, a} + weighted_rows(a, b, weight);
  endfunction

  // (a * (16 - w) + b * w + 128) >> 8
  function automatic logic [7:0] weighted_round(input logic [11:0] a, input logic [11:0] b, input logic [3:0] weight);
    logic [15:0] sum;
    sum = {4'b0000, a} + 16'd128;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      sum = sum + ({4'b0000, weight[bit_index] ? b : a} << bit_index);
    end
    return 8'(sum >> 8);
  endfunction

  // ==========================================================================
  // Valids and clocks
  // ==========================================================================

  logic [INTERPOLATOR_LATENCY:1] valid_q;
  logic [INTERPOLATOR_LATENCY:1] stage_enable;
  logic [INTERPOLATOR_LATENCY:1] stage_clk;

  assign stage_enable = {valid_q[INTERPOLATOR_LATENCY-1:1], in_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= stage_enable;
    end
  end

  for (genvar stage = 1; stage <= INTERPOLATOR_LATENCY; stage++) begin : g_stage_gate
    rtc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (test_en),
      .gclk        (stage_clk[stage])
    );
  end

  assign out_valid = valid_q[INTERPOLATOR_LATENCY];

  // ==========================================================================
  // Tag pipeline
  // ==========================================================================

  pixel_tag_t tag_q [INTERPOLATOR_LATENCY+1];

  assign tag_q[0] = in_tag;

  for (genvar stage = 1; stage <= INTERPOLATOR_LATENCY; stage++) begin : g_tag
    pixel_tag_t stage_tag_q;

    always_ff @(posedge stage_clk[stage]) begin
      stage_tag_q <= tag_q[stage-1];
    end

    assign tag_q[stage] = stage_tag_q;
  end

  assign out_tag = tag_q[INTERPOLATOR_LATENCY];

  // ==========================================================================
  // Colours
  // ==========================================================================

  logic [127:0] word [3];

  assign word[0] = word_blue;
  assign word[1] = word_green;
  assign word[2] = word_red;

  for (genvar colour = 0; colour < 3; colour++) begin : g_colour

    // ------------------------------------------------------------------------
    // Target axis
    // ------------------------------------------------------------------------

    logic [3:0]  target_weight;
    logic [3:0]  state_weight_q;
    logic [11:0] low_state_q  [QUANTITIES][PHASES];
    logic [11:0] high_state_q [QUANTITIES][PHASES];

    assign target_weight = in_tag.target[8*colour +: 4];

    always_ff @(posedge stage_clk[1]) begin
      state_weight_q <= state[8*colour +: 4];
      for (int quantity = 0; quantity < QUANTITIES; quantity++) begin
        for (int phase = 0; phase < PHASES; phase++) begin
          low_state_q[quantity][phase] <= weighted_pair(word[colour][64*phase + 32*quantity +: 8],
                                                    word[colour][64*phase + 32*quantity + 8 +: 8],
                                                    target_weight);
          high_state_q[quantity][phase] <= weighted_pair(word[colour][64*phase + 32*quantity + 16 +: 8],
                                                     word[colour][64*phase + 32*quantity + 24 +: 8],
                                                     target_weight);
        end
      end
    end

    // ------------------------------------------------------------------------
    // State axis
    // ------------------------------------------------------------------------

    logic [7:0] value_q [QUANTITIES][PHASES];

    always_ff @(posedge stage_clk[2]) begin
      for (int quantity = 0; quantity < QUANTITIES; quantity++) begin
        for (int phase = 0; phase < PHASES; phase++) begin
          value_q[quantity][phase] <= weighted_round(low_state_q[quantity][phase],
                                                high_state_q[quantity][phase],
                                                state_weight_q);
        end
      end
    end

    // ------------------------------------------------------------------------
    // Phase blend
    // ------------------------------------------------------------------------

    // value0 * (256 - p) + value1 * p + 128 is summed in two halves of p,
    // one per stage, because all ten rows do not fit one cycle.
    logic [12:0] low_half_q  [QUANTITIES];
    logic [11:0] high_half_q [QUANTITIES];
    logic [7:0]  blended     [QUANTITIES];

    always_ff @(posedge stage_clk[3]) begin
      for (int quantity = 0; quantity < QUANTITIES; quantity++) begin
        low_half_q[quantity]  <= {5'b00000, value_q[quantity][0]} + 13'd128
                                 + {1'b0, weighted_rows(value_q[quantity][0], value_q[quantity][1], tag_q[2].phase[3:0])};
        high_half_q[quantity] <= weighted_rows(value_q[quantity][0], value_q[quantity][1], tag_q[2].phase[7:4]);
      end
    end

    always_comb begin
      for (int quantity = 0; quantity < QUANTITIES; quantity++) begin
        blended[quantity] = 8'(({3'b000, low_half_q[quantity]} + {high_half_q[quantity], 4'b0000}) >> 8);
      end
    end

    always_ff @(posedge stage_clk[4]) begin
      if (tag_q[3].enable) begin
        drive[8*colour +: 8]      <= blended[0];
        next_state[8*colour +: 8] <= blended[1];
      end else begin
        drive[8*colour +: 8]      <= tag_q[3].target[8*colour +: 8];
        next_state[8*colour +: 8] <= tag_q[3].target[8*colour +: 8];
      end
    end
  end

endmodule
