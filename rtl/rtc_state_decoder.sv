// ----------------------------------------------------------------------------
// rtc_state_decoder.sv  DPCM state decoder for four neighbours
// ----------------------------------------------------------------------------

module rtc_state_decoder
  import rtc_pkg::*;
#(
  parameter int BLOCK_PIXELS = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_en,
  input  logic                            in_valid,
  input  pixel_tag_t                      in_tag,
  input  logic [8*BLOCK_PIXELS-1:0]       block_y0,
  input  logic [8*BLOCK_PIXELS-1:0]       block_y1,
  input  logic [23:0]                     anchor_next_y0,
  input  logic [23:0]                     anchor_next_y1,
  input  logic [$clog2(BLOCK_PIXELS)-1:0] k0,
  input  logic [1:0]                      x1_mode,
  output logic                            out_valid,
  output pixel_tag_t                      out_tag,
  output logic [23:0]                     state_00,
  output logic [23:0]                     state_10,
  output logic [23:0]                     state_01,
  output logic [23:0]                     state_11
);

  localparam int LEVELS          = $clog2(BLOCK_PIXELS);
  localparam int DECODER_LATENCY = LEVELS + 1;
  localparam int CODE_BITS       = (BLOCK_PIXELS == 8) ? 1 : 2;
  localparam int CODE_BASE       = 33;
  localparam int INDEX_BITS      = $clog2(BLOCK_PIXELS);

  localparam logic [1:0] X1_SAME  = 2'd0;
  localparam logic [1:0] X1_BLOCK = 2'd1;

  // Clamped add clamp(x + offset, low, high), offset saturated to +-256
  typedef struct packed {
    logic [9:0] offset;
    logic [7:0] low;
    logic [7:0] high;
  } clamped_add_t;

  localparam clamped_add_t IDENTITY = '{offset: 10'd0, low: 8'd0, high: 8'd255};

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  function automatic logic [9:0] saturate(input logic [10:0] value);
    if ($signed(value) > 11'sd256) begin
      return 10'sd256;
    end
    if ($signed(value) < -11'sd256) begin
      return -10'sd256;
    end
    return value[9:0];
  endfunction

  function automatic logic [10:0] widen(input logic [9:0] offset);
    return {offset[9], offset};
  endfunction

  function automatic logic [10:0] extend(input logic [7:0] value);
    return {3'b000, value};
  endfunction

  // The bounds are compared against value + offset directly, so that the
  // three sums run side by side rather than behind one another.
  function automatic logic [7:0] clamp_add(
    input logic [7:0] value,
    input logic [9:0] offset,
    input logic [7:0] low,
    input logic [7:0] high
  );
    logic [7:0] sum;
    sum = value + offset[7:0];
    if ($signed(extend(value) + widen(offset) - extend(low)) < 11'sd0) begin
      return low;
    end
    if ($signed(extend(high) - extend(value) - widen(offset)) < 11'sd0) begin
      return high;
    end
    return sum;
  endfunction

  function automatic clamped_add_t compose(input clamped_add_t first, input clamped_add_t second);
    clamped_add_t result;
    result.offset = saturate(widen(first.offset) + widen(second.offset));
    result.low    = clamp_add(first.low, second.offset, second.low, second.high);
    result.high   = clamp_add(first.high, second.offset, second.low, second.high);
    return result;
  endfunction

  // step(q, s) = (2q + 1 - 2^K) * 2^s, saturated
  function automatic logic [9:0] step_offset(input logic [CODE_BITS-1:0] code, input logic [2:0] shift);
    logic [10:0] magnitude;
    logic        negative;
    if (CODE_BITS == 1) begin
      magnitude = 11'd1 << shift;
      negative  = !code[0];
    end else begin
      magnitude = (code[CODE_BITS-1] ^ code[0]) ? (11'd1 << shift) : (11'd3 << shift);
      negative  = !code[CODE_BITS-1];
    end
    return saturate(negative ? -magnitude : magnitude);
  endfunction

  // ==========================================================================
  // Stage valids and clocks
  // ==========================================================================

  logic [DECODER_LATENCY:1] valid_q;
  logic [DECODER_LATENCY:1] stage_enable;
  logic [DECODER_LATENCY:1] stage_clk;

  assign stage_enable = {valid_q[DECODER_LATENCY-1:1], in_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= stage_enable;
    end
  end

  for (genvar stage = 1; stage <= DECODER_LATENCY; stage++) begin : g_stage_gate
    rtc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (test_en),
      .gclk        (stage_clk[stage])
    );
  end

  assign out_valid = valid_q[DECODER_LATENCY];

  // ==========================================================================
  // Tag and x1 selection pipeline
  // ==========================================================================

  pixel_tag_t tag   [DECODER_LATENCY+1];
  logic [1:0] mode  [DECODER_LATENCY];

  assign tag[0]  = in_tag;
  assign mode[0] = x1_mode;

  for (genvar stage = 1; stage <= DECODER_LATENCY; stage++) begin : g_tag
    pixel_tag_t tag_q;

    always_ff @(posedge stage_clk[stage]) begin
      tag_q <= tag[stage-1];
    end

    assign tag[stage] = tag_q;

    if (stage < DECODER_LATENCY) begin : g_mode
      logic [1:0] mode_q;

      always_ff @(posedge stage_clk[stage]) begin
        mode_q <= mode[stage-1];
      end

      assign mode[stage] = mode_q;
    end
  end

  assign out_tag = tag[DECODER_LATENCY];

  // ==========================================================================
  // Prefix mask
  // ==========================================================================

  // Steps past k0 become the identity, so the tree yields pixel k0
  logic [BLOCK_PIXELS-1:1] take_step;

  always_comb begin
    for (int pixel = 1; pixel < BLOCK_PIXELS; pixel++) begin
      take_step[pixel] = INDEX_BITS'(pixel) <= k0;
    end
  end

  // ==========================================================================
  // Row decoders
  // ==========================================================================

  logic [8*BLOCK_PIXELS-1:0] block       [2];
  logic [23:0]               anchor_next [2];
  logic [23:0]               state_x0    [2];
  logic [23:0]               state_x1    [2];

  assign block[0]       = block_y0;
  assign block[1]       = block_y1;
  assign anchor_next[0] = anchor_next_y0;
  assign anchor_next[1] = anchor_next_y1;

  for (genvar row = 0; row < 2; row++) begin : g_row
    for (genvar colour = 0; colour < 3; colour++) begin : g_colour

      logic [2:0]           shift;
      logic [CODE_BITS-1:0] code [1:BLOCK_PIXELS-1];
      logic [7:0]           x1_field;
      logic [7:0]           value [LEVELS+1];
      clamped_add_t         node  [LEVELS+1][BLOCK_PIXELS];
      logic [7:0]           field [DECODER_LATENCY];

      // ----------------------------------------------------------------------
      // Leaves
      // ----------------------------------------------------------------------

      assign shift    = block[row][24+3*colour +: 3];
      assign value[0] = block[row][8*colour +: 8];

      for (genvar pixel = 1; pixel < BLOCK_PIXELS; pixel++) begin : g_leaf
        assign code[pixel] = block[row][CODE_BASE + CODE_BITS*(3*(pixel-1)+colour) +: CODE_BITS];
        assign node[0][pixel].offset = take_step[pixel] ? step_offset(code[pixel], shift) : IDENTITY.offset;
        assign node[0][pixel].low    = IDENTITY.low;
        assign node[0][pixel].high   = IDENTITY.high;
      end

      // The x1 pixel needs either the next block's anchor or the code and
      // shift of pixel k0 + 1, never both, so one byte carries either.
      always_comb begin
        x1_field = anchor_next[row][8*colour +: 8];
        if (mode[0] == X1_BLOCK) begin
          x1_field = {3'b000, shift, 2'b00};
          for (int pixel = 1; pixel < BLOCK_PIXELS; pixel++) begin
            if (INDEX_BITS'(pixel - 1) == k0) begin
              x1_field[CODE_BITS-1:0] = code[pixel];
            end
          end
        end
      end

      assign field[0] = x1_field;

      // ----------------------------------------------------------------------
      // Composition tree, one level per stage
      // ----------------------------------------------------------------------

      for (genvar level = 1; level <= LEVELS; level++) begin : g_level
        localparam int NODES = BLOCK_PIXELS >> level;

        logic [7:0] value_q;
        logic [7:0] field_q;

        always_ff @(posedge stage_clk[level]) begin
          value_q <= clamp_add(value[level-1], node[level-1][1].offset,
                               node[level-1][1].low, node[level-1][1].high);
          field_q <= field[level-1];
        end

        assign value[level] = value_q;
        assign field[level] = field_q;

        for (genvar index = 1; index < NODES; index++) begin : g_node
          clamped_add_t node_q;

          always_ff @(posedge stage_clk[level]) begin
            node_q <= compose(node[level-1][2*index], node[level-1][2*index+1]);
          end

          assign node[level][index] = node_q;
        end
      end

      // ----------------------------------------------------------------------
      // Pixel x1
      // ----------------------------------------------------------------------

      logic [7:0] x0_q;
      logic [7:0] x1_q;
      logic [7:0] x1_value;
      logic [9:0] x1_step;

      assign x1_step = step_offset(field[LEVELS][CODE_BITS-1:0], field[LEVELS][4:2]);

      always_comb begin
        if (mode[LEVELS] == X1_SAME) begin
          x1_value = value[LEVELS];
        end else if (mode[LEVELS] == X1_BLOCK) begin
          x1_value = clamp_add(value[LEVELS], x1_step, IDENTITY.low, IDENTITY.high);
        end else begin
          x1_value = field[LEVELS];
        end
      end

      always_ff @(posedge stage_clk[DECODER_LATENCY]) begin
        x0_q <= value[LEVELS];
        x1_q <= x1_value;
      end

      assign state_x0[row][8*colour +: 8] = x0_q;
      assign state_x1[row][8*colour +: 8] = x1_q;
    end
  end

  assign state_00 = state_x0[0];
  assign state_10 = state_x1[0];
  assign state_01 = state_x0[1];
  assign state_11 = state_x1[1];

endmodule
