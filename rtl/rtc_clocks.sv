// ----------------------------------------------------------------------------
// rtc_clocks.sv  Clock selection and reset synchronizers
// ----------------------------------------------------------------------------

module rtc_clocks (
  input  logic core_clk,
  input  logic pix_120,
  input  logic pix_90,
  input  logic ring_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic refresh_90,
  input  logic rst_core_n,
  input  logic rst_pix_n,
  input  logic rst_ring_n,
  output logic core_clock,
  output logic pixel_clock,
  output logic ring_clock,
  output logic core_rst_core_n,
  output logic core_rst_pix_n,
  output logic core_rst_ring_n,
  output logic pix_rst_core_n,
  output logic pix_rst_pix_n,
  output logic pix_rst_ring_n,
  output logic pix_rst_select_n,
  output logic ring_rst_core_n,
  output logic ring_rst_pix_n,
  output logic ring_rst_ring_n
);

  logic       pix120_clock;
  logic       pix90_clock;
  logic       select_rst_n;
  logic [2:0] port_resets_n;
  logic [3:0] pixel_inputs_n;
  logic [2:0] core_synced_n;
  logic [3:0] pixel_synced_n;
  logic [2:0] ring_synced_n;
  logic [2:0] core_resets_n;
  logic [3:0] pixel_resets_n;
  logic [2:0] ring_resets_n;

  // ==========================================================================
  // Test clock muxes
  // ==========================================================================

  rtc_clock_mux u_core_tmux (
    .a   (core_clk),
    .b   (scan_clk),
    .sel (scan_mode),
    .y   (core_clock)
  );

  rtc_clock_mux u_pix120_tmux (
    .a   (pix_120),
    .b   (scan_clk),
    .sel (scan_mode),
    .y   (pix120_clock)
  );

  rtc_clock_mux u_pix90_tmux (
    .a   (pix_90),
    .b   (scan_clk),
    .sel (scan_mode),
    .y   (pix90_clock)
  );

  rtc_clock_mux u_ring_tmux (
    .a   (ring_clk),
    .b   (scan_clk),
    .sel (scan_mode),
    .y   (ring_clock)
  );

  // ==========================================================================
  // Pixel clock select
  // ==========================================================================

  // The refresh select resets only when the ring reset and a pixel or core
  // reset act together, as at power-up. The mux follows that rule, so a reset
  // of one domain never moves the pixel clock in mid-frame.
  assign select_rst_n = rst_ring_n | (rst_pix_n & rst_core_n);

  rtc_glitchfree_mux u_pix_gfmux (
    .clk0      (pix120_clock),
    .clk1      (pix90_clock),
    .sel       (refresh_90),
    .scan_mode (scan_mode),
    .rst_n     (select_rst_n),
    .clk_out   (pixel_clock)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  assign port_resets_n = {rst_ring_n, rst_pix_n, rst_core_n};

  // The refresh select register gets the mux's reset through a chain of its
  // own. Combined after their chains, a ring reset and a pixel reset could
  // still overlap here when they no longer overlap at the ports.
  assign pixel_inputs_n = {select_rst_n, port_resets_n};

  rtc_sync #(
    .WIDTH (3),
    .RESET (1'b1)
  ) u_core_reset_sync (
    .clk (core_clock),
    .d   (port_resets_n),
    .q   (core_synced_n)
  );

  rtc_sync #(
    .WIDTH (4),
    .RESET (1'b1)
  ) u_pixel_reset_sync (
    .clk (pixel_clock),
    .d   (pixel_inputs_n),
    .q   (pixel_synced_n)
  );

  rtc_sync #(
    .WIDTH (3),
    .RESET (1'b1)
  ) u_ring_reset_sync (
    .clk (ring_clock),
    .d   (port_resets_n),
    .q   (ring_synced_n)
  );

  // Scan bypass
  assign core_resets_n  = scan_mode ? port_resets_n : core_synced_n;
  assign pixel_resets_n = scan_mode ? pixel_inputs_n : pixel_synced_n;
  assign ring_resets_n  = scan_mode ? port_resets_n : ring_synced_n;

  assign core_rst_core_n  = core_resets_n[0];
  assign core_rst_pix_n   = core_resets_n[1];
  assign core_rst_ring_n  = core_resets_n[2];
  assign pix_rst_core_n   = pixel_resets_n[0];
  assign pix_rst_pix_n    = pixel_resets_n[1];
  assign pix_rst_ring_n   = pixel_resets_n[2];
  assign pix_rst_select_n = pixel_resets_n[3];
  assign ring_rst_core_n  = ring_resets_n[0];
  assign ring_rst_pix_n   = ring_resets_n[1];
  assign ring_rst_ring_n  = ring_resets_n[2];

endmodule
