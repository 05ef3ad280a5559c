// ----------------------------------------------------------------------------
// fifo_tb.sv  Self-checking testbench of the two-clock FIFO
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module fifo_tb;

  localparam int WIDTH = 64;
  localparam int DEPTH = 64;
  localparam int WORDS = 400;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  int       write_ps = 3367;
  int       read_ps = 1000;
  int       seed = 1;
  realtime  read_offset;
  logic     wclk = 1'b0;
  logic     rclk = 1'b0;
  logic     wrst_n = 1'b0;
  logic     rrst_n = 1'b0;

  initial begin
    void'($value$plusargs("write_ps=%d", write_ps));
    void'($value$plusargs("read_ps=%d", read_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_offset = $urandom_range(999) / 1000.0;
    fork
      forever #(write_ps / 2000.0) wclk = ~wclk;
      begin
        #(read_offset);
        forever #(read_ps / 2000.0) rclk = ~rclk;
      end
    join_none
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic             write_req;
  logic [WIDTH-1:0] write_data;
  logic             full;
  logic [6:0]       free_count;
  logic             overflow;
  logic             read_req;
  logic [WIDTH-1:0] read_data;
  logic             read_valid;
  logic             empty;
  logic [6:0]       available_count;
  logic             underflow;

  rtc_async_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) dut (
    .test_en         (1'b0),
    .wclk            (wclk),
    .wrst_n          (wrst_n),
    .write_req       (write_req),
    .write_data      (write_data),
    .full            (full),
    .free_count      (free_count),
    .overflow        (overflow),
    .rclk            (rclk),
    .rrst_n          (rrst_n),
    .read_req        (read_req),
    .read_data       (read_data),
    .read_valid      (read_valid),
    .empty           (empty),
    .available_count (available_count),
    .underflow       (underflow)
  );

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // Every word is a function of its sequence number, so the reader can check
  // each one without a shared queue.
  function automatic logic [WIDTH-1:0] word(int unsigned number);
    return {number * 32'h9E37_79B1, ~number};
  endfunction

  int          write_rate = 0;
  int          read_rate = 0;
  logic        write_want = 1'b0;
  logic        read_want = 1'b0;
  logic        write_force = 1'b0;
  logic        read_force = 1'b0;
  int unsigned written = 0;
  int unsigned taken = 0;
  int unsigned checked = 0;
  int unsigned expected = 0;
  int          errors = 0;
  int          write_errors = 0;
  int          read_errors = 0;
  int          full_cycles = 0;
  int          empty_cycles = 0;
  int          overflow_cycles = 0;
  int          underflow_cycles = 0;

  assign write_req  = write_want & (~full | write_force);
  assign write_data = word(written);
  assign read_req   = read_want & (~empty | read_force);

  // Writer
  always @(posedge wclk) begin
    if (write_req && !full && wrst_n) begin
      written <= written + 1;
    end
    if (write_want && full) begin
      full_cycles <= full_cycles + 1;
    end
    if (overflow && wrst_n) begin
      overflow_cycles <= overflow_cycles + 1;
    end
    if (wrst_n && (free_count > 7'(DEPTH) || full != (free_count == 0))) begin
      $display("BENCH FAIL free count %0d with full %0b", free_count, full);
      write_errors <= write_errors + 1;
    end
    write_want <= $urandom_range(99) < write_rate;
  end

  // Reader
  always @(posedge rclk) begin
    if (read_req && !empty && rrst_n) begin
      taken <= taken + 1;
    end
    if (read_want && empty) begin
      empty_cycles <= empty_cycles + 1;
    end
    if (underflow && rrst_n) begin
      underflow_cycles <= underflow_cycles + 1;
    end
    if (read_valid && rrst_n) begin
      if (read_data !== word(expected)) begin
        if (read_errors < 10) begin
          $display("BENCH FAIL word %0d read %h, expected %h", expected, read_data, word(expected));
        end
        read_errors <= read_errors + 1;
      end
      expected <= expected + 1;
      checked <= checked + 1;
    end
    if (rrst_n && (available_count > 7'(DEPTH) || empty != (available_count == 0))) begin
      $display("BENCH FAIL available count %0d with empty %0b", available_count, empty);
      read_errors <= read_errors + 1;
    end
    read_want <= $urandom_range(99) < read_rate;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic expect_true(bit condition, string what);
    if (!condition) begin
      $display("BENCH FAIL %s", what);
      errors++;
    end
  endtask

  task automatic settle();
    repeat (8) @(posedge wclk);
    repeat (8) @(posedge rclk);
  endtask

  // The side that must lag moves at most half as many words as the other
  // side could, so that the FIFO stays at the boundary under test.
  function automatic int lagging_rate(int own_ps, int other_ps);
    return (50 * own_ps / other_ps > 60) ? 60 : 50 * own_ps / other_ps;
  endfunction

  task automatic run(string name, int write_percent, int read_percent, int words);
    int unsigned start = checked;
    int          full_start = full_cycles;
    int          empty_start = empty_cycles;
    write_rate = write_percent;
    read_rate = read_percent;
    wait (checked >= start + words);
    $display("%-14s %0d words, %0d cycles full, %0d cycles empty", name, checked - start,
             full_cycles - full_start, empty_cycles - empty_start);
  endtask

  // Both ends are reset together. The writer asks for a write in the first
  // cycle after its reset ends.
  task automatic reset_both();
    int unsigned first_word;
    wrst_n = 1'b0;
    rrst_n = 1'b0;
    write_rate = 100;
    read_rate = 100;
    #50;
    expect_true(empty && !full && free_count == 7'(DEPTH) && available_count == 0, "state in reset");
    expected = written;
    first_word = written;
    @(negedge wclk);
    wrst_n = 1'b1;
    @(negedge wclk);
    expect_true(written == first_word + 1, "write in the first cycle after reset");
    @(negedge rclk);
    rrst_n = 1'b1;
  endtask

  task automatic drain();
    write_rate = 0;
    read_rate = 100;
    settle();
    wait (expected == written);
    settle();
  endtask

  initial begin
    #1;
    $display("write %0d ps, read %0d ps, seed %0d", write_ps, read_ps, seed);
    reset_both();

    // Empty boundary
    run("empty", lagging_rate(write_ps, read_ps), 100, WORDS);
    expect_true(empty_cycles > 0, "the reader never found the FIFO empty");

    // Full boundary
    run("full", 100, lagging_rate(read_ps, write_ps), WORDS);
    expect_true(full_cycles > 0, "the writer never found the FIFO full");

    // Fill, then one refused write
    read_rate = 0;
    write_rate = 100;
    wait (full);
    settle();
    expect_true(written - taken == DEPTH, $sformatf("full at %0d words", written - taken));
    expect_true(free_count == 0 && available_count == 7'(DEPTH), "counts when full");
    @(negedge wclk);
    write_force = 1'b1;
    @(negedge wclk);
    write_force = 1'b0;
    write_rate = 0;
    settle();
    expect_true(overflow_cycles == 1 && written - taken == DEPTH, "refused write");

    // Drain, then one refused read
    drain();
    expect_true(empty && free_count == 7'(DEPTH) && available_count == 0, "counts when empty");
    @(negedge rclk);
    read_force = 1'b1;
    @(negedge rclk);
    read_force = 1'b0;
    read_rate = 0;
    settle();
    expect_true(underflow_cycles == 1 && expected == written, "refused read");

    // Reset in mid-traffic, then an access in the first cycle after it
    run("traffic", 50, 50, WORDS / 4);
    reset_both();
    run("after reset", lagging_rate(write_ps, read_ps), 100, WORDS / 4);
    drain();
    expect_true(overflow_cycles == 1 && underflow_cycles == 1, "no further refused requests");
    errors += write_errors + read_errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL watchdog at %0t", $time);
    $finish;
  end

endmodule
