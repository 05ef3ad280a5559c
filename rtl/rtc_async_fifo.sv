// ----------------------------------------------------------------------------
// rtc_async_fifo.sv  Two-clock FIFO on the 64x64 register file
// ----------------------------------------------------------------------------

module rtc_async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 64
) (
  input  logic                   test_en,

  input  logic                   wclk,
  input  logic                   wrst_n,
  input  logic                   write_req,
  input  logic [WIDTH-1:0]       write_data,
  output logic                   full,
  output logic [$clog2(DEPTH):0] free_count,
  output logic                   overflow,

  input  logic                   rclk,
  input  logic                   rrst_n,
  input  logic                   read_req,
  output logic [WIDTH-1:0]       read_data,
  output logic                   read_valid,
  output logic                   empty,
  output logic [$clog2(DEPTH):0] available_count,
  output logic                   underflow
);

  localparam int ADDR = $clog2(DEPTH);
  localparam logic [ADDR:0] SIZE = (ADDR + 1)'(DEPTH);

  typedef logic [ADDR:0] count_t;

  function automatic count_t to_gray(count_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic count_t from_gray(count_t value);
    count_t result;
    result[ADDR] = value[ADDR];
    for (int index = ADDR - 1; index >= 0; index--) begin
      result[index] = result[index + 1] ^ value[index];
    end
    return result;
  endfunction

  logic        write_accept;
  count_t      write_count_q;
  count_t      write_count_next;
  count_t      write_gray_q;
  count_t      read_gray_seen;
  count_t      write_used_next;
  logic        read_accept;
  count_t      read_count_q;
  count_t      read_count_next;
  count_t      read_gray_q;
  count_t      write_gray_seen;
  count_t      read_available_next;
  logic [63:0] ram_rdata;

  // ==========================================================================
  // Write side
  // ==========================================================================

  assign write_accept     = write_req & ~full & wrst_n;
  assign write_count_next = write_count_q + count_t'(write_accept);
  assign write_used_next  = write_count_next - from_gray(read_gray_seen);

  // The macro writes one edge after the request register, so the Gray
  // pointer trails the count by one cycle. The reader then never reads a slot
  // before its word is written.
  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      write_count_q <= '0;
      write_gray_q  <= '0;
      full          <= 1'b0;
      free_count    <= SIZE;
      overflow      <= 1'b0;
    end else begin
      write_count_q <= write_count_next;
      write_gray_q  <= to_gray(write_count_q);
      full          <= write_used_next == SIZE;
      free_count    <= SIZE - write_used_next;
      overflow      <= write_req & full;
    end
  end

  rtc_sync #(
    .WIDTH (ADDR + 1)
  ) u_read_gray_sync (
    .clk (wclk),
    .d   (read_gray_q),
    .q   (read_gray_seen)
  );

  // ==========================================================================
  // Read side
  // ==========================================================================

  assign read_accept         = read_req & ~empty & rrst_n;
  assign read_count_next     = read_count_q + count_t'(read_accept);
  assign read_available_next = from_gray(write_gray_seen) - read_count_next;

  // The macro reads one edge after the request register, so the slot is
  // handed back to the writer only from then on.
  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      read_count_q    <= '0;
      read_gray_q     <= '0;
      empty           <= 1'b1;
      available_count <= '0;
      underflow       <= 1'b0;
    end else begin
      read_count_q    <= read_count_next;
      read_gray_q     <= to_gray(read_count_q);
      empty           <= read_available_next == '0;
      available_count <= read_available_next;
      underflow       <= read_req & empty;
    end
  end

  rtc_sync #(
    .WIDTH (ADDR + 1)
  ) u_write_gray_sync (
    .clk (rclk),
    .d   (write_gray_q),
    .q   (write_gray_seen)
  );

  // ==========================================================================
  // Storage
  // ==========================================================================

  rtc_sram_64x64 u_ram (
    .test_en (test_en),
    .wclk    (wclk),
    .wreq    (write_accept),
    .waddr   (write_count_q[ADDR-1:0]),
    .wdata   (64'(write_data)),
    .rclk    (rclk),
    .rreq    (read_accept),
    .raddr   (read_count_q[ADDR-1:0]),
    .rdata   (ram_rdata),
    .rvalid  (read_valid)
  );

  assign read_data = ram_rdata[WIDTH-1:0];

endmodule
