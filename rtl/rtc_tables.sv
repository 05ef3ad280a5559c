// ----------------------------------------------------------------------------
// rtc_tables.sv  Drive and next-state tables per colour
// ----------------------------------------------------------------------------

module rtc_tables
  import rtc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_ring_n_core,
  input  logic         test_en,
  input  logic         in_valid,
  input  pixel_tag_t   in_tag,
  input  logic [23:0]  state,
  output logic         out_valid,
  output pixel_tag_t   out_tag,
  output logic [23:0]  out_state,
  output logic [127:0] word_blue,
  output logic [127:0] word_green,
  output logic [127:0] word_red,
  input  logic         table_req_toggle,
  input  logic [1:0]   table_colour,
  input  logic [7:0]   table_addr,
  input  logic [127:0] table_data,
  output logic         table_ack_toggle
);

  localparam int TABLES_LATENCY = 3;

  // ==========================================================================
  // Ring write request
  // ==========================================================================

  // Both ends of the toggle pair clear on either reset, so that a reset of
  // one side alone leaves no request open.
  logic       link_rst_n;
  logic       request;
  logic       write_now;
  logic [2:0] write_bank;

  assign link_rst_n = rst_n & rst_ring_n_core;

  rtc_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk (clk),
    .d   (table_req_toggle),
    .q   (request)
  );

  // The word is written in the first cycle without a pixel read
  assign write_now = link_rst_n && (request != table_ack_toggle) && !in_valid;

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      table_ack_toggle <= 1'b0;
    end else begin
      table_ack_toggle <= table_ack_toggle ^ write_now;
    end
  end

  for (genvar colour = 0; colour < 3; colour++) begin : g_bank_select
    assign write_bank[colour] = write_now && table_colour == 2'(colour);
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [7:0]   read_addr [3];
  logic [7:0]   bank_addr [3];
  logic [127:0] bank_word [3];

  for (genvar colour = 0; colour < 3; colour++) begin : g_address
    assign read_addr[colour] = {state[8*colour+4 +: 4], in_tag.target[8*colour+4 +: 4]};
    assign bank_addr[colour] = write_bank[colour] ? table_addr : read_addr[colour];
  end

  rtc_sram_256x128 u_blue (
    .clk     (clk),
    .test_en (test_en),
    .req     (in_valid | write_bank[0]),
    .we      (write_bank[0]),
    .addr    (bank_addr[0]),
    .wdata   (table_data),
    .rdata   (bank_word[0]),
    .rvalid  ()
  );

  rtc_sram_256x128 u_green (
    .clk     (clk),
    .test_en (test_en),
    .req     (in_valid | write_bank[1]),
    .we      (write_bank[1]),
    .addr    (bank_addr[1]),
    .wdata   (table_data),
    .rdata   (bank_word[1]),
    .rvalid  ()
  );

  rtc_sram_256x128 u_red (
    .clk     (clk),
    .test_en (test_en),
    .req     (in_valid | write_bank[2]),
    .we      (write_bank[2]),
    .addr    (bank_addr[2]),
    .wdata   (table_data),
    .rdata   (bank_word[2]),
    .rvalid  ()
  );

  assign word_blue  = bank_word[0];
  assign word_green = bank_word[1];
  assign word_red   = bank_word[2];

  // ==========================================================================
  // Tag and state alongside the read
  // ==========================================================================

  logic [TABLES_LATENCY:1] valid_q;
  logic [TABLES_LATENCY:1] stage_enable;
  logic [TABLES_LATENCY:1] stage_clk;
  pixel_tag_t              tag_q   [TABLES_LATENCY+1];
  logic [23:0]             state_q [TABLES_LATENCY+1];

  assign stage_enable = {valid_q[TABLES_LATENCY-1:1], in_valid};
  assign tag_q[0]     = in_tag;
  assign state_q[0]   = state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= stage_enable;
    end
  end

  for (genvar stage = 1; stage <= TABLES_LATENCY; stage++) begin : g_stage
    pixel_tag_t  stage_tag_q;
    logic [23:0] stage_state_q;

    rtc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (test_en),
      .gclk        (stage_clk[stage])
    );

    always_ff @(posedge stage_clk[stage]) begin
      stage_tag_q   <= tag_q[stage-1];
      stage_state_q <= state_q[stage-1];
    end

    assign tag_q[stage]   = stage_tag_q;
    assign state_q[stage] = stage_state_q;
  end

  assign out_valid = valid_q[TABLES_LATENCY];
  assign out_tag   = tag_q[TABLES_LATENCY];
  assign out_state = state_q[TABLES_LATENCY];

endmodule
