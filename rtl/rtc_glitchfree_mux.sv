// ----------------------------------------------------------------------------
// rtc_glitchfree_mux.sv  Glitch-free select between two clocks
// ----------------------------------------------------------------------------

module rtc_glitchfree_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  input  logic scan_mode,
  input  logic rst_n,
  output logic clk_out
);

  logic select1;
  logic enable0_sync_q;
  logic enable0_q;
  logic enable1_sync_q;
  logic enable1_q;
  logic pass1;
  logic gated0;
  logic gated1;

  // Reset steers the select to input 0 through the synchronizers, so that
  // the output keeps running and never glitches while the reset acts.
  assign select1 = sel & rst_n;

  // Input 0 enable
  always_ff @(negedge clk0) begin
    enable0_sync_q <= ~select1 & ~enable1_q;
    enable0_q      <= enable0_sync_q;
  end

  // Input 1 enable
  always_ff @(negedge clk1) begin
    enable1_sync_q <= select1 & ~enable0_q;
    enable1_q      <= enable1_sync_q;
  end

  // Scan mode passes input 0 whatever the enables hold
  assign pass1 = enable1_q & ~scan_mode;

  rtc_clock_gate u_gate0 (
    .clk         (clk0),
    .enable      (enable0_q),
    .test_enable (scan_mode),
    .gclk        (gated0)
  );

  rtc_clock_gate u_gate1 (
    .clk         (clk1),
    .enable      (pass1),
    .test_enable (1'b0),
    .gclk        (gated1)
  );

  // Combine
  OR2x2_ASAP7_75t_L u_combine (
    .A (gated0),
    .B (gated1),
    .Y (clk_out)
  );

endmodule
