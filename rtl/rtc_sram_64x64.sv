// ----------------------------------------------------------------------------
// rtc_sram_64x64.sv  Registered two-clock 64x64 register file
// ----------------------------------------------------------------------------

module rtc_sram_64x64 (
  input  logic        test_en,
  input  logic        wclk,
  input  logic        wreq,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        rreq,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  output logic        rvalid
);

  logic        write_clk;
  logic        wen_q;
  logic [5:0]  waddr_q;
  logic [63:0] wdata_q;
  logic        request_clk;
  logic        result_clk;
  logic        ren_q;
  logic [5:0]  raddr_q;
  logic        read_done_q;
  logic [63:0] rdata_out;

  // ==========================================================================
  // Write input registers
  // ==========================================================================

  rtc_clock_gate u_write_gate (
    .clk         (wclk),
    .enable      (wreq),
    .test_enable (test_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge wclk) begin
    wen_q <= wreq;
  end

  always_ff @(posedge write_clk) begin
    waddr_q <= waddr;
    wdata_q <= wdata;
  end

  // ==========================================================================
  // Read input registers
  // ==========================================================================

  rtc_clock_gate u_request_gate (
    .clk         (rclk),
    .enable      (rreq),
    .test_enable (test_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge rclk) begin
    ren_q       <= rreq;
    read_done_q <= ren_q;
    rvalid      <= read_done_q;
  end

  always_ff @(posedge request_clk) begin
    raddr_q <= raddr;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  fakeregfile_64x64 u_macro (
    .wclk      (wclk),
    .wen_in    (wen_q),
    .waddr_in  (waddr_q),
    .wdata_in  (wdata_q),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (ren_q),
    .raddr_in  (raddr_q),
    .rdata_out (rdata_out)
  );

  // ==========================================================================
  // Output register
  // ==========================================================================

  rtc_clock_gate u_result_gate (
    .clk         (rclk),
    .enable      (read_done_q),
    .test_enable (test_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    rdata <= rdata_out;
  end

endmodule
