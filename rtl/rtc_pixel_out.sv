// ----------------------------------------------------------------------------
// rtc_pixel_out.sv  Output delay line and egress read
// ----------------------------------------------------------------------------

module rtc_pixel_out (
  input  logic        clk,
  input  logic        test_en,
  input  logic        rst_pix_n,
  input  logic        rst_core_n,

  input  logic [6:0]  out_delay,
  input  logic        config_load,
  input  logic [6:0]  load_delay,

  input  logic        de_q,
  input  logic        vsync_q,
  input  logic        processed,
  output logic        output_busy,
  output logic        underflow,

  output logic        egress_read,
  input  logic [47:0] egress_data,
  input  logic        egress_empty,

  output logic        pixout_de,
  output logic [47:0] pixout_data,
  output logic        fs_vsync_out
);

  // The input register, the line up to the output tap and the output
  // register make D registers in all, so the output tap is stage D - 3.
  // The egress read is issued three cycles ahead of the output register,
  // at stage D - 6, to cover the read latency.
  localparam int LINE_STAGES = 125;
  localparam int READ_STAGES = 122;

  logic                   pipe_rst_n;
  logic [LINE_STAGES-1:0] de_line_q;
  logic [LINE_STAGES-1:0] vsync_line_q;
  logic [READ_STAGES-1:0] processed_line_q;
  logic [6:0]             output_tap;
  logic [6:0]             read_tap;
  logic                   slot_needs_pair;
  logic                   debt_owed;
  logic                   slot_missing;
  logic                   slot_read;
  logic                   debt_paid;
  logic [2:0]             slot_processed_q;
  logic [2:0]             slot_valid_q;
  logic [7:0]             debt_q;
  logic [6:0]             in_flight_q;
  logic                   blank_clk;
  logic [6:0]             blank_q;
  logic                   blank;

  assign pipe_rst_n = rst_pix_n & rst_core_n;
  assign output_tap = out_delay - 7'd3;
  assign read_tap   = out_delay - 7'd6;

  // ==========================================================================
  // Delay line
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      de_line_q    <= '0;
      vsync_line_q <= '0;
    end else begin
      de_line_q    <= {de_line_q[LINE_STAGES-2:0], de_q};
      vsync_line_q <= {vsync_line_q[LINE_STAGES-2:0], vsync_q};
    end
  end

  // A longer delay, taken between frames, turns both taps back onto slots
  // that were already served. Their processed marks are cleared, and the
  // outputs are held low for the difference, so that no slot leaves twice.
  always_ff @(posedge clk) begin
    if (!pipe_rst_n || config_load) begin
      processed_line_q <= '0;
    end else begin
      processed_line_q <= {processed_line_q[READ_STAGES-2:0], processed};
    end
  end

  rtc_clock_gate u_blank_gate (
    .clk         (clk),
    .enable      (config_load | blank | ~pipe_rst_n),
    .test_enable (test_en),
    .gclk        (blank_clk)
  );

  always_ff @(posedge blank_clk) begin
    if (!pipe_rst_n) begin
      blank_q <= 7'd0;
    end else if (config_load && load_delay > out_delay) begin
      blank_q <= load_delay - out_delay;
    end else begin
      blank_q <= blank_q - 7'(blank);
    end
  end

  assign blank = blank_q != 7'd0;

  // ==========================================================================
  // Egress read
  // ==========================================================================

  // A pair that was missing at its slot is still owed by the core. It is
  // read and dropped when it arrives, ahead of the pairs behind it.
  assign slot_needs_pair = processed_line_q[read_tap];
  assign debt_owed       = debt_q != 8'd0;
  assign egress_read     = (slot_needs_pair | debt_owed) & ~egress_empty;
  assign slot_missing    = slot_needs_pair & (debt_owed | egress_empty);
  assign slot_read       = slot_needs_pair & ~debt_owed & ~egress_empty;
  assign debt_paid       = debt_owed & ~egress_empty;
  assign underflow       = slot_missing;

  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      debt_q           <= 8'd0;
      slot_processed_q <= 3'd0;
      slot_valid_q     <= 3'd0;
    end else begin
      debt_q           <= debt_q + 8'(slot_missing) - 8'(debt_paid);
      slot_processed_q <= {slot_processed_q[1:0], slot_needs_pair};
      slot_valid_q     <= {slot_valid_q[1:0], slot_read};
    end
  end

  // Processed pairs between the input and the output register
  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      in_flight_q <= 7'd0;
    end else begin
      in_flight_q <= in_flight_q + 7'(processed) - 7'(slot_processed_q[2]);
    end
  end

  assign output_busy = in_flight_q != 7'd0;

  // ==========================================================================
  // Output registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      pixout_de    <= 1'b0;
      fs_vsync_out <= 1'b0;
      pixout_data  <= 48'd0;
    end else begin
      pixout_de    <= de_line_q[output_tap] & ~blank;
      fs_vsync_out <= vsync_line_q[output_tap] & ~blank;
      pixout_data  <= slot_valid_q[2] ? egress_data : 48'd0;
    end
  end

endmodule
