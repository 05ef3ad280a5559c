// ----------------------------------------------------------------------------
// tables_tb.sv  Unit testbench of the tables and their ring writes
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb;
  import rtc_pkg::*;

  localparam int  LATENCY    = 3;
  localparam int  READS      = 30000;
  localparam real RING_HALF  = 2.6;

  typedef struct {
    longint       due;
    pixel_tag_t   tag;
    logic [23:0]  state;
    logic [127:0] words [3];
  } expected_t;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_ring_n_core = 1'b0;
  logic         in_valid = 1'b0;
  pixel_tag_t   in_tag = '0;
  logic [23:0]  state = '0;
  logic         out_valid;
  pixel_tag_t   out_tag;
  logic [23:0]  out_state;
  logic [127:0] word_blue;
  logic [127:0] word_green;
  logic [127:0] word_red;
  logic         table_req_toggle = 1'b0;
  logic [1:0]   table_colour = '0;
  logic [7:0]   table_addr = '0;
  logic [127:0] table_data = '0;
  logic         table_ack_toggle;

  rtc_tables dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_ring_n_core  (rst_ring_n_core),
    .test_en          (1'b0),
    .in_valid         (in_valid),
    .in_tag           (in_tag),
    .state            (state),
    .out_valid        (out_valid),
    .out_tag          (out_tag),
    .out_state        (out_state),
    .word_blue        (word_blue),
    .word_green       (word_green),
    .word_red         (word_red),
    .table_req_toggle (table_req_toggle),
    .table_colour     (table_colour),
    .table_addr       (table_addr),
    .table_data       (table_data),
    .table_ack_toggle (table_ack_toggle)
  );

  always #0.5 clk = ~clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // ==========================================================================
  // Shadow tables and checks
  // ==========================================================================

  logic [127:0] shadow [3][256];
  expected_t    expected[$];
  longint       cycle = 0;
  int           errors = 0;
  int           checked = 0;
  int           writes_seen = 0;
  int           seed = 1;

  always @(posedge clk) begin
    cycle++;
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
  endfunction

  always @(negedge clk) begin
    if (expected.size() > 0 && expected[0].due == cycle) begin
      expected_t item;
      item = expected.pop_front();
      checked++;
      if (!out_valid) begin
        fail("out_valid low where a pixel was due");
      end else begin
        if (out_tag != item.tag || out_state !== item.state) begin
          fail("tag or state changed on its way through");
        end
        if (word_blue !== item.words[0] || word_green !== item.words[1] || word_red !== item.words[2]) begin
          fail($sformatf("words at state %h target %h differ from the tables", item.state, item.tag.target));
        end
      end
    end else if (out_valid) begin
      fail("out_valid high with no pixel due");
    end
  end

  // ==========================================================================
  // Ring side
  // ==========================================================================

  // The ring end clears its toggle on either reset, as the core end does
  logic [1:0] ack_sync = '0;
  logic       ring_busy = 1'b0;
  longint     request_cycle = 0;
  bit         write_open = 1'b0;
  bit         in_reset;

  assign in_reset = !rst_n || !rst_ring_n_core;

  always @(posedge ring_clk) begin
    ack_sync <= {ack_sync[0], table_ack_toggle};
  end

  task automatic ring_write(int colour, int address, logic [127:0] data);
    @(posedge ring_clk);
    table_colour     <= 2'(colour);
    table_addr       <= 8'(address);
    table_data       <= data;
    table_req_toggle <= ~table_req_toggle;
    ring_busy        <= 1'b1;
    @(posedge ring_clk);
    while (ack_sync[1] != table_req_toggle) begin
      @(posedge ring_clk);
    end
    ring_busy <= 1'b0;
  endtask

  // The request is open from the toggle until the core answers. Once it has
  // passed the synchronizer, the first cycle without a read must write.
  logic ack_before = 1'b0;
  bit   read_driven;

  always @(posedge clk) begin
    if (table_req_toggle != ack_before && !write_open && !in_reset) begin
      write_open    = 1'b1;
      request_cycle = cycle;
    end
  end

  always @(negedge clk) begin
    if (in_reset) begin
      ack_before = table_ack_toggle;
    end else if (table_ack_toggle != ack_before) begin
      if (!write_open) begin
        fail("acknowledge with no request open");
      end
      if (read_driven) begin
        fail("table written in a cycle with a pixel read");
      end
      if (table_colour != 2'd3) begin
        shadow[table_colour][table_addr] = table_data;
      end
      ack_before = table_ack_toggle;
      write_open = 1'b0;
      writes_seen++;
    end else if (write_open && !read_driven && cycle > request_cycle + 3 && !in_reset) begin
      fail("an idle cycle passed with a request open");
    end
  end

  // ==========================================================================
  // Pipeline side
  // ==========================================================================

  // Reads are drawn from a few cells so that writes often meet them
  task automatic drive_read(bit focused);
    expected_t item;
    in_valid = 1'b1;
    in_tag   = pixel_tag_t'({$urandom(), $urandom(), $urandom()});
    state    = 24'($urandom());
    if (focused) begin
      for (int colour = 0; colour < 3; colour++) begin
        state[8*colour+4 +: 4]         = 4'($urandom_range(1));
        in_tag.target[8*colour+4 +: 4] = 4'($urandom_range(1));
      end
    end
    item.due   = cycle + LATENCY;
    item.tag   = in_tag;
    item.state = state;
    for (int colour = 0; colour < 3; colour++) begin
      item.words[colour] = shadow[colour][{state[8*colour+4 +: 4], in_tag.target[8*colour+4 +: 4]}];
    end
    expected.push_back(item);
    read_driven = 1'b1;
  endtask

  task automatic drive_idle();
    in_valid    = 1'b0;
    in_tag      = pixel_tag_t'({$urandom(), $urandom(), $urandom()});
    read_driven = 1'b0;
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  int  reads = 0;
  int  busy_rate = 0;
  bit  reading = 1'b0;
  bit  focused = 1'b0;

  always @(negedge clk) begin
    if (reading && reads < READS && $urandom_range(15) < busy_rate) begin
      drive_read(focused);
      reads++;
    end else begin
      drive_idle();
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Reads in flight at a core reset are lost, and new ones stop
  task automatic reset_pair(bit core, bit ring);
    @(posedge clk);
    #0.1;
    busy_rate        = 0;
    rst_n            = !core;
    rst_ring_n_core  = !ring;
    table_req_toggle = 1'b0;
    if (core) begin
      while (expected.size() > 0 && expected[$].due > cycle) begin
        void'(expected.pop_back());
      end
    end
    repeat (60) @(negedge clk);
    rst_n           = 1'b1;
    rst_ring_n_core = 1'b1;
    ack_before      = 1'b0;
    write_open      = 1'b0;
    if (table_ack_toggle !== 1'b0) begin
      fail("acknowledge not cleared by the reset");
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    read_driven = 1'b0;

    repeat (6) @(negedge clk);
    rst_n           = 1'b1;
    rst_ring_n_core = 1'b1;

    // Load every word
    for (int colour = 0; colour < 3; colour++) begin
      for (int address = 0; address < 256; address++) begin
        ring_write(colour, address, random_word());
      end
    end

    // Writes meeting reads at several loads, colour 3 among them
    reading = 1'b1;
    for (int round = 0; round < 6; round++) begin
      busy_rate = (round % 3 == 0) ? 15 : (round % 3 == 1) ? 12 : 6;
      focused   = round >= 3;
      repeat (120) begin
        int colour;
        int address;
        colour  = ($urandom_range(9) == 0) ? 3 : $urandom_range(2);
        address = focused ? 16 * $urandom_range(1) + $urandom_range(1) : $urandom_range(255);
        ring_write(colour, address, random_word());
      end
    end

    // A write held off by reads, then lost to each reset in turn
    for (int which = 0; which < 3; which++) begin
      logic [127:0] old_word;
      busy_rate = 16;
      old_word  = shadow[1][8'h11];
      @(posedge ring_clk);
      table_colour     <= 2'd1;
      table_addr       <= 8'h11;
      table_data       <= random_word();
      table_req_toggle <= ~table_req_toggle;
      repeat (2) @(posedge ring_clk);
      reset_pair(which != 1, which != 0);
      busy_rate = 8;
      repeat (200) @(negedge clk);
      if (shadow[1][8'h11] !== old_word) begin
        fail("a write in flight at a reset was applied");
      end
      // First write after the reset
      ring_write(2, 8'h22, random_word());
      repeat (20) @(negedge clk);
    end

    reading = 1'b0;
    repeat (LATENCY + 4) @(negedge clk);

    if (expected.size() != 0) begin
      fail($sformatf("%0d reads never came out", expected.size()));
    end
    $display("tables: %0d reads checked, %0d writes, %0d errors", checked, writes_seen, errors);
    if (errors == 0 && checked > 10000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
