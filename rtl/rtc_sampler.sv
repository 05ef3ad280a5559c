// ----------------------------------------------------------------------------
// rtc_sampler.sv  Pose stepping, neighbour clamp and row check
// ----------------------------------------------------------------------------

module rtc_sampler
  import rtc_pkg::*;
#(
  parameter int BLOCK_PIXELS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        frame_start,
  input  logic [11:0] width,
  input  logic [11:0] height,
  input  logic [27:0] u0,
  input  logic [27:0] v0,
  input  logic [19:0] step_a,
  input  logic [19:0] step_b,
  input  logic [19:0] step_c,
  input  logic [19:0] step_d,
  input  logic [7:0]  sched_base,
  input  logic [15:0] sched_slope,
  output logic [27:0] mid_row0,
  output logic        mid_ready,

  input  logic        pix_valid,
  output logic        pix_ready,
  input  pixel_tag_t  pix_tag,

  input  logic [7:0]  slot_valid,
  input  logic [7:0]  slot_avail,
  input  logic [87:0] slot_row,

  output logic        samp_valid,
  input  logic        samp_ready,
  output pixel_tag_t  samp_tag,
  output logic [10:0] samp_x0,
  output logic [1:0]  samp_x1_mode,
  output logic [10:0] samp_y0,
  output logic [10:0] samp_y1,
  output logic        samp_single_row
);

  localparam int LOG2L = $clog2(BLOCK_PIXELS);

  function automatic logic [27:0] widen(input logic [19:0] step);
    return {{8{step[19]}}, step};
  endfunction

  // ==========================================================================
  // Frame constants
  // ==========================================================================

  logic [10:0] last_column;
  logic [10:0] last_row;

  always_ff @(posedge clk) begin
    last_column <= 11'(width - 12'd1);
    last_row    <= 11'(height - 12'd1);
  end

  // ==========================================================================
  // C*(W/2) by shift and add
  // ==========================================================================

  logic        init_clk;
  logic        init_enable;
  logic        multiply_busy;
  logic [3:0]  multiply_count;
  logic [10:0] multiplier;
  logic [27:0] multiplicand;
  logic [27:0] column_offset;
  logic [1:0]  settle_count;
  logic        init_done;

  assign init_enable = frame_start | multiply_busy | (settle_count != 2'd0) | ~rst_n;

  rtc_clock_gate u_init_gate (
    .clk         (clk),
    .enable      (init_enable),
    .test_enable (test_en),
    .gclk        (init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (!rst_n) begin
      multiply_busy  <= 1'b0;
      multiply_count <= '0;
      settle_count   <= '0;
      init_done      <= 1'b0;
    end else if (frame_start) begin
      multiply_busy  <= 1'b1;
      multiply_count <= 4'd10;
      settle_count   <= '0;
      init_done      <= 1'b0;
    end else if (multiply_busy) begin
      multiply_count <= multiply_count - 4'd1;
      if (multiply_count == 4'd0) begin
        multiply_busy <= 1'b0;
        settle_count  <= 2'd3;
      end
    end else begin
      settle_count <= settle_count - 2'd1;
      if (settle_count == 2'd1) begin
        init_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge init_clk) begin
    if (frame_start) begin
      multiplier    <= width[11:1];
      multiplicand  <= widen(step_c);
      column_offset <= '0;
    end else if (multiply_busy) begin
      multiplier   <= multiplier >> 1;
      multiplicand <= multiplicand << 1;
      if (multiplier[0]) begin
        column_offset <= column_offset + multiplicand;
      end
    end
  end

  // Line 0 mid row for the fetcher
  always_ff @(posedge init_clk) begin
    if (settle_count == 2'd3) begin
      mid_row0 <= v0 + column_offset;
    end
  end

  assign mid_ready = init_done;

  // ==========================================================================
  // Line start values
  // ==========================================================================

  logic        accept;
  logic        line_first;
  logic        line_clk;
  logic [27:0] u_line;
  logic [27:0] v_line;
  logic [15:0] phase_sum;
  logic [13:0] mid_next;
  logic [10:0] base_next;
  logic [10:0] low_next;
  logic [10:0] high_next;
  logic [7:0]  phase_next;

  assign accept     = pix_valid & pix_ready;
  assign line_first = accept & (pix_tag.x == 11'd0);

  rtc_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (frame_start | line_first),
    .test_enable (test_en),
    .gclk        (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (frame_start) begin
      u_line    <= u0;
      v_line    <= v0;
      phase_sum <= '0;
    end else begin
      u_line    <= u_line + widen(step_b);
      v_line    <= v_line + widen(step_d);
      phase_sum <= phase_sum + sched_slope;
    end
  end

  // Next line's rows settle three cycles after its start values, well
  // inside the shortest line of 16 pixels.
  always_ff @(posedge clk) begin
    mid_next   <= 14'((v_line + column_offset) >> 14);
    phase_next <= sched_base + phase_sum[15:8];
    if (mid_next[13]) begin
      base_next <= '0;
    end else if (mid_next[12:0] >= {2'b00, last_row}) begin
      base_next <= last_row;
    end else begin
      base_next <= mid_next[10:0];
    end
    low_next  <= (base_next < 11'd3) ? 11'd0 : base_next - 11'd3;
    high_next <= ({1'b0, base_next} + 12'd3 > {1'b0, last_row}) ? last_row : base_next + 11'd3;
  end

  // ==========================================================================
  // Stage control
  // ==========================================================================

  logic       s0_valid;
  logic       s1_valid;
  logic       s2_valid;
  logic       rows_ok;
  logic       advance;
  logic       pipe_clk;
  logic       step_clk;

  // Every stage moves together. Only stage 2 waits, for its rows or for the
  // window, and both conditions come straight from registers.
  assign advance    = ~s2_valid | (rows_ok & samp_ready);
  assign pix_ready  = advance & init_done;
  assign samp_valid = s2_valid & rows_ok;

  rtc_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance | ~rst_n),
    .test_enable (test_en),
    .gclk        (pipe_clk)
  );

  rtc_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_en),
    .gclk        (step_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s0_valid <= accept;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
    end
  end

  // ==========================================================================
  // Stage 0: position accumulators
  // ==========================================================================

  pixel_tag_t  s0_tag;
  logic [27:0] u_pixel;
  logic [27:0] v_pixel;
  logic [10:0] row_low;
  logic [10:0] row_high;
  logic [7:0]  phase;

  always_ff @(posedge step_clk) begin
    s0_tag <= pix_tag;
    if (pix_tag.x == 11'd0) begin
      u_pixel  <= u_line;
      v_pixel  <= v_line;
      row_low  <= low_next;
      row_high <= high_next;
      phase    <= phase_next;
    end else begin
      u_pixel <= u_pixel + widen(step_a);
      v_pixel <= v_pixel + widen(step_c);
    end
  end

  // ==========================================================================
  // Stage 1: clamp and weights
  // ==========================================================================

  logic [13:0] x_integer;
  logic [13:0] y_integer;
  logic        x_before;
  logic        x_beyond;
  logic        y_before;
  logic        y_beyond;
  pixel_tag_t  s1_tag;
  logic [10:0] s1_x0;
  logic [1:0]  s1_x1_mode;
  logic [10:0] s1_y0;
  logic [10:0] s1_y1;
  logic        s1_single_row;

  assign x_integer = u_pixel[27:14];
  assign y_integer = v_pixel[27:14];
  assign x_before  = x_integer[13];
  assign x_beyond  = ~x_integer[13] & (x_integer[12:0] >= {2'b00, last_column});
  assign y_before  = y_integer[13] | (y_integer[12:0] < {2'b00, row_low});
  assign y_beyond  = ~y_integer[13] & (y_integer[12:0] >= {2'b00, row_high});

  always_ff @(posedge pipe_clk) begin
    s1_tag       <= s0_tag;
    s1_tag.phase <= phase;
    if (x_before) begin
      s1_x0         <= '0;
      s1_x1_mode    <= 2'd0;
      s1_tag.wx     <= '0;
    end else if (x_beyond) begin
      s1_x0         <= last_column;
      s1_x1_mode    <= 2'd0;
      s1_tag.wx     <= '0;
    end else begin
      s1_x0         <= x_integer[10:0];
      s1_x1_mode    <= (&x_integer[LOG2L-1:0]) ? 2'd2 : 2'd1;
      s1_tag.wx     <= u_pixel[13:10];
    end
    if (y_before) begin
      s1_y0         <= row_low;
      s1_y1         <= row_low;
      s1_single_row <= 1'b1;
      s1_tag.wy     <= '0;
    end else if (y_beyond) begin
      s1_y0         <= row_high;
      s1_y1         <= row_high;
      s1_single_row <= 1'b1;
      s1_tag.wy     <= '0;
    end else begin
      s1_y0         <= y_integer[10:0];
      s1_y1         <= y_integer[10:0] + 11'd1;
      s1_single_row <= 1'b0;
      s1_tag.wy     <= v_pixel[13:10];
    end
  end

  // ==========================================================================
  // Stage 2: row check
  // ==========================================================================

  function automatic logic row_present(input logic [10:0] row, input logic [7:0] present,
                                       input logic [87:0] rows);
    logic [2:0] slot;
    slot = row[2:0];
    return present[slot] & (rows[11*slot+3 +: 8] == row[10:3]);
  endfunction

  logic [7:0] slot_ready;
  logic       s1_rows_ok;
  logic       s2_rows_ok;

  assign slot_ready = slot_valid & slot_avail;
  assign s1_rows_ok = ~s1_tag.use_state
                    | (row_present(s1_y0, slot_ready, slot_row) & row_present(s1_y1, slot_ready, slot_row));
  assign s2_rows_ok = ~samp_tag.use_state
                    | (row_present(samp_y0, slot_ready, slot_row) & row_present(samp_y1, slot_ready, slot_row));

  // The check runs one cycle ahead on whichever pixel stage 2 will hold. A
  // row once present stays until its line has read the window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_ok <= 1'b0;
    end else begin
      rows_ok <= advance ? s1_rows_ok : s2_rows_ok;
    end
  end

  always_ff @(posedge pipe_clk) begin
    samp_tag        <= s1_tag;
    samp_x0         <= s1_x0;
    samp_x1_mode    <= s1_x1_mode;
    samp_y0         <= s1_y0;
    samp_y1         <= s1_y1;
    samp_single_row <= s1_single_row;
  end

endmodule
