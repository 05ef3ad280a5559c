// ----------------------------------------------------------------------------
// rtc_axi_master.sv  AXI4 port for state reads and writes
// ----------------------------------------------------------------------------

module rtc_axi_master (
  input  logic         clk,
  input  logic         rst_axi_n,
  input  logic         pipeline_rst_n,
  input  logic         test_en,

  output logic [3:0]   axi_arid,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,

  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  output logic [3:0]   axi_awid,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,

  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,

  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [27:0]  rd_req_addr,
  input  logic [3:0]   rd_req_len,

  output logic         rbeat_valid,
  input  logic         rbeat_ready,
  output logic [127:0] rbeat_data,

  input  logic         beat_valid,
  input  logic [31:0]  beat_addr,
  input  logic [127:0] beat_data,
  output logic         wbuf_full,

  output logic         idle,
  output logic         read_error,
  output logic         write_done,
  output logic         write_error,
  output logic [9:0]   writes_open
);

  localparam logic [8:0] WRITES_MAX = 9'd511;

  // ==========================================================================
  // Fixed fields
  // ==========================================================================

  assign axi_arid    = 4'd0;
  assign axi_arsize  = 3'd4;
  assign axi_arburst = 2'd1;
  assign axi_awid    = 4'd0;
  assign axi_awlen   = 8'd0;
  assign axi_awsize  = 3'd4;
  assign axi_awburst = 2'd1;
  assign axi_wstrb   = 16'hffff;
  assign axi_wlast   = 1'b1;

  // ==========================================================================
  // Read requests
  // ==========================================================================

  logic        request_clk;
  logic        request_taken;
  logic        pending_valid;
  logic [27:0] pending_addr;
  logic [3:0]  pending_len;
  logic        ar_load;
  logic [4:0]  reads_open;
  logic [4:0]  discard_bursts;
  logic        burst_end;

  // A waiting request register keeps the fetcher off the raw ARREADY path
  assign rd_req_ready  = ~pending_valid & (reads_open != 5'd16) & pipeline_rst_n;
  assign request_taken = rd_req_valid & rd_req_ready;
  assign ar_load       = axi_arready | ~axi_arvalid;

  rtc_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_taken),
    .test_enable (test_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    pending_addr <= rd_req_addr;
    pending_len  <= rd_req_len;
  end

  always_ff @(posedge clk) begin
    if (!rst_axi_n) begin
      pending_valid <= 1'b0;
      axi_arvalid   <= 1'b0;
    end else begin
      pending_valid <= request_taken | (pending_valid & ~ar_load);
      if (ar_load) begin
        axi_arvalid <= pending_valid;
      end
    end
  end

  // AR register slice
  always_ff @(posedge clk) begin
    if (ar_load && pending_valid) begin
      axi_araddr <= {pending_addr, 4'd0};
      axi_arlen  <= {4'd0, pending_len};
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [127:0] r_data_port;
  logic [1:0]   r_resp_port;
  logic         r_last_port;
  logic         r_valid_port;
  logic         r_ready_port;
  logic         beat_in;
  logic         beat_kept;

  always_ff @(posedge clk) begin
    r_data_port  <= axi_rdata;
    r_resp_port  <= axi_rresp;
    r_last_port  <= axi_rlast;
    r_valid_port <= axi_rvalid;
  end

  always_ff @(posedge clk) begin
    if (!rst_axi_n) begin
      r_ready_port <= 1'b0;
    end else begin
      r_ready_port <= axi_rready;
    end
  end

  assign beat_in   = r_valid_port & r_ready_port;
  assign burst_end = beat_in & r_last_port;
  assign beat_kept = beat_in & (discard_bursts == 5'd0) & pipeline_rst_n;

  // Reads issued before a pipeline reset are counted out and their beats
  // dropped, because the fetcher that asked for them has been cleared.
  always_ff @(posedge clk) begin
    if (!rst_axi_n) begin
      reads_open     <= '0;
      discard_bursts <= '0;
    end else begin
      reads_open <= reads_open + 5'(request_taken) - 5'(burst_end);
      if (!pipeline_rst_n) begin
        discard_bursts <= reads_open + 5'(request_taken) - 5'(burst_end);
      end else if (burst_end && discard_bursts != 5'd0) begin
        discard_bursts <= discard_bursts - 5'd1;
      end
    end
  end

  // ==========================================================================
  // Read skid buffer
  // ==========================================================================

  logic [127:0] skid_data [2];
  logic [1:0]   skid_count;
  logic [1:0]   skid_next;
  logic         skid_write_ptr;
  logic         skid_read_ptr;
  logic         skid_push;
  logic         skid_pop;

  assign rbeat_valid = (skid_count != 2'd0) | beat_kept;
  assign rbeat_data  = (skid_count != 2'd0) ? skid_data[skid_read_ptr] : r_data_port;
  assign skid_pop    = (skid_count != 2'd0) & rbeat_ready;
  assign skid_push   = beat_kept & ((skid_count != 2'd0) | ~rbeat_ready);
  assign skid_next   = skid_count + 2'(skid_push) - 2'(skid_pop);

  // RREADY is registered, so it may fall only while the buffer can still
  // take the beat in the port register and one more.
  always_ff @(posedge clk) begin
    if (!rst_axi_n) begin
      skid_count     <= '0;
      skid_write_ptr <= 1'b0;
      skid_read_ptr  <= 1'b0;
      axi_rready     <= 1'b0;
    end else begin
      if (!pipeline_rst_n) begin
        skid_count     <= '0;
        skid_write_ptr <= 1'b0;
        skid_read_ptr  <= 1'b0;
      end else begin
        skid_count     <= skid_next;
        skid_write_ptr <= skid_write_ptr ^ skid_push;
        skid_read_ptr  <= skid_read_ptr ^ skid_pop;
      end
      axi_rready <= ({1'b0, skid_next} + 3'(axi_rready)) <= 3'd1;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic         entry_clk;
    logic [127:0] data_q;

    rtc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (skid_push & (skid_write_ptr == 1'(entry))),
      .test_enable (test_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= r_data_port;
    end

    assign skid_data[entry] = data_q;
  end

  // ==========================================================================
  // Write buffer
  // ==========================================================================

  logic [27:0]  buffer_addr [4];
  logic [127:0] buffer_data [4];
  logic [2:0]   buffer_count;
  logic [1:0]   buffer_write_ptr;
  logic [1:0]   buffer_read_ptr;
  logic         buffer_push;
  logic         write_issue;
  logic [8:0]   writes_issued;
  logic         b_valid_port;
  logic         b_ready_port;
  logic [1:0]   b_resp_port;
  logic         b_done;

  assign wbuf_full   = buffer_count == 3'd4;
  assign buffer_push = beat_valid & ~wbuf_full & pipeline_rst_n;

  for (genvar entry = 0; entry < 4; entry++) begin : g_buffer
    logic         entry_clk;
    logic [27:0]  addr_q;
    logic [127:0] data_q;

    rtc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (buffer_push & (buffer_write_ptr == 2'(entry))),
      .test_enable (test_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      addr_q <= beat_addr[31:4];
      data_q <= beat_data;
    end

    assign buffer_addr[entry] = addr_q;
    assign buffer_data[entry] = data_q;
  end

  // ==========================================================================
  // Write requests
  // ==========================================================================

  // A beat leaves the buffer only when both slices are free, so that AWVALID
  // and WVALID rise together. The raw READY inputs drive these enables.
  assign write_issue = (axi_awready | ~axi_awvalid) & (axi_wready | ~axi_wvalid)
                       & (buffer_count != 3'd0) & (writes_issued != WRITES_MAX);

  always_ff @(posedge clk) begin
    if (!rst_axi_n) begin
      buffer_count     <= '0;
      buffer_write_ptr <= '0;
      buffer_read_ptr  <= '0;
      axi_awvalid      <= 1'b0;
      axi_wvalid       <= 1'b0;
    end else begin
      buffer_count     <= buffer_count + 3'(buffer_push) - 3'(write_issue);
      buffer_write_ptr <= buffer_write_ptr + 2'(buffer_push);
      buffer_read_ptr  <= buffer_read_ptr + 2'(write_issue);
      axi_awvalid      <= write_issue | (axi_awvalid & ~axi_awready);
      axi_wvalid       <= write_issue | (axi_wvalid & ~axi_wready);
    end
  end

  // AW and W register slices
  always_ff @(posedge clk) begin
    if (write_issue) begin
      axi_awaddr <= {buffer_addr[buffer_read_ptr], 4'd0};
      axi_wdata  <= buffer_data[buffer_read_ptr];
    end
  end

  // ==========================================================================
  // Write responses
  // ==========================================================================

  always_ff @(posedge clk) begin
    b_valid_port <= axi_bvalid;
    b_resp_port  <= axi_bresp;
  end

  always_ff @(posedge clk) begin
    if (!rst_axi_n) begin
      b_ready_port <= 1'b0;
      axi_bready   <= 1'b0;
    end else begin
      b_ready_port <= axi_bready;
      axi_bready   <= 1'b1;
    end
  end

  assign b_done = b_valid_port & b_ready_port;

  always_ff @(posedge clk) begin
    if (!rst_axi_n) begin
      writes_issued <= '0;
      writes_open   <= '0;
    end else begin
      writes_issued <= writes_issued + 9'(write_issue) - 9'(b_done);
      writes_open   <= writes_open + 10'(buffer_push) - 10'(b_done);
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_axi_n) begin
      idle        <= 1'b0;
      read_error  <= 1'b0;
      write_done  <= 1'b0;
      write_error <= 1'b0;
    end else begin
      idle        <= (reads_open == 5'd0) & (skid_count == 2'd0) & ~beat_in & (writes_open == 10'd0);
      read_error  <= beat_in & (r_resp_port != 2'd0);
      write_done  <= b_done;
      write_error <= b_done & (b_resp_port != 2'd0);
    end
  end

endmodule
