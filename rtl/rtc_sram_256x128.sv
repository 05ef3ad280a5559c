// ----------------------------------------------------------------------------
// rtc_sram_256x128.sv  Registered single-port 256x128 SRAM
// ----------------------------------------------------------------------------

module rtc_sram_256x128 (
  input  logic         clk,
  input  logic         test_en,
  input  logic         req,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  output logic         rvalid
);

  logic         write_req;
  logic         request_clk;
  logic         write_clk;
  logic         result_clk;
  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;
  logic         read_q;
  logic         read_done_q;
  logic [127:0] rd_out;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  assign write_req = req & we;

  rtc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (req),
    .test_enable (test_en),
    .gclk        (request_clk)
  );

  rtc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_req),
    .test_enable (test_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge clk) begin
    ce_q        <= req;
    read_q      <= req & ~we;
    read_done_q <= read_q;
    rvalid      <= read_done_q;
  end

  always_ff @(posedge request_clk) begin
    we_q   <= we;
    addr_q <= addr;
  end

  always_ff @(posedge write_clk) begin
    wdata_q <= wdata;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (rd_out)
  );

  // ==========================================================================
  // Output register
  // ==========================================================================

  rtc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (read_done_q),
    .test_enable (test_en),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    rdata <= rd_out;
  end

endmodule
