// ----------------------------------------------------------------------------
// rtc_state_blend.sv  Bilinear blend of four decoded states
// ----------------------------------------------------------------------------

module rtc_state_blend
  import rtc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        in_valid,
  input  pixel_tag_t  in_tag,
  input  logic [23:0] state_00,
  input  logic [23:0] state_10,
  input  logic [23:0] state_01,
  input  logic [23:0] state_11,
  output logic        out_valid,
  output pixel_tag_t  out_tag,
  output logic [23:0] state
);

  localparam int BLEND_LATENCY = 2;

  // a * (16 - w) + b * w, as four rows that each take a or b, plus a
  function automatic logic [11:0] weighted_pair(input logic [7:0] a, input logic [7:0] b, input logic [3:0] weight);
    logic [11:0] sum;
    sum = {4'b0000, a};
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      sum = sum + ({4'b0000, weight[bit_index] ? b : a} << bit_index);
    end
    return sum;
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

  logic [BLEND_LATENCY:1] valid_q;
  logic                   first_clk;
  logic                   second_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[1], in_valid};
    end
  end

  rtc_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_en),
    .gclk        (first_clk)
  );

  rtc_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (valid_q[1]),
    .test_enable (test_en),
    .gclk        (second_clk)
  );

  assign out_valid = valid_q[BLEND_LATENCY];

  // ==========================================================================
  // Horizontal blend
  // ==========================================================================

  // Without state the four neighbours are replaced by the target, which the
  // blend then returns unchanged.
  pixel_tag_t  tag_q;
  logic [11:0] row0_q [3];
  logic [11:0] row1_q [3];

  always_ff @(posedge first_clk) begin
    tag_q <= in_tag;
    for (int colour = 0; colour < 3; colour++) begin
      if (in_tag.use_state) begin
        row0_q[colour] <= weighted_pair(state_00[8*colour +: 8], state_10[8*colour +: 8], in_tag.wx);
        row1_q[colour] <= weighted_pair(state_01[8*colour +: 8], state_11[8*colour +: 8], in_tag.wx);
      end else begin
        row0_q[colour] <= {in_tag.target[8*colour +: 8], 4'b0000};
        row1_q[colour] <= {in_tag.target[8*colour +: 8], 4'b0000};
      end
    end
  end

  // ==========================================================================
  // Vertical blend
  // ==========================================================================

  logic [7:0] blend [3];

  always_comb begin
    for (int colour = 0; colour < 3; colour++) begin
      blend[colour] = weighted_round(row0_q[colour], row1_q[colour], tag_q.wy);
    end
  end

  always_ff @(posedge second_clk) begin
    out_tag <= tag_q;
    for (int colour = 0; colour < 3; colour++) begin
      state[8*colour +: 8] <= blend[colour];
    end
  end

endmodule
