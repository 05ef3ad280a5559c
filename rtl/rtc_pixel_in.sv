// ----------------------------------------------------------------------------
// rtc_pixel_in.sv  Pixel input, frame counting and ingress write
// ----------------------------------------------------------------------------

module rtc_pixel_in
  import rtc_pkg::*;
(
  input  logic        clk,
  input  logic        test_en,
  input  logic        rst_pix_n,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,
  input  logic        rst_select_n,

  input  logic        pixin_de,
  input  logic [47:0] pixin_data,
  input  logic        fs_vsync_in,

  output logic        de_q,
  output logic        vsync_q,
  output logic        processed,
  input  logic        output_busy,
  input  logic        egress_underflow,

  output logic        ingress_write,
  output logic [51:0] ingress_data,
  input  logic        ingress_full,

  input  config_t     commit_config,
  input  logic        commit_req_toggle,
  output logic        commit_ack_toggle,
  output config_t     pix_config,
  output logic        config_load,

  output logic        frame_toggle,
  output logic [2:0]  pix_event_toggle
);

  // An event toggle flips at most once in this many pixel clocks, so that
  // the ring clock (50 MHz) samples every level it takes.
  localparam int EVENT_HOLD = 32;

  logic                          pipe_rst_n;
  logic                          cross_rst_n;
  logic                          config_reset;

  logic [47:0]                   data_q;
  logic                          vsync_sample_q;
  logic                          vsync_last_q;
  logic                          vsync_rise;
  logic                          line_empty;
  logic                          between_frames;
  logic                          frame_accept;
  logic                          frame_active_q;
  logic                          position_clk;
  logic [10:0]                   pair_q;
  logic [11:0]                   line_q;
  logic                          line_end;
  logic                          frame_end;
  logic                          frame_pair;
  logic                          overflow;
  logic                          damaged_q;

  logic                          commit_req_seen;
  logic                          config_clk;

  logic [2:0]                    event_now;
  logic [2:0]                    event_pending_q;
  logic [$clog2(EVENT_HOLD)-1:0] event_hold_q;

  assign pipe_rst_n   = rst_pix_n & rst_core_n;
  assign cross_rst_n  = pipe_rst_n & rst_ring_n;
  assign config_reset = ~rst_select_n;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  // Slots sampled while the pipelines are in reset enter the delay line as
  // blank, so the outputs stay low for D clocks after the reset ends.
  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      de_q    <= 1'b0;
      vsync_q <= 1'b0;
    end else begin
      de_q    <= pixin_de;
      vsync_q <= fs_vsync_in;
    end
  end

  // A second, unreset vsync sample finds rises, so that a level held high
  // across the end of a reset is not taken as a frame start.
  always_ff @(posedge clk) begin
    data_q         <= pixin_data;
    vsync_sample_q <= fs_vsync_in;
    vsync_last_q   <= vsync_sample_q;
  end

  // ==========================================================================
  // Frame state
  // ==========================================================================

  // A vsync is accepted once no processed pair is left in the output delay
  // line. A pair registered together with the vsync is already in the line.
  // A frame still arriving then ends short and keeps the configuration held.
  assign vsync_rise     = vsync_sample_q & ~vsync_last_q & pipe_rst_n;
  assign line_empty     = ~output_busy & ~processed;
  assign between_frames = ~frame_active_q & ~output_busy;
  assign frame_accept   = vsync_rise & line_empty;
  assign frame_pair     = de_q & frame_active_q;
  assign line_end       = pair_q == pix_config.width[11:1] - 11'd1;
  assign frame_end      = line_end & (line_q == pix_config.height - 12'd1);

  always_ff @(posedge clk) begin
    if (!pipe_rst_n) begin
      frame_active_q <= 1'b0;
      frame_toggle   <= 1'b0;
    end else begin
      if (frame_accept) begin
        frame_active_q <= 1'b1;
        frame_toggle   <= ~frame_toggle;
      end else if (frame_pair && frame_end) begin
        frame_active_q <= 1'b0;
      end
    end
  end

  // Pair and line position
  rtc_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (frame_accept | frame_pair),
    .test_enable (test_en),
    .gclk        (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (frame_accept) begin
      pair_q <= 11'd0;
      line_q <= 12'd0;
    end else if (line_end) begin
      pair_q <= 11'd0;
      line_q <= line_q + 12'd1;
    end else begin
      pair_q <= pair_q + 11'd1;
    end
  end

  // ==========================================================================
  // Ingress write
  // ==========================================================================

  assign ingress_write = frame_pair;
  assign processed     = frame_pair & ~ingress_full;
  assign overflow      = frame_pair & ingress_full;

  // Pair and marks
  assign ingress_data[47:0]         = data_q;
  assign ingress_data[MARK_SOF]     = (pair_q == 11'd0) & (line_q == 12'd0);
  assign ingress_data[MARK_EOL]     = line_end;
  assign ingress_data[MARK_EOF]     = frame_end;
  assign ingress_data[MARK_DAMAGED] = damaged_q;

  // The first pair written after a lost one carries the damaged mark
  always_ff @(posedge clk) begin
    if (!pipe_rst_n || frame_accept) begin
      damaged_q <= 1'b0;
    end else if (overflow) begin
      damaged_q <= 1'b1;
    end else if (processed) begin
      damaged_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================

  rtc_sync u_commit_req_sync (
    .clk (clk),
    .d   (commit_req_toggle),
    .q   (commit_req_seen)
  );

  assign config_load = (commit_req_seen != commit_ack_toggle) & between_frames & cross_rst_n;

  always_ff @(posedge clk) begin
    if (!cross_rst_n) begin
      commit_ack_toggle <= 1'b0;
    end else if (config_load) begin
      commit_ack_toggle <= commit_req_seen;
    end
  end

  // The copy returns to the defaults only when the ring reset and a pixel or
  // core reset act together, the rule of the clock mux's own reset. Any one
  // reset alone keeps it, and with it the refresh select and the pixel clock.
  rtc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load | config_reset),
    .test_enable (test_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (config_reset) begin
      pix_config <= CONFIG_DEFAULT;
    end else begin
      pix_config <= commit_config;
    end
  end

  // ==========================================================================
  // Events to the ring
  // ==========================================================================

  assign event_now = {vsync_rise & ~between_frames, egress_underflow, overflow};

  always_ff @(posedge clk) begin
    if (!cross_rst_n) begin
      event_pending_q  <= 3'd0;
      event_hold_q     <= '0;
      pix_event_toggle <= 3'd0;
    end else if (event_hold_q == '0 && event_pending_q != 3'd0) begin
      event_pending_q  <= event_now;
      event_hold_q     <= '1;
      pix_event_toggle <= pix_event_toggle ^ event_pending_q;
    end else begin
      event_pending_q  <= event_pending_q | event_now;
      if (event_hold_q != '0) begin
        event_hold_q   <= event_hold_q - 1'b1;
      end
    end
  end

endmodule
