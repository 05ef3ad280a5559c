// ----------------------------------------------------------------------------
// tb_ring_master.sv  Register ring driver and node checker
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_ring_master
  import tb_pkg::*;
(
  input  logic       ring_clk,
  input  logic       rst_ring_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  // ==========================================================================
  // Packet requests
  // ==========================================================================

  typedef struct {
    byte hop;
    byte command;
    int  address;
    int  count;
    byte data[];
    int  packet;
  } request_t;

  typedef struct {
    bit  valid;
    byte data;
    int  packet;
    int  position;
    int  length;
    byte hop;
    byte command;
    int  address;
  } ring_byte_t;

  request_t   requests[$];
  request_t   sending;
  bit         busy_sending;
  int         send_position;
  ring_byte_t last_driven;

  int next_packet;
  int open_packets;
  int done_through;
  int errors;
  int block_pixels;

  byte response[64][24];
  bit  complete[64];
  real last_byte_ns[64];

  // Register model of the node
  byte shadow[int];
  bit  known[int];

  // Ring reset tracking
  int  edges_out_of_reset;
  int  edges_in_reset;
  bit  armed;
  bit  started;
  bit  skipping;
  bit  packet_broken;
  bit  trace;

  initial begin
    ring_in_valid      = 1'b0;
    ring_in_data       = 8'h00;
    busy_sending       = 1'b0;
    send_position      = 0;
    next_packet        = 0;
    open_packets       = 0;
    done_through       = -1;
    errors             = 0;
    block_pixels       = 8;
    edges_out_of_reset = 0;
    edges_in_reset     = 0;
    armed              = 1'b0;
    started            = 1'b0;
    skipping           = 1'b0;
    packet_broken      = 1'b0;
    trace              = $test$plusargs("trace_ring");
    last_driven        = '{valid: 1'b0, data: 8'h00, packet: -1, position: 0, length: 0,
                           hop: 8'h00, command: 8'h00, address: 0};
    for (int slot = 0; slot < 64; slot++) begin
      complete[slot] = 1'b0;
    end
    reset_model();
  end

  function automatic void report(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ring: %s", $time, text);
    end
  endfunction

  function automatic void reset_model();
    for (int address = 0; address < 'h0120; address++) begin
      if (is_register(address)) begin
        shadow[address] = reset_value(address, block_pixels);
        known[address]  = 1'b1;
      end
    end
  endfunction

  // ==========================================================================
  // Reset count in the ring domain
  // ==========================================================================

  // The node takes a fall at its next edge and is in reset from the second (Specification, Resets)
  always @(posedge ring_clk) begin
    if (!rst_ring_n) begin
      if (edges_in_reset < 1000) edges_in_reset++;
      if (edges_in_reset == 2) reset_model();
      edges_out_of_reset = 0;
      armed = 1'b1;
    end else begin
      edges_in_reset = 0;
      if (edges_out_of_reset < 1000) edges_out_of_reset++;
      if (edges_out_of_reset >= 3) started = 1'b1;
    end
  end

  // ==========================================================================
  // Node model and output check
  // ==========================================================================

  always @(negedge ring_clk) begin
    ring_byte_t entry;
    bit         expect_valid;
    byte        expect_data;
    byte        care;
    bit         execute;
    bit         in_reset;
    bit         entering;
    int         address;
    int         slot;

    // What the node does with the byte sampled at the last rising edge. At the first edge after the fall the node
    // still runs, or may already be idle. At the start of a run the second edge is allowed the same.
    entry        = last_driven;
    expect_valid = 1'b0;
    expect_data  = 8'h00;
    care         = 8'h00;
    in_reset     = !armed || edges_out_of_reset < 3;
    entering     = armed && (edges_in_reset == 1 || (!started && edges_in_reset == 2));
    if (in_reset && !entering) begin
      if (entry.valid) begin
        skipping      = 1'b1;
        packet_broken = 1'b1;
      end
    end else if (!entry.valid) begin
      skipping = 1'b0;
    end else if (skipping) begin
      packet_broken = 1'b1;
    end else begin
      execute      = entry.hop == 0 && !entry.command[7];
      expect_valid = 1'b1;
      care         = 8'hFF;
      address      = entry.address + entry.position - 4;
      case (entry.position)
        0: expect_data = (entry.data == 0) ? 8'h00 : entry.data - 8'd1;
        1: expect_data = execute ? (entry.data | CMD_DONE) : entry.data;
        2, 3: expect_data = entry.data;
        default: begin
          expect_data = entry.data;

          // Each data byte on its own; a read of no register returns 0x00 (Interface Specification, Packets)
          if (execute && entry.command[1:0] == 2'd2) begin
            if (!is_register(address)) begin
              expect_data = 8'h00;
            end else if (known[address] && address != REG_STATUS && address != REG_BUSY) begin
              expect_data = shadow[address] & field_mask(address);
            end else begin
              care = 8'h00;
            end
          end
          if (execute && entry.command[1:0] == 2'd1) begin
            apply_write(address, entry.data);
          end
        end
      endcase
    end
    if (entering && entry.valid) begin
      skipping      = 1'b1;
      packet_broken = 1'b1;
    end

    // Node output, one cycle after the byte went in (Interface Specification, Packets; Reset and packet boundaries)
    if (entering && (ring_out_valid === 1'b0 || !started)) begin
      // Idle early, or not yet reset after power-up
    end else if (armed && in_reset && !entering && ring_out_valid !== 1'b0) begin
      report($sformatf("ring_out_valid is not low while the ring domain is in reset (edge %0d %s)",
                       (edges_in_reset == 0) ? edges_out_of_reset : edges_in_reset,
                       (edges_in_reset == 0) ? "after the rise" : "after the fall"));
    end else if (armed && ring_out_valid !== expect_valid) begin
      report($sformatf("ring_out_valid is %b, expected %b (packet %0d byte %0d)", ring_out_valid,
                       expect_valid, entry.packet, entry.position));
    end else if (armed && expect_valid && ((ring_out_data ^ expect_data) & care) != 0) begin
      report($sformatf("packet %0d byte %0d is %02h, expected %02h (hop %0d cmd %02h addr %04h)", entry.packet,
                       entry.position, ring_out_data, expect_data, entry.hop, entry.command, entry.address));
    end

    if (trace && (ring_out_valid || entry.valid)) begin
      $display("%0t ring: packet %0d byte %0d in %02h out %b %02h", $realtime, entry.packet, entry.position, entry.data,
               ring_out_valid, ring_out_data);
    end

    // Response of the packet
    if (entry.packet >= 0) begin
      slot = entry.packet % 64;
      if (entry.position < 24) begin
        response[slot][entry.position] = ring_out_data;
      end
      if (entry.position == entry.length - 1) begin
        complete[slot] = !packet_broken;
        packet_broken  = 1'b0;
        done_through   = entry.packet;
        open_packets--;
      end
    end

    // Next byte, away from the sampling edge; one idle cycle between packets
    last_driven = '{valid: 1'b0, data: 8'h00, packet: -1, position: 0, length: 0,
                    hop: 8'h00, command: 8'h00, address: 0};
    if (!busy_sending && requests.size() > 0) begin
      sending       = requests.pop_front();
      busy_sending  = 1'b1;
      send_position = 0;
    end
    if (busy_sending) begin
      if (send_position < sending.count + 4) begin
        last_driven.valid    = 1'b1;
        last_driven.packet   = sending.packet;
        last_driven.position = send_position;
        last_driven.length   = sending.count + 4;
        last_driven.hop      = sending.hop;
        last_driven.command  = sending.command;
        last_driven.address  = sending.address;
        case (send_position)
          0:       last_driven.data = sending.hop;
          1:       last_driven.data = sending.command;
          2:       last_driven.data = byte'(sending.address >> 8);
          3:       last_driven.data = byte'(sending.address);
          default: last_driven.data = sending.data[send_position - 4];
        endcase
        if (send_position == sending.count + 3) last_byte_ns[sending.packet % 64] = $realtime;
        send_position++;
      end else begin
        busy_sending = 1'b0;
      end
    end
    ring_in_valid = last_driven.valid;
    ring_in_data  = last_driven.data;
  end

  function automatic void apply_write(int address, byte data);
    if (is_storage(address)) begin
      shadow[address] = data & field_mask(address);
      known[address]  = 1'b1;
    end
    // Every write of TABLE_DATA byte 15 moves TABLE_ADDR on, also when its launch is dropped (Interface Specification,
    // Register map)
    if (address == REG_TABLE_DATA + 15) begin
      shadow[REG_TABLE_ADDR] = shadow[REG_TABLE_ADDR] + 8'd1;
    end
  endfunction

  // ==========================================================================
  // Packet tasks
  // ==========================================================================

  function automatic int send(input byte hop, input byte command, input int address, input byte data[]);
    request_t request;
    request.hop     = hop;
    request.command = command;
    request.address = address;
    request.count   = data.size();
    request.packet  = next_packet;
    request.data    = data;
    requests.push_back(request);
    complete[next_packet % 64] = 1'b0;
    next_packet++;
    open_packets++;
    return request.packet;
  endfunction

  task automatic wait_packet(input int packet);
    wait (done_through >= packet);
  endtask

  task automatic flush();
    wait (open_packets == 0);
  endtask

  // Posted write
  function automatic void write(input int address, input byte data[]);
    void'(send(8'd0, CMD_WRITE, address, data));
  endfunction

  function automatic void write8(input int address, input int value);
    byte data[];
    data = new[1];
    data[0] = byte'(value);
    write(address, data);
  endfunction

  function automatic void write_bytes(input int address, input int value, input int count);
    byte data[];
    data = new[count];
    for (int index = 0; index < count; index++) begin
      data[index] = byte'(value >> (8 * index));
    end
    write(address, data);
  endfunction

  // Blocking read; ok is 0 when a reset cut the packet
  task automatic read(input int address, input int count, output byte data[], output bit ok);
    byte dummy[];
    int  packet;
    dummy = new[count];
    for (int index = 0; index < count; index++) begin
      dummy[index] = 8'h00;
    end
    packet = send(8'd0, CMD_READ, address, dummy);
    wait_packet(packet);
    data = new[count];
    for (int index = 0; index < count; index++) begin
      data[index] = response[packet % 64][4 + index];
    end
    ok = complete[packet % 64];
  endtask

  task automatic read8(input int address, output int value);
    byte data[];
    bit  ok;
    read(address, 1, data, ok);
    if (!ok) report($sformatf("read of %04h was cut by a reset", address));
    value = int'(data[0]) & 'hFF;
  endtask

  // Response bytes of a packet that has passed
  function automatic byte response_byte(int packet, int position);
    return response[packet % 64][position];
  endfunction

  function automatic bit packet_complete(int packet);
    return complete[packet % 64];
  endfunction

  // Time at which the last byte of a packet was driven; the node samples it half a ring period later
  function automatic real last_byte_time(int packet);
    return last_byte_ns[packet % 64];
  endfunction

endmodule
