// ----------------------------------------------------------------------------
// axi_master_tb.sv  Unit testbench of the AXI master
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_axi_n = 1'b0;
  logic         pipeline_rst_n = 1'b0;
  logic [3:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [3:0]   axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready = 1'b0;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic         rd_req_valid = 1'b0;
  logic         rd_req_ready;
  logic [27:0]  rd_req_addr;
  logic [3:0]   rd_req_len;
  logic         rbeat_valid;
  logic         rbeat_ready = 1'b0;
  logic [127:0] rbeat_data;
  logic         beat_valid = 1'b0;
  logic [31:0]  beat_addr;
  logic [127:0] beat_data;
  logic         wbuf_full;
  logic         idle;
  logic         read_error;
  logic         write_done;
  logic         write_error;
  logic [9:0]   writes_open;

  always #0.5 clk = ~clk;

  rtc_axi_master dut (
    .clk            (clk),
    .rst_axi_n      (rst_axi_n),
    .pipeline_rst_n (pipeline_rst_n),
    .test_en        (1'b0),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (4'd0),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (4'd0),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .rd_req_valid   (rd_req_valid),
    .rd_req_ready   (rd_req_ready),
    .rd_req_addr    (rd_req_addr),
    .rd_req_len     (rd_req_len),
    .rbeat_valid    (rbeat_valid),
    .rbeat_ready    (rbeat_ready),
    .rbeat_data     (rbeat_data),
    .beat_valid     (beat_valid),
    .beat_addr      (beat_addr),
    .beat_data      (beat_data),
    .wbuf_full      (wbuf_full),
    .idle           (idle),
    .read_error     (read_error),
    .write_done     (write_done),
    .write_error    (write_error),
    .writes_open    (writes_open)
  );

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors < 12) begin
      $display("BENCH FAIL %s at %0t", text, $time);
    end
  endfunction

  function automatic logic [127:0] memory_word(longint address);
    return {32'(address * 3 + 1), 32'(address ^ 32'h5a5a), 32'(~address), 32'(address)};
  endfunction

  // ==========================================================================
  // Memory side
  // ==========================================================================

  typedef struct {
    longint address;
    int     beats;
    int     due;
  } burst_t;

  burst_t read_bursts [$];
  int     read_beat;
  int     open_bursts;
  int     open_most;
  longint write_addresses [$];
  int     write_due [$];
  int     cycle;
  int     ready_chance;
  int     latency_max;
  int     read_errors_sent;
  int     write_errors_sent;
  int     responses_sent;

  // Port values as they stood before the last edge, for the stability rules
  logic         last_arvalid;
  logic [31:0]  last_araddr;
  logic [7:0]   last_arlen;
  logic         last_arready;
  logic         last_awvalid;
  logic [31:0]  last_awaddr;
  logic         last_awready;
  logic         last_wvalid;
  logic [127:0] last_wdata;
  logic         last_wready;
  int           aw_seen;
  int           w_seen;
  longint       aw_queue [$];
  logic [127:0] w_queue [$];

  always @(posedge clk) begin
    cycle++;
    if (!rst_axi_n) begin
      if (axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready) begin
        fail("a port accepts or offers a transfer in reset");
      end
    end else begin
      // Requests hold still until taken
      if (last_arvalid && !last_arready && (!axi_arvalid || axi_araddr != last_araddr || axi_arlen != last_arlen)) begin
        fail("AR changed before its handshake");
      end
      if (last_awvalid && !last_awready && (!axi_awvalid || axi_awaddr != last_awaddr)) begin
        fail("AW changed before its handshake");
      end
      if (last_wvalid && !last_wready && (!axi_wvalid || axi_wdata != last_wdata)) begin
        fail("W changed before its handshake");
      end
      if ((axi_awvalid && !(last_awvalid && !last_awready)) != (axi_wvalid && !(last_wvalid && !last_wready))) begin
        fail("AWVALID and WVALID of a beat rose apart");
      end
      if (axi_arvalid && (axi_arid != 0 || axi_arsize != 3'd4 || axi_arburst != 2'd1 || axi_araddr[3:0] != 0)) begin
        fail("AR fixed fields");
      end
      if (axi_awvalid && (axi_awid != 0 || axi_awlen != 0 || axi_awsize != 3'd4 || axi_awburst != 2'd1)) begin
        fail("AW fixed fields");
      end
      if (axi_wvalid && (axi_wstrb != 16'hffff || !axi_wlast)) begin
        fail("W fixed fields");
      end

      // Handshakes
      if (axi_arvalid && axi_arready) begin
        read_bursts.push_back('{address: longint'(axi_araddr >> 4), beats: int'(axi_arlen) + 1,
                                due: cycle + 1 + $urandom % latency_max});
        open_bursts++;
        if (open_bursts > open_most) begin
          open_most = open_bursts;
        end
      end
      if (axi_rvalid && axi_rready) begin
        read_beat++;
        if (axi_rlast) begin
          void'(read_bursts.pop_front());
          read_beat = 0;
          open_bursts--;
        end
      end
      if (axi_awvalid && axi_awready) begin
        aw_queue.push_back(longint'(axi_awaddr));
      end
      if (axi_wvalid && axi_wready) begin
        w_queue.push_back(axi_wdata);
      end
      while (aw_queue.size() != 0 && w_queue.size() != 0) begin
        longint       address;
        logic [127:0] data;
        address = aw_queue.pop_front();
        data    = w_queue.pop_front();
        check_write(address, data);
        write_addresses.push_back(address);
        write_due.push_back(cycle + 1 + $urandom % latency_max);
      end
      if (axi_bvalid && axi_bready) begin
        responses_sent++;
        void'(write_addresses.pop_front());
        void'(write_due.pop_front());
      end
    end
    last_arvalid = axi_arvalid;
    last_araddr  = axi_araddr;
    last_arlen   = axi_arlen;
    last_arready = axi_arready;
    last_awvalid = axi_awvalid;
    last_awaddr  = axi_awaddr;
    last_awready = axi_awready;
    last_wvalid  = axi_wvalid;
    last_wdata   = axi_wdata;
    last_wready  = axi_wready;
  end

  // Inputs change at the falling edge. VALID on R and B holds until taken.
  always @(negedge clk) begin
    axi_arready = ($urandom % 100) < ready_chance;
    axi_awready = ($urandom % 100) < ready_chance;
    axi_wready  = ($urandom % 100) < ready_chance;
    if (!(axi_rvalid && !axi_rready_taken)) begin
      if (read_bursts.size() != 0 && read_bursts[0].due <= cycle && ($urandom % 100) < ready_chance) begin
        axi_rvalid = 1'b1;
        axi_rdata  = memory_word(read_bursts[0].address + read_beat);
        axi_rlast  = read_beat == read_bursts[0].beats - 1;
        axi_rresp  = (($urandom % 100) < 3) ? 2'd2 : 2'd0;
        if (axi_rresp != 0) begin
          read_errors_sent++;
        end
      end else begin
        axi_rvalid = 1'b0;
      end
    end
    if (!(axi_bvalid && !axi_bready_taken)) begin
      if (write_due.size() != 0 && write_due[0] <= cycle && ($urandom % 100) < ready_chance) begin
        axi_bvalid = 1'b1;
        axi_bresp  = (($urandom % 100) < 5) ? 2'd2 : 2'd0;
        if (axi_bresp != 0) begin
          write_errors_sent++;
        end
      end else begin
        axi_bvalid = 1'b0;
      end
    end
  end

  // Whether the beat on offer was taken at the last rising edge
  logic axi_rready_taken;
  logic axi_bready_taken;

  always @(posedge clk) begin
    axi_rready_taken <= axi_rvalid && axi_rready;
    axi_bready_taken <= axi_bvalid && axi_bready;
  end

  // ==========================================================================
  // Fetcher and encoder side
  // ==========================================================================

  longint expected_beats [$];
  longint write_beats [$];
  int     beats_received;
  int     writes_pushed;
  int     writes_checked;
  int     read_error_pulses;
  int     write_done_pulses;
  int     write_error_pulses;
  bit     traffic = 1'b0;
  int     consume_chance;
  bit     measuring = 1'b0;
  int     stalled_beats;

  task automatic check_write(longint address, logic [127:0] data);
    longint expected;
    if (write_beats.size() == 0) begin
      fail("write that no beat asked for");
      return;
    end
    expected = write_beats.pop_front();
    writes_checked++;
    if (address != expected * 16 || data != memory_word(expected + 7)) begin
      fail($sformatf("write to %0h, expected %0h", address, expected * 16));
    end
  endtask

  always @(posedge clk) begin
    // The count already leaves out the response reported in this cycle
    if (rst_axi_n && writes_open != 10'(writes_pushed - write_done_pulses - int'(write_done))) begin
      fail($sformatf("%0d writes open, expected %0d", writes_open,
                     writes_pushed - write_done_pulses - int'(write_done)));
    end
    if (rst_axi_n && pipeline_rst_n && rd_req_valid && rd_req_ready) begin
      for (int beat = 0; beat <= int'(rd_req_len); beat++) begin
        expected_beats.push_back(longint'(rd_req_addr) + beat);
      end
    end
    if (rst_axi_n && pipeline_rst_n && rbeat_valid && rbeat_ready) begin
      if (expected_beats.size() == 0) begin
        fail("beat that no read asked for");
      end else if (rbeat_data != memory_word(expected_beats.pop_front())) begin
        fail("read beat out of order or lost");
      end
      beats_received++;
    end
    if (rst_axi_n && beat_valid && !wbuf_full) begin
      write_beats.push_back(longint'(beat_addr >> 4));
      writes_pushed++;
    end
    if (measuring && axi_rvalid && !axi_rready) begin
      stalled_beats++;
    end
    read_error_pulses  += int'(read_error);
    write_done_pulses  += int'(write_done);
    write_error_pulses += int'(write_error);
  end

  always @(negedge clk) begin
    if (rd_req_valid && dut.rd_req_ready) begin
      rd_req_valid = 1'b0;
    end
    if (traffic && !rd_req_valid && ($urandom % 100) < 30) begin
      rd_req_valid = 1'b1;
      rd_req_addr  = 28'($urandom);
      rd_req_len   = 4'($urandom);
    end
    rbeat_ready = ($urandom % 100) < consume_chance;
    beat_valid  = traffic && ($urandom % 100) < 10;
    beat_addr   = {$urandom, 4'd0};
    beat_data   = memory_word(longint'(beat_addr >> 4) + 7);
    if (!pipeline_rst_n) begin
      rd_req_valid = 1'b0;
      beat_valid   = 1'b0;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic drain(int limit);
    repeat (limit) begin
      if (idle) begin
        break;
      end
      @(negedge clk);
    end
    if (!idle) begin
      fail("the master never went idle");
    end
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    ready_chance   = 80;
    consume_chance = 80;
    latency_max    = 20;
    repeat (5) @(negedge clk);
    rst_axi_n      = 1'b1;
    pipeline_rst_n = 1'b1;

    // Full rate: RREADY must stay high while the consumer keeps up
    ready_chance   = 100;
    consume_chance = 100;
    latency_max    = 2;
    traffic        = 1'b1;
    repeat (100) @(negedge clk);
    measuring = 1'b1;
    repeat (1000) @(negedge clk);
    measuring = 1'b0;
    if (stalled_beats != 0) begin
      fail($sformatf("RREADY fell %0d times at full rate", stalled_beats));
    end
    ready_chance   = 80;
    consume_chance = 80;
    latency_max    = 20;

    // Steady traffic, then slow ports and a slow consumer
    repeat (3000) @(negedge clk);
    ready_chance   = 30;
    consume_chance = 20;
    latency_max    = 80;
    repeat (3000) @(negedge clk);
    traffic = 1'b0;
    drain(5000);

    // Pipeline reset with reads and writes open
    for (int round = 0; round < 5; round++) begin
      ready_chance   = 40 + $urandom % 60;
      consume_chance = 40 + $urandom % 60;
      traffic        = 1'b1;
      repeat (200 + $urandom % 400) @(negedge clk);
      traffic        = 1'b0;
      pipeline_rst_n = 1'b0;
      expected_beats.delete();
      if (idle && dut.reads_open != 0) begin
        fail("idle with reads open");
      end
      repeat (2 + $urandom % 6) @(negedge clk);
      pipeline_rst_n = 1'b1;
      drain(5000);
      if (write_beats.size() != 0) begin
        fail($sformatf("%0d buffered writes were lost in the pipeline reset", write_beats.size()));
      end
    end

    // Traffic after the last reset, checked to the end
    traffic = 1'b1;
    repeat (1000) @(negedge clk);
    traffic = 1'b0;
    drain(5000);

    if (read_error_pulses != read_errors_sent || write_error_pulses != write_errors_sent
        || write_done_pulses != responses_sent || writes_checked != writes_pushed) begin
      fail($sformatf("counts: read errors %0d/%0d, write errors %0d/%0d, responses %0d/%0d, writes %0d/%0d",
                     read_error_pulses, read_errors_sent, write_error_pulses, write_errors_sent,
                     write_done_pulses, responses_sent, writes_checked, writes_pushed));
    end
    if (open_most > 16) begin
      fail($sformatf("%0d reads open at once", open_most));
    end
    $display("%0d read beats, %0d writes, at most %0d reads open", beats_received, writes_checked, open_most);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
