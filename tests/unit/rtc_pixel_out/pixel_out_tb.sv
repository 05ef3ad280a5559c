// ----------------------------------------------------------------------------
// pixel_out_tb.sv  Unit testbench of the pixel output
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb;

  localparam realtime PIXEL_NS = 3.367;
  localparam realtime CORE_NS  = 1.0;
  localparam int      SLOTS    = 6000;

  // ==========================================================================
  // Clocks, resets and device under test
  // ==========================================================================

  logic        pixel_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [6:0]  out_delay;
  logic        config_load = 1'b0;
  logic [6:0]  load_delay = 7'd0;
  logic        pixin_de = 1'b0;
  logic        fs_vsync_in = 1'b0;
  logic        de_q;
  logic        vsync_q;
  logic        chosen_q;
  logic        processed;
  logic        output_busy;
  logic        underflow;
  logic        egress_read;
  logic [47:0] egress_data;
  logic        egress_empty;
  logic        pixout_de;
  logic [47:0] pixout_data;
  logic        fs_vsync_out;
  logic        core_write = 1'b0;
  logic [47:0] core_data = 48'd0;
  logic        egress_full;

  initial begin
    forever #(PIXEL_NS / 2) pixel_clk = ~pixel_clk;
  end

  initial begin
    #0.37;
    forever #(CORE_NS / 2) core_clk = ~core_clk;
  end

  // Port registers of the pixel input, which take no slot in reset
  always_ff @(posedge pixel_clk) begin
    de_q    <= pixin_de & rst_n;
    vsync_q <= fs_vsync_in & rst_n;
  end

  assign processed = de_q & chosen_q;

  rtc_pixel_out dut (
    .clk          (pixel_clk),
    .test_en      (1'b0),
    .rst_pix_n    (rst_n),
    .rst_core_n   (1'b1),
    .out_delay    (out_delay),
    .config_load  (config_load),
    .load_delay   (load_delay),
    .de_q         (de_q),
    .vsync_q      (vsync_q),
    .processed    (processed),
    .output_busy  (output_busy),
    .underflow    (underflow),
    .egress_read  (egress_read),
    .egress_data  (egress_data),
    .egress_empty (egress_empty),
    .pixout_de    (pixout_de),
    .pixout_data  (pixout_data),
    .fs_vsync_out (fs_vsync_out)
  );

  rtc_async_fifo #(
    .WIDTH (48)
  ) u_egress (
    .test_en         (1'b0),
    .wclk            (core_clk),
    .wrst_n          (rst_n),
    .write_req       (core_write),
    .write_data      (core_data),
    .full            (egress_full),
    .free_count      (),
    .overflow        (),
    .rclk            (pixel_clk),
    .rrst_n          (rst_n),
    .read_req        (egress_read),
    .read_data       (egress_data),
    .read_valid      (),
    .empty           (egress_empty),
    .available_count (),
    .underflow       ()
  );

  // ==========================================================================
  // Checking
  // ==========================================================================

  int errors = 0;
  int checks = 0;

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("BENCH FAIL at %0t: %s", $time, text);
      end
    end
  endfunction

  function automatic logic [47:0] pair_of(int slot);
    return {~24'(slot), 24'(slot)};
  endfunction

  // ==========================================================================
  // Core side: processed pairs reach the egress FIFO after a latency
  // ==========================================================================

  typedef struct {
    int      slot;
    realtime due;
  } pending_t;

  pending_t core_queue[$];
  realtime  core_latency = 12 * PIXEL_NS;
  realtime  core_stall = 0.0;

  // A pair leaves the queue only when the FIFO takes it
  always @(posedge core_clk) begin
    if (core_write && !egress_full && rst_n) begin
      void'(core_queue.pop_front());
    end
    if (core_queue.size() > 0 && core_queue[0].due <= $realtime && rst_n) begin
      core_write <= 1'b1;
      core_data  <= pair_of(core_queue[0].slot);
    end else begin
      core_write <= 1'b0;
    end
  end

  // ==========================================================================
  // Pixel side model
  // ==========================================================================

  int  edge_count = 0;
  int  delay = 64;
  int  delay_before = 64;
  int  delay_change_edge = -1;
  int  valid_from = 0;
  bit  in_de [int];
  bit  in_vsync [int];
  bit  in_processed [int];
  int  misses = 0;
  int  underflows = 0;
  int  served = 0;
  bit  expect_misses = 1'b0;

  // Sample index n is the port value taken at edge n. Its processed flag is
  // known one cycle later, from the port register.
  always @(posedge pixel_clk) begin
    int tap_delay;
    int source;

    in_de[edge_count]    = pixin_de;
    in_vsync[edge_count] = fs_vsync_in;
    if (edge_count > 0) begin
      in_processed[edge_count - 1] = processed;
      if (processed && rst_n) begin
        pending_t item;
        item.slot = edge_count - 1;
        item.due  = $realtime + core_latency + core_stall;
        core_queue.push_back(item);
      end
    end

    // Output as seen before this edge
    tap_delay = (delay_change_edge >= 0 && edge_count > delay_change_edge) ? delay : delay_before;
    source = edge_count - tap_delay;
    if (rst_n && edge_count > 0) begin
      if (delay_change_edge >= 0 && edge_count > delay_change_edge
          && edge_count <= delay_change_edge + delay - delay_before) begin
        check(!pixout_de && !fs_vsync_out && pixout_data == 48'd0, "outputs low while the taps pass served slots");
      end else if (source >= valid_from && source >= 0) begin
        check(pixout_de == in_de[source],
              $sformatf("pixout_de at edge %0d is input %0d delayed by %0d", edge_count, source, tap_delay));
        check(fs_vsync_out == in_vsync[source],
              $sformatf("fs_vsync_out at edge %0d is input %0d delayed by %0d", edge_count, source, tap_delay));
        if (!in_de[source]) begin
          check(pixout_data == 48'd0, "data zero while pixout_de is low");
        end else if (!in_processed[source]) begin
          check(pixout_data == 48'd0, $sformatf("unprocessed slot %0d carries zero", source));
        end else if (pixout_data == 48'd0) begin
          misses++;
          check(expect_misses, $sformatf("processed slot %0d missing", source));
        end else begin
          served++;
          check(pixout_data == pair_of(source),
                $sformatf("slot %0d carries %h, expected %h", source, pixout_data, pair_of(source)));
        end
      end else if (source >= 0 || edge_count > valid_from) begin
        check(!pixout_de && !fs_vsync_out && pixout_data == 48'd0, "outputs low after the reset");
      end
    end

    if (rst_n && underflow) begin
      underflows++;
    end

    edge_count++;
  end

  // Processed slots between the input and the output register
  always @(posedge pixel_clk) begin
    int count;
    count = 0;
    if (rst_n && edge_count > 2) begin
      for (int slot = edge_count - delay + 1; slot <= edge_count - 2; slot++) begin
        if (slot >= valid_from && slot >= delay_change_edge - 2 && in_processed.exists(slot) && in_processed[slot]) begin
          count++;
        end
      end
      check(output_busy == (count > 0), $sformatf("output_busy at edge %0d, %0d in flight", edge_count, count));
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Lines of 40 pairs with short blanking, frames marked by vsync, and four
  // pairs in five written to the ingress FIFO
  task automatic stream(int slots);
    for (int slot = 0; slot < slots; slot++) begin
      @(negedge pixel_clk);
      pixin_de    = (slot % 48) < 40 && (slot % 960) >= 100;
      fs_vsync_in = (slot % 960) >= 2 && (slot % 960) < 5;
      chosen_q    = ($urandom_range(4) != 0);
    end
    @(negedge pixel_clk);
    pixin_de    = 1'b0;
    fs_vsync_in = 1'b0;
  endtask

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("delay=%d", delay));
    void'($urandom(seed));
    delay_before = delay;
    out_delay = 7'(delay);
    chosen_q = 1'b0;

    repeat (5) @(negedge pixel_clk);
    rst_n = 1'b1;
    valid_from = edge_count;

    // Prompt core: every processed pair is served at its slot
    stream(SLOTS / 2);

    // Core stall: pairs arrive late, slots carry zero and the late pairs
    // are dropped on arrival, after which the stream is aligned again
    expect_misses = 1'b1;
    core_stall = 3.0 * delay * PIXEL_NS;
    stream(60);
    core_stall = 0.0;
    stream(600);
    check(misses > 0, "the stall caused missing slots");
    check(underflows == misses, $sformatf("%0d underflow events for %0d missing slots", underflows, misses));
    expect_misses = 1'b0;
    misses = 0;
    stream(SLOTS / 2);
    check(misses == 0, "aligned again after the stall");

    // A new delay is taken as soon as the last processed pair has left, as
    // the pixel input does between frames
    @(negedge pixel_clk);
    while (output_busy) begin
      @(negedge pixel_clk);
    end
    config_load = 1'b1;
    load_delay = 7'((delay < 100) ? delay + 27 : delay - 60);
    @(negedge pixel_clk);
    config_load = 1'b0;
    delay_change_edge = edge_count;
    delay = int'(load_delay);
    out_delay = load_delay;
    underflows = 0;
    stream(SLOTS / 2);
    repeat (200) @(negedge pixel_clk);
    check(underflows == 0, "no stale slot after a longer delay");
    check(misses == 0, "no missing slot after the delay change");

    // Pixel reset in mid-stream: outputs low, then the new delay again
    fork
      stream(600);
      begin
        repeat (300) @(negedge pixel_clk);
        rst_n = 1'b0;
        core_queue = {};
        repeat (6) @(negedge pixel_clk);
        rst_n = 1'b1;
        valid_from = edge_count;
      end
    join
    repeat (200) @(negedge pixel_clk);
    check(misses == 0, "no missing slot after the reset");

    $display("pixel out D=%0d: %0d checks, %0d served, %0d errors", delay_before, checks, served, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
