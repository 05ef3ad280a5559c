// ----------------------------------------------------------------------------
// rtc_ring_node.sv  Register ring node and register file
// ----------------------------------------------------------------------------

module rtc_ring_node
  import rtc_pkg::*;
#(
  parameter int BLOCK_PIXELS = 8
) (
  input  logic           clk,
  input  logic           test_en,
  input  logic           rst_ring_n,
  input  logic           rst_pix_n,
  input  logic           rst_core_n,

  input  logic           ring_in_valid,
  input  logic [7:0]     ring_in_data,
  output logic           ring_out_valid,
  output logic [7:0]     ring_out_data,

  output config_t        commit_config,
  output logic           commit_req_toggle,
  input  logic           commit_ack_toggle,

  output logic [1:0]     table_colour,
  output logic [7:0]     table_addr,
  output logic [127:0]   table_data,
  output logic           table_req_toggle,
  input  logic           table_ack_toggle,

  input  logic [2:0]     core_event_toggle,
  input  logic [2:0]     pix_event_toggle
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [2:0]  BYTE_HOP     = 3'd0;
  localparam logic [2:0]  BYTE_CMD     = 3'd1;
  localparam logic [2:0]  BYTE_ADDR_HI = 3'd2;
  localparam logic [2:0]  BYTE_ADDR_LO = 3'd3;
  localparam logic [2:0]  BYTE_DATA    = 3'd4;

  localparam logic [1:0]  OP_WRITE     = 2'd1;
  localparam logic [1:0]  OP_READ      = 2'd2;

  localparam logic [15:0] ADDR_ID      = 16'h0000;
  localparam logic [15:0] ADDR_VERSION = 16'h0001;
  localparam logic [15:0] ADDR_STATUS  = 16'h0002;
  localparam logic [15:0] ADDR_BUSY    = 16'h0003;
  localparam logic [15:0] ADDR_COMMIT  = 16'h0004;
  localparam logic [15:0] ADDR_BLOCK   = 16'h0016;
  localparam logic [15:0] ADDR_SELECT  = 16'h0100;
  localparam logic [15:0] ADDR_TABLE   = 16'h0101;
  localparam logic [15:0] ADDR_LAUNCH  = 16'h011F;
  localparam logic [11:0] PAGE_DATA    = 12'h011;

  localparam logic [7:0]  BLOCK_ID     = 8'h57;
  localparam logic [7:0]  VERSION      = 8'h01;

  // Shadow set as seen on the ring, from 0x0010 to 0x0047
  localparam logic [15:0] SHADOW_FIRST = 16'h0010;
  localparam int          SHADOW_BYTES = 56;

  typedef logic [SHADOW_BYTES-1:0][7:0] image_t;

  function automatic image_t config_image(config_t value);
    image_t image;
    image              = '0;
    image[0]           = {6'd0, value.refresh_90, value.enable};
    image[1]           = {1'b0, value.out_delay};
    image[3:2]         = 16'(value.width);
    image[5:4]         = 16'(value.height);
    image[11:8]        = 32'(value.u0);
    image[15:12]       = 32'(value.v0);
    image[18:16]       = 24'(value.step_a);
    image[22:20]       = 24'(value.step_b);
    image[26:24]       = 24'(value.step_c);
    image[30:28]       = 24'(value.step_d);
    image[32]          = value.sched_base;
    image[35:34]       = value.sched_slope;
    image[51:48]       = {value.state_base0, 4'd0};
    image[55:52]       = {value.state_base1, 4'd0};
    return image;
  endfunction

  localparam image_t SHADOW_MASK  = config_image('1);
  localparam image_t SHADOW_RESET = config_image(CONFIG_DEFAULT);

  function automatic logic [63:0] present_bytes(image_t mask);
    present_bytes = '0;
    for (int index = 0; index < SHADOW_BYTES; index++) begin
      present_bytes[index] = mask[index] != 8'd0;
    end
  endfunction

  localparam logic [63:0] SHADOW_PRESENT = present_bytes(SHADOW_MASK);

  function automatic int lowest_bit(logic [7:0] mask);
    lowest_bit = 0;
    for (int index = 7; index >= 0; index--) begin
      if (mask[index]) begin
        lowest_bit = index;
      end
    end
  endfunction

  function automatic int count_bits(logic [7:0] mask);
    count_bits = 0;
    for (int index = 0; index < 8; index++) begin
      count_bits = count_bits + int'(mask[index]);
    end
  endfunction

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic                    cross_rst_n;

  logic                    valid_last;
  logic                    packet_active;
  logic                    accept;
  logic                    packet_start;
  logic                    packet_clk;
  logic [2:0]              byte_index;
  logic [2:0]              next_index_q;
  logic                    hop_zero_q;
  logic                    execute_q;
  logic [1:0]              operation_q;
  logic [15:0]             address_q;
  logic [7:0]              forward_data;

  logic                    data_write;
  logic                    data_access;
  logic [7:0]              read_data;
  logic                    register_hit;
  logic                    read_only_hit;
  logic                    ring_error;
  logic                    shadow_hit;
  logic [15:0]             shadow_offset;
  image_t                  shadow;
  config_t                 shadow_config;
  logic [27:0]             shadow_base0;
  logic [27:0]             shadow_base1;

  logic                    commit_write;
  logic                    commit_wait_q;
  logic                    commit_send_q;
  logic                    commit_busy_q;
  logic                    commit_ack_seen;
  logic                    commit_open;
  logic                    commit_copy;
  logic                    commit_clk;

  logic                    select_clk;
  logic                    table_address_clk;
  logic [1:0]              table_select_q;
  logic [7:0]              table_address_q;
  logic [15:0][7:0]        table_staged;
  logic                    launch_write;
  logic                    launch_request;
  logic                    launch;
  logic                    table_launch_q;
  logic                    table_ack_seen;
  logic                    table_open;
  logic                    table_held_clk;

  logic [5:0]              event_seen;
  logic [5:0]              event_last_q;
  logic [7:0]              status_set;
  logic [7:0]              status_clear;
  logic [7:0]              status_q;
  logic                    status_clk;

  // A pixel or core reset empties the other end of every crossing with the
  // ring, so this end restarts with it.
  assign cross_rst_n = rst_ring_n & rst_pix_n & rst_core_n;

  // ==========================================================================
  // Packet framing
  // ==========================================================================

  // No reset, so that a packet already running when the reset ends is seen
  // as running and is ignored until ring_in_valid falls.
  always_ff @(posedge clk) begin
    valid_last <= ring_in_valid;
  end

  assign packet_start = ring_in_valid & ~valid_last;
  assign accept       = ring_in_valid & (packet_start | packet_active) & rst_ring_n;
  assign byte_index   = packet_start ? BYTE_HOP : next_index_q;

  always_ff @(posedge clk) begin
    if (!rst_ring_n) begin
      packet_active  <= 1'b0;
      ring_out_valid <= 1'b0;
    end else begin
      packet_active  <= accept;
      ring_out_valid <= accept;
    end
  end

  // Packet state
  rtc_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_en),
    .gclk        (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    if (byte_index == BYTE_DATA) begin
      next_index_q <= BYTE_DATA;
    end else begin
      next_index_q <= byte_index + 3'd1;
    end

    if (byte_index == BYTE_HOP) begin
      hop_zero_q <= ring_in_data == 8'd0;
    end

    if (byte_index == BYTE_CMD) begin
      execute_q   <= hop_zero_q & ~ring_in_data[7];
      operation_q <= ring_in_data[1:0];
    end

    case (byte_index)
      BYTE_ADDR_HI: address_q[15:8] <= ring_in_data;
      BYTE_ADDR_LO: address_q[7:0]  <= ring_in_data;
      BYTE_DATA:    address_q       <= address_q + 16'd1;
      default:      address_q       <= address_q;
    endcase
  end

  // Forwarded byte
  always_comb begin
    forward_data = ring_in_data;
    case (byte_index)
      BYTE_HOP: begin
        if (ring_in_data != 8'd0) begin
          forward_data = ring_in_data - 8'd1;
        end
      end
      BYTE_CMD: begin
        if (hop_zero_q) begin
          forward_data[7] = 1'b1;
        end
      end
      BYTE_DATA: begin
        if (execute_q && operation_q == OP_READ) begin
          forward_data = read_data;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    ring_out_data <= forward_data;
  end

  assign data_access = accept & (byte_index == BYTE_DATA) & execute_q;
  assign data_write  = data_access & (operation_q == OP_WRITE);

  // ==========================================================================
  // Read data
  // ==========================================================================

  assign shadow_offset = address_q - SHADOW_FIRST;
  assign shadow_hit    = (address_q >= SHADOW_FIRST) && (shadow_offset < 16'(SHADOW_BYTES));

  always_comb begin
    read_data = 8'd0;
    if (address_q == ADDR_BLOCK) begin
      read_data = 8'(BLOCK_PIXELS);
    end else if (shadow_hit) begin
      read_data = shadow[shadow_offset[5:0]];
    end else if (address_q[15:4] == PAGE_DATA) begin
      read_data = table_staged[address_q[3:0]];
    end else begin
      case (address_q)
        ADDR_ID:      read_data = BLOCK_ID;
        ADDR_VERSION: read_data = VERSION;
        ADDR_STATUS:  read_data = status_q;
        ADDR_BUSY:    read_data = {6'd0, table_open, commit_busy_q};
        ADDR_SELECT:  read_data = {6'd0, table_select_q};
        ADDR_TABLE:   read_data = table_address_q;
        default:      read_data = 8'd0;
      endcase
    end
  end

  // ==========================================================================
  // Address check
  // ==========================================================================

  // A data byte for no register, or a write to a read-only one, sets
  // RING_ERROR. The CMD byte has left the node before the address is known.
  always_comb begin
    register_hit  = 1'b0;
    read_only_hit = 1'b0;
    if (address_q == ADDR_BLOCK) begin
      register_hit  = 1'b1;
      read_only_hit = 1'b1;
    end else if (shadow_hit) begin
      register_hit  = SHADOW_PRESENT[shadow_offset[5:0]];
    end else if (address_q[15:4] == PAGE_DATA) begin
      register_hit  = 1'b1;
    end else begin
      case (address_q)
        ADDR_ID, ADDR_VERSION, ADDR_BUSY: begin
          register_hit  = 1'b1;
          read_only_hit = 1'b1;
        end
        ADDR_STATUS, ADDR_COMMIT, ADDR_SELECT, ADDR_TABLE: begin
          register_hit  = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  assign ring_error = data_access & (((operation_q == OP_READ) & ~register_hit)
                                     | ((operation_q == OP_WRITE) & (~register_hit | read_only_hit)));

  // ==========================================================================
  // Shadow registers
  // ==========================================================================

  for (genvar index = 0; index < SHADOW_BYTES; index++) begin : g_shadow
    localparam logic [7:0] MASK = SHADOW_MASK[index];

    if (MASK == 8'd0) begin : g_unused
      assign shadow[index] = 8'd0;
    end else begin : g_byte
      localparam int LOW  = lowest_bit(MASK);
      localparam int BITS = count_bits(MASK);

      logic            byte_write;
      logic            byte_clk;
      logic [BITS-1:0] value_q;

      assign byte_write = data_write & shadow_hit & (shadow_offset[5:0] == 6'(index));

      rtc_clock_gate u_gate (
        .clk         (clk),
        .enable      (byte_write | ~rst_ring_n),
        .test_enable (test_en),
        .gclk        (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        if (!rst_ring_n) begin
          value_q <= SHADOW_RESET[index][LOW +: BITS];
        end else begin
          value_q <= ring_in_data[LOW +: BITS];
        end
      end

      assign shadow[index] = 8'(value_q) << LOW;
    end
  end

  // Shadow set as a configuration
  assign shadow_base0 = {shadow[51:49], shadow[48][7:4]};
  assign shadow_base1 = {shadow[55:53], shadow[52][7:4]};

  always_comb begin
    shadow_config.enable      = shadow[0][0];
    shadow_config.refresh_90  = shadow[0][1];
    shadow_config.out_delay   = shadow[1][6:0];
    shadow_config.width       = 12'(shadow[3:2]);
    shadow_config.height      = 12'(shadow[5:4]);
    shadow_config.u0          = 28'(shadow[11:8]);
    shadow_config.v0          = 28'(shadow[15:12]);
    shadow_config.step_a      = 20'(shadow[18:16]);
    shadow_config.step_b      = 20'(shadow[22:20]);
    shadow_config.step_c      = 20'(shadow[26:24]);
    shadow_config.step_d      = 20'(shadow[30:28]);
    shadow_config.sched_base  = shadow[32];
    shadow_config.sched_slope = shadow[35:34];
    shadow_config.state_base0 = shadow_base0;
    shadow_config.state_base1 = shadow_base1;
  end

  // ==========================================================================
  // Commit to the pixel domain
  // ==========================================================================

  assign commit_write = data_write & (address_q == ADDR_COMMIT);
  assign commit_open  = commit_send_q | (commit_req_toggle != commit_ack_seen);
  assign commit_copy  = commit_wait_q & ~commit_open & cross_rst_n;

  rtc_sync u_commit_ack_sync (
    .clk (clk),
    .d   (commit_ack_toggle),
    .q   (commit_ack_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst_ring_n) begin
      commit_wait_q <= 1'b0;
      commit_busy_q <= 1'b0;
    end else begin
      if (commit_write) begin
        commit_wait_q <= 1'b1;
      end else if (commit_copy) begin
        commit_wait_q <= 1'b0;
      end

      if (commit_write) begin
        commit_busy_q <= 1'b1;
      end else if (!commit_wait_q && !commit_open) begin
        commit_busy_q <= 1'b0;
      end
    end
  end

  // Every reset of either end sends the committed set again, so a set that
  // a pixel or core reset interrupted is still taken after it. The toggle
  // flips one cycle after the copy to keep the set settled ahead of it.
  always_ff @(posedge clk) begin
    if (!cross_rst_n) begin
      commit_send_q     <= 1'b1;
      commit_req_toggle <= 1'b0;
    end else if (commit_send_q && commit_req_toggle == commit_ack_seen) begin
      commit_send_q     <= 1'b0;
      commit_req_toggle <= ~commit_req_toggle;
    end else if (commit_copy) begin
      commit_send_q     <= 1'b1;
    end
  end

  // Committed set
  rtc_clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit_copy | ~rst_ring_n),
    .test_enable (test_en),
    .gclk        (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (!rst_ring_n) begin
      commit_config <= CONFIG_DEFAULT;
    end else begin
      commit_config <= shadow_config;
    end
  end

  // ==========================================================================
  // Table staging
  // ==========================================================================

  assign launch_write   = data_write & (address_q == ADDR_LAUNCH);
  assign launch_request = launch_write & (table_select_q != 2'd3) & cross_rst_n;
  assign launch         = launch_request & ~table_open;
  assign table_open     = table_launch_q | (table_req_toggle != table_ack_seen);

  // Colour select
  rtc_clock_gate u_select_gate (
    .clk         (clk),
    .enable      ((data_write & (address_q == ADDR_SELECT)) | ~rst_ring_n),
    .test_enable (test_en),
    .gclk        (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!rst_ring_n) begin
      table_select_q <= 2'd0;
    end else begin
      table_select_q <= ring_in_data[1:0];
    end
  end

  // Word address, stepped by every write of the last data byte
  rtc_clock_gate u_table_address_gate (
    .clk         (clk),
    .enable      ((data_write & (address_q == ADDR_TABLE)) | launch_write | ~rst_ring_n),
    .test_enable (test_en),
    .gclk        (table_address_clk)
  );

  always_ff @(posedge table_address_clk) begin
    if (!rst_ring_n) begin
      table_address_q <= 8'd0;
    end else if (launch_write) begin
      table_address_q <= table_address_q + 8'd1;
    end else begin
      table_address_q <= ring_in_data;
    end
  end

  // Staged word
  for (genvar index = 0; index < 16; index++) begin : g_staged
    logic       byte_clk;
    logic [7:0] value_q;

    rtc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((data_write & (address_q == {PAGE_DATA, 4'(index)})) | ~rst_ring_n),
      .test_enable (test_en),
      .gclk        (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      if (!rst_ring_n) begin
        value_q <= 8'd0;
      end else begin
        value_q <= ring_in_data;
      end
    end

    assign table_staged[index] = value_q;
  end

  // ==========================================================================
  // Table write to the core
  // ==========================================================================

  rtc_sync u_table_ack_sync (
    .clk (clk),
    .d   (table_ack_toggle),
    .q   (table_ack_seen)
  );

  // The toggle flips one cycle after the word is held, as for the commit
  always_ff @(posedge clk) begin
    if (!cross_rst_n) begin
      table_launch_q   <= 1'b0;
      table_req_toggle <= 1'b0;
    end else if (launch) begin
      table_launch_q   <= 1'b1;
    end else if (table_launch_q) begin
      table_launch_q   <= 1'b0;
      table_req_toggle <= ~table_req_toggle;
    end
  end

  // Held word
  rtc_clock_gate u_table_held_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (test_en),
    .gclk        (table_held_clk)
  );

  always_ff @(posedge table_held_clk) begin
    table_colour <= table_select_q;
    table_addr   <= table_address_q;
    table_data   <= {ring_in_data, table_staged[14:0]};
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  rtc_sync #(
    .WIDTH (6)
  ) u_event_sync (
    .clk (clk),
    .d   ({pix_event_toggle, core_event_toggle}),
    .q   (event_seen)
  );

  // Events are tracked through every reset without being flagged, so that
  // a source end that keeps or clears its toggle never raises a false one.
  always_ff @(posedge clk) begin
    event_last_q <= event_seen;
  end

  assign status_set   = {ring_error, launch_request & table_open, (event_seen ^ event_last_q) & {6{cross_rst_n}}};
  assign status_clear = (data_write && address_q == ADDR_STATUS) ? ring_in_data : 8'd0;

  rtc_clock_gate u_status_gate (
    .clk         (clk),
    .enable      ((|status_set) | (|status_clear) | ~rst_ring_n),
    .test_enable (test_en),
    .gclk        (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_ring_n) begin
      status_q <= 8'd0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
    end
  end

endmodule
