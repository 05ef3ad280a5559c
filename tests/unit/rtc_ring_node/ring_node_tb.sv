// ----------------------------------------------------------------------------
// ring_node_tb.sv  Unit testbench of the ring node
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb;
  import rtc_pkg::*;

  localparam int BLOCK_PIXELS = 16;

  typedef logic [7:0] bytes_t[$];

  // ==========================================================================
  // Clock, resets and device under test
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         rst_pix_n = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = 8'd0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  config_t      commit_config;
  logic         commit_req_toggle;
  logic         commit_ack_toggle = 1'b0;
  logic [1:0]   table_colour;
  logic [7:0]   table_addr;
  logic [127:0] table_data;
  logic         table_req_toggle;
  logic         table_ack_toggle = 1'b0;
  logic [2:0]   core_event_toggle = 3'd0;
  logic [2:0]   pix_event_toggle = 3'd0;

  always #10 clk = ~clk;

  rtc_ring_node #(
    .BLOCK_PIXELS (BLOCK_PIXELS)
  ) dut (
    .clk               (clk),
    .test_en           (1'b0),
    .rst_ring_n        (rst_ring_n),
    .rst_pix_n         (rst_pix_n),
    .rst_core_n        (rst_core_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .commit_config     (commit_config),
    .commit_req_toggle (commit_req_toggle),
    .commit_ack_toggle (commit_ack_toggle),
    .table_colour      (table_colour),
    .table_addr        (table_addr),
    .table_data        (table_data),
    .table_req_toggle  (table_req_toggle),
    .table_ack_toggle  (table_ack_toggle),
    .core_event_toggle (core_event_toggle),
    .pix_event_toggle  (pix_event_toggle)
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
      $display("BENCH FAIL at %0t: %s", $time, text);
    end
  endfunction

  // ==========================================================================
  // Register map model
  // ==========================================================================

  logic [7:0] model_value [int];
  logic [7:0] model_mask [int];
  logic [7:0] model_reset [int];

  function automatic void define(int address, int bytes, longint reset, longint mask);
    for (int index = 0; index < bytes; index++) begin
      model_mask[address + index]  = 8'(mask >> (8 * index));
      model_reset[address + index] = 8'(reset >> (8 * index));
    end
  endfunction

  function automatic void build_model();
    define('h0010, 1, 'h00,       'h03);
    define('h0011, 1, 64,         'h7F);
    define('h0012, 2, 2048,       'hFFF);
    define('h0014, 2, 2048,       'hFFF);
    define('h0018, 4, 0,          'hFFF_FFFF);
    define('h001C, 4, 0,          'hFFF_FFFF);
    define('h0020, 3, 'h04000,    'hF_FFFF);
    define('h0024, 3, 0,          'hF_FFFF);
    define('h0028, 3, 0,          'hF_FFFF);
    define('h002C, 3, 'h04000,    'hF_FFFF);
    define('h0030, 1, 0,          'hFF);
    define('h0032, 2, 0,          'hFFFF);
    define('h0040, 4, 0,          64'hFFFF_FFF0);
    define('h0044, 4, 'h0040_0000, 64'hFFFF_FFF0);
    define('h0100, 1, 0,          'h03);
    define('h0101, 1, 0,          'hFF);
    for (int index = 0; index < 16; index++) begin
      define('h0110 + index, 1, 0, 'hFF);
    end
  endfunction

  function automatic void reset_model();
    foreach (model_reset[address]) begin
      model_value[address] = model_reset[address];
    end
  endfunction

  function automatic bit writable(int address);
    return model_mask.exists(address);
  endfunction

  function automatic bit mapped(int address);
    return writable(address) || address inside {['h0000:'h0004], 'h0016};
  endfunction

  // Expected read of one byte; STATUS and BUSY are checked on their own
  function automatic logic [7:0] expected_read(int address);
    case (address)
      'h0000: return 8'h57;
      'h0001: return 8'h01;
      'h0004: return 8'h00;
      'h0016: return 8'(BLOCK_PIXELS);
      default: return model_value.exists(address) ? model_value[address] : 8'h00;
    endcase
  endfunction

  function automatic longint model_field(int address, int bytes);
    longint value = 0;
    for (int index = bytes - 1; index >= 0; index--) begin
      value = (value << 8) | longint'(model_value[address + index]);
    end
    return value;
  endfunction

  function automatic config_t model_config();
    config_t value;
    value.enable      = model_value['h0010][0];
    value.refresh_90  = model_value['h0010][1];
    value.out_delay   = 7'(model_value['h0011]);
    value.width       = 12'(model_field('h0012, 2));
    value.height      = 12'(model_field('h0014, 2));
    value.u0          = 28'(model_field('h0018, 4));
    value.v0          = 28'(model_field('h001C, 4));
    value.step_a      = 20'(model_field('h0020, 3));
    value.step_b      = 20'(model_field('h0024, 3));
    value.step_c      = 20'(model_field('h0028, 3));
    value.step_d      = 20'(model_field('h002C, 3));
    value.sched_base  = 8'(model_field('h0030, 1));
    value.sched_slope = 16'(model_field('h0032, 2));
    value.state_base0 = 28'(model_field('h0040, 4) >> 4);
    value.state_base1 = 28'(model_field('h0044, 4) >> 4);
    return value;
  endfunction

  // ==========================================================================
  // Ring traffic
  // ==========================================================================

  bytes_t received[$];
  bytes_t current;
  logic   out_valid_last = 1'b0;

  // Output packets, collected as runs of ring_out_valid
  always @(posedge clk) begin
    if (ring_out_valid) begin
      current.push_back(ring_out_data);
    end else if (out_valid_last) begin
      received.push_back(current);
      current = {};
    end
    out_valid_last <= ring_out_valid;
  end

  task automatic drive(bytes_t packet);
    foreach (packet[index]) begin
      @(negedge clk);
      ring_in_valid = 1'b1;
      ring_in_data  = packet[index];
    end
    @(negedge clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'hxx;
  endtask

  task automatic exchange(bytes_t packet, output bytes_t reply);
    received = {};
    drive(packet);
    repeat (3) @(negedge clk);
    check(received.size() == 1, $sformatf("one packet back, got %0d", received.size()));
    reply = {};
    if (received.size() > 0) begin
      reply = received[0];
    end
  endtask

  function automatic bytes_t header(logic [7:0] hop, logic [7:0] command, int address);
    return '{hop, command, 8'(address >> 8), 8'(address)};
  endfunction

  // Write through the ring and keep the model in step
  task automatic ring_write(int address, bytes_t data);
    bytes_t packet;
    bytes_t reply;
    packet = header(8'd0, 8'h01, address);
    foreach (data[index]) begin
      packet.push_back(data[index]);
    end
    exchange(packet, reply);
    packet[1] = 8'h81;
    check(reply == packet, $sformatf("write 0x%04h forwarded with DONE", address));
    foreach (data[index]) begin
      if (writable(address + index)) begin
        model_value[address + index] = data[index] & model_mask[address + index];
      end
    end
  endtask

  task automatic ring_read(int address, int count, output bytes_t data);
    bytes_t packet;
    bytes_t reply;
    packet = header(8'd0, 8'h02, address);
    repeat (count) packet.push_back(8'hA5);
    exchange(packet, reply);
    data = {};
    check(reply.size() == count + 4, $sformatf("read 0x%04h length", address));
    if (reply.size() == count + 4) begin
      check(reply[1] == 8'h82, $sformatf("read 0x%04h forwarded with DONE", address));
      for (int index = 0; index < count; index++) begin
        data.push_back(reply[4 + index]);
      end
    end
  endtask

  task automatic check_range(int first, int last, string text);
    bytes_t data;
    ring_read(first, last - first + 1, data);
    foreach (data[index]) begin
      if (!((first + index) inside {'h0002, 'h0003})) begin
        check(data[index] === expected_read(first + index),
              $sformatf("%s: 0x%04h reads %02h, expected %02h", text, first + index,
                        data[index], expected_read(first + index)));
      end
    end
  endtask

  task automatic read_byte(int address, output logic [7:0] value);
    bytes_t data;
    ring_read(address, 1, data);
    value = (data.size() > 0) ? data[0] : 8'hxx;
  endtask

  // ==========================================================================
  // Far ends of the crossings
  // ==========================================================================

  // The pixel end takes a set after a delay that a test may stretch, and
  // the set must not move while a request is open.
  int      commit_delay = 4;
  int      commits_taken = 0;
  config_t config_taken;
  logic    commit_seen = 1'b0;

  always @(posedge clk) begin
    commit_seen <= commit_req_toggle;
  end

  initial begin
    forever begin
      @(posedge clk);
      if (commit_req_toggle != commit_ack_toggle && rst_pix_n && rst_core_n && rst_ring_n) begin
        config_t held;
        held = commit_config;
        for (int wait_cycles = 0; wait_cycles < commit_delay; wait_cycles++) begin
          @(posedge clk);
          check(commit_config == held, "committed set held while the request is open");
        end
        if (commit_req_toggle != commit_ack_toggle) begin
          config_taken = commit_config;
          commits_taken++;
          commit_ack_toggle = commit_req_toggle;
        end
      end
    end
  end

  // The core end takes a word after a delay that a test may stretch
  int           table_delay = 4;
  int           tables_taken = 0;
  logic [137:0] table_taken;

  initial begin
    forever begin
      @(posedge clk);
      if (table_req_toggle != table_ack_toggle && rst_pix_n && rst_core_n) begin
        logic [137:0] held;
        held = {table_colour, table_addr, table_data};
        for (int wait_cycles = 0; wait_cycles < table_delay; wait_cycles++) begin
          @(posedge clk);
          check({table_colour, table_addr, table_data} == held, "table word held while open");
        end
        table_taken = {table_colour, table_addr, table_data};
        tables_taken++;
        table_ack_toggle = table_req_toggle;
      end
    end
  end

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_reset_values();
    logic [7:0] value;
    read_byte('h0002, value);
    check(value == 8'h00, $sformatf("STATUS after reset %02h", value));
    read_byte('h0003, value);
    check(value == 8'h00, $sformatf("BUSY after reset %02h", value));
    check_range('h0000, 'h004F, "reset value");
    check_range('h00F0, 'h0125, "reset value");
    clear_ring_error("reads over the gaps");
  endtask

  task automatic test_write_read();
    bytes_t data;
    // Whole shadow range in one packet, unmapped bytes included
    data = {};
    for (int address = 'h0010; address <= 'h0047; address++) begin
      data.push_back(8'($urandom));
    end
    ring_write('h0010, data);
    check_range('h0010, 'h0047, "multi-byte write");
    clear_ring_error("multi-byte write over the gaps");

    // Single bytes, little-endian fields
    ring_write('h0013, '{8'hF5});
    ring_write('h0012, '{8'h40});
    check_range('h0012, 'h0013, "width bytes");
    ring_write('h0044, '{8'hFF, 8'h12, 8'h34, 8'h56});
    check_range('h0044, 'h0047, "state base 1");

    // Table staging
    data = {};
    for (int index = 0; index < 16; index++) begin
      data.push_back(8'($urandom));
    end
    ring_write('h0100, '{8'hFE, 8'h33});
    check_range('h0100, 'h0101, "table select and address");
    ring_write('h0110, data[0:14]);
    check_range('h0110, 'h011F, "staged word");
  endtask

  task automatic test_hops();
    bytes_t packet;
    bytes_t reply;
    bytes_t expected;
    logic [7:0] original;

    // Passing node: HOP counts down, the rest is untouched
    read_byte('h0030, original);
    packet = header(8'd3, 8'h01, 'h0030);
    packet.push_back(original + 8'd1);
    exchange(packet, reply);
    expected = packet;
    expected[0] = 8'd2;
    check(reply == expected, "HOP 3 forwarded as HOP 2 unchanged");
    check_range('h0030, 'h0030, "passing write leaves the register");

    packet = header(8'd200, 8'h02, 'h0000);
    packet.push_back(8'h11);
    exchange(packet, reply);
    expected = packet;
    expected[0] = 8'd199;
    check(reply == expected, "HOP 200 read forwarded as HOP 199 unchanged");

    // DONE packet at HOP 0 passes unchanged and does nothing
    packet = header(8'd0, 8'h81, 'h0030);
    packet.push_back(original + 8'd2);
    exchange(packet, reply);
    check(reply == packet, "DONE write at HOP 0 passes unchanged");
    check_range('h0030, 'h0030, "DONE write leaves the register");
    packet = header(8'd0, 8'h82, 'h0000);
    packet.push_back(8'h11);
    exchange(packet, reply);
    check(reply == packet, "DONE read at HOP 0 passes unchanged");

    // DONE packet with HOP other than 0: HOP counts down, nothing else moves
    packet = header(8'd5, 8'h82, 'h0000);
    packet.push_back(8'h11);
    exchange(packet, reply);
    expected = packet;
    expected[0] = 8'd4;
    check(reply == expected, "DONE read at HOP 5 forwarded as HOP 4 unchanged");

    packet = header(8'd1, 8'h81, 'h0030);
    packet.push_back(original + 8'd3);
    exchange(packet, reply);
    expected = packet;
    expected[0] = 8'd0;
    check(reply == expected, "DONE write at HOP 1 forwarded as HOP 0 unchanged");
    check_range('h0030, 'h0030, "DONE write at HOP 1 leaves the register");

    // Command bits other than DONE pass through an executing node
    packet = header(8'd0, 8'h3D, 'h0030);
    packet.push_back(original + 8'd4);
    exchange(packet, reply);
    expected = packet;
    expected[1] = 8'hBD;
    check(reply == expected, "write with extra command bits forwarded with DONE only added");
    model_value['h0030] = original + 8'd4;
    check_range('h0030, 'h0030, "write with extra command bits lands");

    // Packets that this node does not execute flag nothing
    packet = header(8'd2, 8'h01, 'h0000);
    packet.push_back(8'h12);
    exchange(packet, reply);
    packet = header(8'd0, 8'h81, 'h0005);
    packet.push_back(8'h12);
    exchange(packet, reply);
    read_byte('h0002, original);
    check(original == 8'h00, $sformatf("passing packets leave STATUS at %02h", original));
  endtask

  // One executed packet, then RING_ERROR as expected and cleared
  task automatic error_packet(logic [7:0] command, int address, bytes_t data, bit error, string text,
                              output bytes_t reply);
    bytes_t     packet;
    logic [7:0] value;
    packet = header(8'd0, command, address);
    foreach (data[index]) begin
      packet.push_back(data[index]);
    end
    exchange(packet, reply);
    check(reply.size() == packet.size(), $sformatf("%s: length", text));
    if (reply.size() > 1) begin
      check(reply[1] == (command | 8'h80), $sformatf("%s: CMD %02h, only DONE added", text, reply[1]));
    end
    read_byte('h0002, value);
    check(value == (error ? 8'h80 : 8'h00), $sformatf("%s: STATUS %02h", text, value));
    if (error) begin
      ring_write('h0002, '{8'h80});
    end
  endtask

  task automatic test_error();
    bytes_t     reply;
    bytes_t     data;
    logic [7:0] value;

    // Mapped accesses, COMMIT read included, flag nothing
    error_packet(8'h02, 'h0010, '{8'h00, 8'h00, 8'h00}, 1'b0, "mapped read", reply);
    error_packet(8'h02, 'h0004, '{8'h5A}, 1'b0, "COMMIT read", reply);
    check(reply.size() > 4 && reply[4] == 8'h00, "COMMIT reads 0x00");
    error_packet(8'h02, 'h0000, '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, 1'b0, "read of ID to COMMIT", reply);
    error_packet(8'h01, 'h0030, '{8'h21}, 1'b0, "mapped write", reply);
    model_value['h0030] = 8'h21;

    // Reads of no register return 0x00 and flag RING_ERROR
    error_packet(8'h02, 'h0005, '{8'h77}, 1'b1, "unmapped read", reply);
    check(reply.size() > 4 && reply[4] == 8'h00, "unmapped read returns 0x00");
    error_packet(8'h02, 'hFFFF, '{8'h77}, 1'b1, "read at 0xFFFF", reply);

    // A read that runs past the end of A: each byte on its own
    error_packet(8'h02, 'h0022, '{8'h77, 8'h77, 8'h77}, 1'b1, "read past A", reply);
    if (reply.size() == 7) begin
      check(reply[4] == expected_read('h0022), "A byte 2 read as usual");
      check(reply[5] == 8'h00, "gap after A reads 0x00");
      check(reply[6] == expected_read('h0024), "B byte 0 read as usual");
    end

    // Writes to read-only registers change nothing
    error_packet(8'h01, 'h0000, '{8'h12}, 1'b1, "write to ID", reply);
    error_packet(8'h01, 'h0016, '{8'h12}, 1'b1, "write to BLOCK", reply);
    error_packet(8'h01, 'h0003, '{8'hFF}, 1'b1, "write to BUSY", reply);
    check_range('h0000, 'h0004, "read-only registers after writes");
    check_range('h0016, 'h0016, "BLOCK after a write");

    // Writes to no register change nothing, and the mapped bytes around them land
    error_packet(8'h01, 'h0031, '{8'h12}, 1'b1, "unmapped write", reply);
    data = '{8'h44, 8'h55, 8'h66};
    error_packet(8'h01, 'h0030, data, 1'b1, "write across the gap after SCHED_BASE", reply);
    model_value['h0030] = 8'h44;
    model_value['h0032] = 8'h66;
    check_range('h0030, 'h0033, "bytes around the gap");
    error_packet(8'h01, 'h0048, '{8'h12, 8'h34}, 1'b1, "write after STATE_BASE1", reply);
    check_range('h0040, 'h0047, "STATE_BASE registers after the write beyond them");

    // OUT_DELAY holds 7 bits
    error_packet(8'h01, 'h0011, '{8'hFF}, 1'b0, "OUT_DELAY write", reply);
    model_value['h0011] = 8'h7F;
    check_range('h0011, 'h0011, "OUT_DELAY holds 7 bits");

    // Narrow field in a mapped byte
    error_packet(8'h01, 'h0013, '{8'hFF}, 1'b0, "write to WIDTH high byte", reply);
    model_value['h0013] = 8'h0F;
    check_range('h0012, 'h0013, "WIDTH high byte holds 4 bits");

    // A clear of the other bits keeps RING_ERROR, and a clear followed by a
    // new error in the same packet leaves it set
    ring_read('h0120, 1, data);
    ring_write('h0002, '{8'h7F});
    read_byte('h0002, value);
    check(value == 8'h80, $sformatf("RING_ERROR kept by a clear of the other bits, STATUS %02h", value));
    ring_write('h0002, '{8'h80, 8'h01});
    read_byte('h0002, value);
    check(value == 8'h80, $sformatf("clear then write to BUSY leaves RING_ERROR, STATUS %02h", value));
    ring_write('h0002, '{8'h80});
    read_byte('h0002, value);
    check(value == 8'h00, $sformatf("RING_ERROR cleared, STATUS %02h", value));
  endtask

  // A packet that touched a gap in the map leaves RING_ERROR, cleared here
  task automatic clear_ring_error(string text);
    logic [7:0] value;
    read_byte('h0002, value);
    check(value == 8'h80, $sformatf("%s: STATUS %02h", text, value));
    ring_write('h0002, '{8'h80});
  endtask

  task automatic test_commit();
    bytes_t data;
    logic [7:0] value;
    int taken;

    // Immediate commit
    data = {};
    for (int address = 'h0010; address <= 'h0047; address++) begin
      data.push_back(8'($urandom));
    end
    ring_write('h0010, data);
    clear_ring_error("shadow write over the gaps");
    taken = commits_taken;
    ring_write('h0004, '{8'h00});
    check(commit_config == model_config(), $sformatf("COMMIT copies the shadow set: %h, expected %h",
                                                     commit_config, model_config()));
    read_byte('h0003, value);
    check(value[0] == 1'b1, "COMMIT_PENDING while the set is open");
    repeat (12) @(negedge clk);
    check(commits_taken == taken + 1, "set taken once");
    check(config_taken == model_config(), "taken set is the shadow set");
    read_byte('h0003, value);
    check(value[0] == 1'b0, "COMMIT_PENDING clears on the acknowledge");

    // Deferred commit: the second COMMIT waits, and its copy uses the shadow
    // values present when the first set is acknowledged
    commit_delay = 60;
    ring_write('h0011, '{8'd40});
    ring_write('h0004, '{8'h00});
    check(commit_config.out_delay == 7'd40, "first set copied");
    ring_write('h0011, '{8'd50});
    ring_write('h0004, '{8'h00});
    check(commit_config.out_delay == 7'd40, "second COMMIT deferred");
    ring_write('h0011, '{8'd70});
    ring_write('h0030, '{8'h9C});
    read_byte('h0003, value);
    check(value[0] == 1'b1, "COMMIT_PENDING while deferred");
    repeat (80) @(negedge clk);
    check(commit_config.out_delay == 7'd70 && commit_config.sched_base == 8'h9C,
          "deferred copy takes the shadow of that moment");
    repeat (80) @(negedge clk);
    check(config_taken == model_config(), "deferred set taken");
    read_byte('h0003, value);
    check(value[0] == 1'b0, "COMMIT_PENDING clears after the deferred set");
    commit_delay = 4;
  endtask

  task automatic test_table();
    bytes_t data;
    logic [7:0] value;
    logic [127:0] word;
    int taken;

    ring_write('h0100, '{8'h02, 8'hFF});
    data = {};
    for (int index = 0; index < 16; index++) begin
      data.push_back(8'($urandom));
      word[8*index +: 8] = data[index];
    end
    taken = tables_taken;
    ring_write('h0110, data);
    check(dut.table_open, "TABLE_BUSY while in flight");
    model_value['h0101] = 8'h00;
    check({table_colour, table_addr, table_data} == {2'd2, 8'hFF, word}, "launched word");
    check_range('h0101, 'h0101, "TABLE_ADDR steps and wraps");
    repeat (10) @(negedge clk);
    check(tables_taken == taken + 1, "word taken once");
    check(table_taken == {2'd2, 8'hFF, word}, "taken word");
    read_byte('h0003, value);
    check(value[1] == 1'b0, "TABLE_BUSY clears on the acknowledge");

    // Overrun: a launch while the word is in flight is dropped
    table_delay = 40;
    ring_write('h011F, '{8'h11});
    model_value['h0101] = model_value['h0101] + 8'd1;
    ring_write('h011F, '{8'h22});
    model_value['h0101] = model_value['h0101] + 8'd1;
    check(table_data[127:120] == 8'h11, "overrun launch dropped");
    read_byte('h0002, value);
    check(value == 8'h40, $sformatf("TABLE_OVERRUN set, STATUS %02h", value));
    repeat (60) @(negedge clk);
    check(tables_taken == taken + 2, "only the first of the two taken");
    check_range('h0101, 'h0101, "TABLE_ADDR steps on every launch write");
    ring_write('h0002, '{8'h40});
    read_byte('h0002, value);
    check(value == 8'h00, "TABLE_OVERRUN cleared");
    table_delay = 4;

    // Select 3 launches nothing
    ring_write('h0100, '{8'h03});
    taken = tables_taken;
    ring_write('h011F, '{8'h33});
    model_value['h0101] = model_value['h0101] + 8'd1;
    repeat (10) @(negedge clk);
    check(tables_taken == taken, "select 3 launches nothing");
    read_byte('h0002, value);
    check(value == 8'h00, "select 3 sets no overrun");
  endtask

  task automatic test_status();
    logic [7:0] value;
    bytes_t packet;

    // Each event sets its own bit
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      @(negedge clk);
      if (bit_index < 3) begin
        core_event_toggle[bit_index] = ~core_event_toggle[bit_index];
      end else begin
        pix_event_toggle[bit_index - 3] = ~pix_event_toggle[bit_index - 3];
      end
      repeat (5) @(negedge clk);
      read_byte('h0002, value);
      check(value == 8'(1 << bit_index), $sformatf("event %0d sets STATUS %02h", bit_index, value));
      ring_write('h0002, '{8'(1 << bit_index)});
      read_byte('h0002, value);
      check(value == 8'h00, $sformatf("event %0d cleared", bit_index));
    end

    // An event and its clearing write in one cycle leave the bit set. The
    // toggle is flipped two cycles ahead of the data byte for the
    // synchronizer.
    packet = header(8'd0, 8'h01, 'h0002);
    packet.push_back(8'h08);
    received = {};
    fork
      drive(packet);
      begin
        repeat (3) @(negedge clk);
        pix_event_toggle[0] = ~pix_event_toggle[0];
        repeat (2) @(negedge clk);
        #1;
        check(dut.status_set[3] && dut.status_clear[3], "event meets the clearing write");
      end
    join
    repeat (3) @(negedge clk);
    read_byte('h0002, value);
    check(value == 8'h08, $sformatf("bit stays set, STATUS %02h", value));
    ring_write('h0002, '{8'h08});
  endtask

  task automatic test_reset();
    bytes_t packet;
    bytes_t reply;
    logic [7:0] value;
    int taken;

    // Ring reset in mid-packet: nothing leaves while in reset, and the rest
    // of the packet is ignored whole
    packet = header(8'd0, 8'h01, 'h0030);
    repeat (12) packet.push_back(8'h5A);
    received = {};
    fork
      drive(packet);
      begin
        repeat (6) @(negedge clk);
        rst_ring_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_ring_n = 1'b1;
      end
      begin
        repeat (7) @(posedge clk);
        repeat (4) begin
          @(posedge clk);
          check(!ring_out_valid, "no output during the ring reset");
        end
      end
    join
    repeat (3) @(negedge clk);
    check(received.size() == 1 && received[0].size() < 8, "only the bytes original the reset leave");
    reset_model();
    check_range('h0010, 'h0047, "defaults after ring reset");
    read_byte('h0003, value);
    check(value == 8'h00, $sformatf("BUSY after ring reset %02h", value));

    // A packet whose first byte comes in the first cycle after the reset
    received = {};
    @(negedge clk);
    rst_ring_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_ring_n = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_data = 8'd0;
    packet = header(8'd0, 8'h01, 'h0030);
    packet.push_back(8'h77);
    packet = packet[1:$];
    drive(packet);
    repeat (3) @(negedge clk);
    model_value['h0030] = 8'h77;
    check(received.size() == 1, "packet right after the reset accepted");
    check_range('h0030, 'h0030, "write right after the reset");

    // A pixel reset while a set is open: the set is sent again and taken
    // after the reset
    commit_delay = 30;
    ring_write('h0011, '{8'd99});
    ring_write('h0004, '{8'h00});
    taken = commits_taken;
    repeat (4) @(negedge clk);
    rst_pix_n = 1'b0;
    commit_ack_toggle = 1'b0;
    repeat (4) @(negedge clk);
    rst_pix_n = 1'b1;
    commit_delay = 4;
    read_byte('h0003, value);
    check(value[0] == 1'b1, "COMMIT_PENDING kept through a pixel reset");
    repeat (40) @(negedge clk);
    check(commits_taken == taken + 1 && config_taken.out_delay == 7'd99, "set taken after the pixel reset");
    read_byte('h0003, value);
    check(value[0] == 1'b0, "COMMIT_PENDING clears after the pixel reset");

    // Events in a reset are lost
    @(negedge clk);
    rst_core_n = 1'b0;
    table_ack_toggle = 1'b0;
    core_event_toggle[1] = ~core_event_toggle[1];
    repeat (6) @(negedge clk);
    rst_core_n = 1'b1;
    repeat (4) @(negedge clk);
    read_byte('h0002, value);
    check(value == 8'h00, $sformatf("event in a core reset lost, STATUS %02h", value));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    build_model();
    reset_model();
    repeat (4) @(negedge clk);
    rst_ring_n = 1'b1;
    rst_pix_n  = 1'b1;
    rst_core_n = 1'b1;
    repeat (20) @(negedge clk);

    test_reset_values();
    test_write_read();
    test_hops();
    test_error();
    test_commit();
    test_table();
    test_status();
    test_reset();

    $display("ring node: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
