// ----------------------------------------------------------------------------
// tb_whewellite.sv  Self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_whewellite;

  import tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Ring period for table loads; the power run keeps the ring at its own
  // period throughout (+ring_fast_ps=20000), as power is judged at it
  int ring_fast_ps = 2000;

  wire core_clk;
  wire pix_120;
  wire pix_90;
  wire ring_clk;
  wire scan_clk;
  bit  clocks_started = 1'b0;

  tb_clock #(.PERIOD_PS(1000))  u_core_clock   (.start(clocks_started), .clock(core_clk));
  tb_clock #(.PERIOD_PS(3367))  u_pix120_clock (.start(clocks_started), .clock(pix_120));
  tb_clock #(.PERIOD_PS(4489))  u_pix90_clock  (.start(clocks_started), .clock(pix_90));
  tb_clock #(.PERIOD_PS(20000)) u_ring_clock   (.start(clocks_started), .clock(ring_clk));

  // scan_clk runs at its period. scan_mode is 0 except in the scan case of the switch run.
  tb_clock #(.PERIOD_PS(10000)) u_scan_clock   (.start(clocks_started), .clock(scan_clk));

  // ==========================================================================
  // Design and bench components
  // ==========================================================================

  logic rst_core_n = 1'b1;
  logic rst_pix_n  = 1'b1;
  logic rst_ring_n = 1'b1;

  // Resets fall before the first clock edge, so that every synchronizer sees them as an event
  initial begin
    #0.3;
    rst_core_n = 1'b0;
    rst_pix_n  = 1'b0;
    rst_ring_n = 1'b0;
  end

  logic         axi_arvalid, axi_arready, axi_rvalid, axi_rready, axi_rlast;
  logic [3:0]   axi_arid, axi_rid, axi_awid, axi_bid;
  logic [31:0]  axi_araddr, axi_awaddr;
  logic [7:0]   axi_arlen, axi_awlen;
  logic [2:0]   axi_arsize, axi_awsize;
  logic [1:0]   axi_arburst, axi_awburst, axi_rresp, axi_bresp;
  logic [127:0] axi_rdata, axi_wdata;
  logic         axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_wlast, axi_bvalid, axi_bready;
  logic [15:0]  axi_wstrb;

  logic         pixin_de, pixout_de, fs_vsync_in, fs_vsync_out;
  logic [47:0]  pixin_data, pixout_data;

  logic         ring_in_valid, ring_out_valid;
  logic [7:0]   ring_in_data, ring_out_data;

  logic         scan_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = 16'h0000;
  logic [15:0]  scan_out;

  whewellite_rtc dut (
    .core_clk       (core_clk),
    .pix_120        (pix_120),
    .pix_90         (pix_90),
    .ring_clk       (ring_clk),
    .scan_clk       (scan_clk),
    .rst_core_n     (rst_core_n),
    .rst_pix_n      (rst_pix_n),
    .rst_ring_n     (rst_ring_n),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (axi_rid),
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
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .pixin_de       (pixin_de),
    .pixin_data     (pixin_data),
    .pixout_de      (pixout_de),
    .pixout_data    (pixout_data),
    .fs_vsync_in    (fs_vsync_in),
    .fs_vsync_out   (fs_vsync_out),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  tb_axi_memory u_axi (
    .core_clk    (core_clk),
    .rst_core_n  (rst_core_n),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready)
  );

  tb_video u_video (
    .pix_120      (pix_120),
    .pix_90       (pix_90),
    .scan_clk     (scan_clk),
    .rst_core_n   (rst_core_n),
    .rst_pix_n    (rst_pix_n),
    .rst_ring_n   (rst_ring_n),
    .pixin_de     (pixin_de),
    .pixin_data   (pixin_data),
    .fs_vsync_in  (fs_vsync_in),
    .pixout_de    (pixout_de),
    .pixout_data  (pixout_data),
    .fs_vsync_out (fs_vsync_out)
  );

  tb_ring_master u_ring (
    .ring_clk       (ring_clk),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Core edges since rst_pix_n last rose
  int core_edges_after_pix = 0;

  always @(posedge core_clk) begin
    if (!rst_pix_n) core_edges_after_pix = 0;
    else if (core_edges_after_pix < 1000) core_edges_after_pix++;
  end

  // Output edges against the rising edges of pix_90, while a case runs at 90 Hz
  bit  watch_pix_90 = 1'b0;
  int  edges_on_pix_90 = 0;
  int  edges_off_pix_90 = 0;
  real worst_pix_90_ns = 0.0;

  // Output edges of a probe, counted against the rising edges of each pixel clock
  bit probing = 1'b0;
  int probe_edges = 0;
  int probe_on_pix_90 = 0;
  int probe_on_pix_120 = 0;
  int probe_on_scan = 0;

  always @(pixout_de) begin
    real offset;
    if (watch_pix_90) begin
      offset = $realtime - u_pix90_clock.last_edge;
      if (pix_90 === 1'b1 && offset < 0.5) edges_on_pix_90++;
      else edges_off_pix_90++;
      if (pix_90 === 1'b1 && offset > worst_pix_90_ns) worst_pix_90_ns = offset;
    end
    if (probing) begin
      probe_edges++;
      if (pix_90 === 1'b1 && $realtime - u_pix90_clock.last_edge < 0.5) probe_on_pix_90++;
      if (pix_120 === 1'b1 && $realtime - u_pix120_clock.last_edge < 0.5) probe_on_pix_120++;
      if (scan_clk === 1'b1 && $realtime - u_scan_clock.last_edge < 0.5) probe_on_scan++;
    end
  end

  // Edges of both pixel outputs against each pixel clock, while a case follows a refresh switch
  bit rate_watch = 1'b0;
  int rate_edges = 0;
  int rate_on_pix_120 = 0;
  int rate_on_pix_90 = 0;

  always @(pixout_de or fs_vsync_out) begin
    if (rate_watch) begin
      rate_edges++;
      if (pix_120 === 1'b1 && $realtime - u_pix120_clock.last_edge < 0.5) rate_on_pix_120++;
      if (pix_90 === 1'b1 && $realtime - u_pix90_clock.last_edge < 0.5) rate_on_pix_90++;
    end
  end

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name;
  string       case_folder;
  int unsigned seed;
  int unsigned random_state;
  int          errors;
  int          frame_count;
  int          block_pixels;

  frame_config_t plan[MAX_FRAMES];

  int          info_width[MAX_FRAMES];
  int          info_height[MAX_FRAMES];
  int          info_delay[MAX_FRAMES];
  int          info_enable[MAX_FRAMES];
  int          info_refresh[MAX_FRAMES];
  int          info_use_state[MAX_FRAMES];
  int unsigned info_write_base[MAX_FRAMES];
  int unsigned info_read_base[MAX_FRAMES];
  bit          frame_is_mixed[MAX_FRAMES];
  bit          frame_by_cell[MAX_FRAMES];

  logic [127:0] table_main[TABLE_WORDS];
  logic [127:0] table_alt[TABLE_WORDS];
  bit           has_alt;

  int line_gap;

  initial begin
    errors       = 0;
    frame_count  = 0;
    block_pixels = 8;
    has_alt      = 1'b0;
    line_gap     = 16;
    seed         = 1;
    for (int frame = 0; frame < MAX_FRAMES; frame++) begin
      frame_is_mixed[frame] = 1'b0;
      frame_by_cell[frame]  = 1'b0;
    end
  end

  function automatic void report(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t bench: %s", $time, text);
    end
  endfunction

  function automatic int total_errors();
    return errors + u_video.errors + u_axi.errors + u_ring.errors;
  endfunction

  function automatic int unsigned draw();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  // ==========================================================================
  // Case data
  // ==========================================================================

  function automatic bit readable(string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      report($sformatf("cannot open %s (run model/gen_cases.py)", path));
      return 1'b0;
    end
    $fclose(file);
    return 1'b1;
  endfunction

  function automatic void load_case();
    logic [31:0] values[8];
    string       path;
    int          file;
    case_folder = {"tests/cases/", test_name};
    path = {case_folder, "/case_info.hex"};
    if (!readable(path)) return;
    $readmemh(path, values, 0, 1);
    frame_count  = values[0];
    block_pixels = values[1];
    u_ring.block_pixels = block_pixels;
    if (frame_count < 1 || frame_count > MAX_FRAMES) begin
      report($sformatf("case %s lists %0d frames", test_name, frame_count));
      frame_count = 0;
    end
    for (int frame = 0; frame < frame_count; frame++) begin
      path = $sformatf("%s/frame_%0d_info.hex", case_folder, frame);
      if (!readable(path)) continue;
      $readmemh(path, values, 0, 7);
      info_width[frame]      = values[0];
      info_height[frame]     = values[1];
      info_delay[frame]      = values[2];
      info_enable[frame]     = values[3];
      info_refresh[frame]    = values[4];
      info_use_state[frame]  = values[5];
      info_write_base[frame] = values[6];
      info_read_base[frame]  = values[7];

      // The case and the bench's own plan agree
      if (info_width[frame] != plan[frame].width || info_height[frame] != plan[frame].height
          || info_delay[frame] != plan[frame].out_delay || info_enable[frame] != plan[frame].enable
          || info_refresh[frame] != plan[frame].refresh_90
          || (info_enable[frame] != 0 && info_write_base[frame] != plan[frame].state_base0
              && info_write_base[frame] != plan[frame].state_base1)) begin
        report($sformatf("frame %0d of case %s differs from the bench's plan", frame, test_name));
      end

      u_video.load_frame(case_folder, frame, info_width[frame], info_height[frame], frame_is_mixed[frame],
                         frame_by_cell[frame]);
      if (info_enable[frame] != 0) begin
        u_axi.load_frame(case_folder, frame, info_width[frame] * info_height[frame] / 16);
      end
    end
    path = {case_folder, "/tables.hex"};
    if (readable(path)) $readmemh(path, table_main);
    path = {case_folder, "/tables_alt.hex"};
    has_alt = 1'b0;
    file = $fopen(path, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh(path, table_alt);
      has_alt = 1'b1;
    end
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic bit near_edge(real now);
    real margin;
    margin = 0.002;
    return (now - u_core_clock.last_edge < margin) || (u_core_clock.next_edge - now < margin)
        || (now - u_pix120_clock.last_edge < margin) || (u_pix120_clock.next_edge - now < margin)
        || (now - u_pix90_clock.last_edge < margin) || (u_pix90_clock.next_edge - now < margin)
        || (now - u_ring_clock.last_edge < margin) || (u_ring_clock.next_edge - now < margin);
  endfunction

  // Resets change only between clock edges, so that every domain sees one order
  task automatic step_off_edges();
    while (near_edge($realtime)) #0.003;
  endtask

  // Reset pulse of the given inputs: 1 core, 2 pixel, 4 ring
  real reset_fall_ns = 0.0;

  task automatic pulse_reset(input int which, input real length_ns);
    step_off_edges();
    reset_fall_ns = $realtime;
    if ($test$plusargs("trace")) $display("%0t bench: reset %0d for %0.1f ns", $realtime, which, length_ns);
    if (which & 1) rst_core_n = 1'b0;
    if (which & 2) rst_pix_n  = 1'b0;
    if (which & 4) rst_ring_n = 1'b0;
    #(length_ns);
    step_off_edges();
    if (which & 1) rst_core_n = 1'b1;
    if (which & 2) rst_pix_n  = 1'b1;
    if (which & 4) rst_ring_n = 1'b1;
  endtask

  // Shortest reset of the specification (Resets): three ring periods
  localparam real RESET_MIN_NS = 60.0;

  // Two pulses of the shortest length, the second starting one ring period after the first, so that they overlap
  // for all but one ring period
  task automatic staggered_reset(input int first, input int second);
    real period_ns;
    period_ns = u_ring_clock.period_ps / 1000.0;
    step_off_edges();
    if ($test$plusargs("trace")) $display("%0t bench: reset %0d, then %0d", $realtime, first, second);
    if (first & 1) rst_core_n = 1'b0;
    if (first & 2) rst_pix_n  = 1'b0;
    if (first & 4) rst_ring_n = 1'b0;
    #(period_ns);
    step_off_edges();
    if (second & 1) rst_core_n = 1'b0;
    if (second & 2) rst_pix_n  = 1'b0;
    if (second & 4) rst_ring_n = 1'b0;
    #(RESET_MIN_NS - period_ns);
    step_off_edges();
    if (first & 1) rst_core_n = 1'b1;
    if (first & 2) rst_pix_n  = 1'b1;
    if (first & 4) rst_ring_n = 1'b1;
    #(period_ns);
    step_off_edges();
    if (second & 1) rst_core_n = 1'b1;
    if (second & 2) rst_pix_n  = 1'b1;
    if (second & 4) rst_ring_n = 1'b1;
  endtask

  task automatic wait_out_of_reset();
    wait (u_video.edges_out_of_reset >= 3 && u_ring.edges_out_of_reset >= 3 && u_axi.edges_out_of_reset >= 3);
  endtask

  task automatic power_on_reset();
    #100;
    step_off_edges();
    rst_core_n = 1'b1;
    rst_pix_n  = 1'b1;
    rst_ring_n = 1'b1;
    wait_out_of_reset();
  endtask

  // ==========================================================================
  // Ring and frame steps
  // ==========================================================================

  task automatic do_read(input int address, output int value);
    u_ring.read8(address, value);
  endtask

  task automatic do_program(input frame_config_t settings);
    byte data[];
    data = new[6];
    data[0] = byte'(settings.enable | (settings.refresh_90 << 1));
    data[1] = byte'(settings.out_delay);
    data[2] = byte'(settings.width);
    data[3] = byte'(settings.width >> 8);
    data[4] = byte'(settings.height);
    data[5] = byte'(settings.height >> 8);
    u_ring.write(REG_CONTROL, data);
    data = new[11];
    for (int index = 0; index < 4; index++) begin
      data[index]     = byte'(settings.u0 >> (8 * index));
      data[4 + index] = byte'(settings.v0 >> (8 * index));
    end
    for (int index = 0; index < 3; index++) begin
      data[8 + index] = byte'(settings.a >> (8 * index));
    end
    u_ring.write(REG_U0, data);
    u_ring.write_bytes(REG_B, settings.b, 3);
    u_ring.write_bytes(REG_C, settings.c, 3);
    u_ring.write_bytes(REG_D, settings.d, 3);
    u_ring.write8(REG_SCHED_BASE, settings.sched_base);
    u_ring.write_bytes(REG_SCHED_SLOPE, settings.sched_slope, 2);
    data = new[8];
    for (int index = 0; index < 4; index++) begin
      data[index]     = byte'(settings.state_base0 >> (8 * index));
      data[4 + index] = byte'(settings.state_base1 >> (8 * index));
    end
    u_ring.write(REG_STATE_BASE0, data);
  endtask

  // BUSY.COMMIT_PENDING clears once the pixel domain has taken the set (Interface Specification, COMMIT)
  task automatic do_wait_commit();
    int busy;
    busy = 1;
    for (int poll = 0; poll < 400 && (busy & 1) != 0; poll++) begin
      do_read(REG_BUSY, busy);
    end
    if ((busy & 1) != 0) report("BUSY.COMMIT_PENDING never cleared");
  endtask

  task automatic do_pending();
    int busy;
    do_read(REG_BUSY, busy);

    // A committed set waits for the point between frames (Specification, Between frames)
    if ((busy & 1) != 1) report($sformatf("BUSY is %02h in mid-frame after COMMIT, expected COMMIT_PENDING", busy));
  endtask

  task automatic do_tables_idle();
    int busy;
    busy = 2;
    for (int poll = 0; poll < 400 && (busy & 2) != 0; poll++) begin
      do_read(REG_BUSY, busy);
    end
    if ((busy & 2) != 0) report("BUSY.TABLE_BUSY never cleared");
  endtask

  task automatic do_word(input int colour, input int address, input logic [127:0] word);
    byte data[];
    data = new[16];
    for (int index = 0; index < 16; index++) begin
      data[index] = byte'(word >> (8 * index));
    end
    u_ring.write8(REG_TABLE_SELECT, colour);
    u_ring.write8(REG_TABLE_ADDR, address);
    u_ring.write(REG_TABLE_DATA, data);
  endtask

  // Whole table set, 768 packets of 16 data bytes
  task automatic do_tables();
    byte data[];
    data = new[16];
    for (int colour = 0; colour < 3; colour++) begin
      u_ring.write8(REG_TABLE_SELECT, colour);
      u_ring.write8(REG_TABLE_ADDR, 0);
      for (int address = 0; address < 256; address++) begin
        for (int index = 0; index < 16; index++) begin
          data[index] = byte'(table_main[256 * colour + address] >> (8 * index));
        end
        u_ring.write(REG_TABLE_DATA, data);
        wait (u_ring.requests.size() < 8);
      end
    end
    u_ring.flush();
    do_tables_idle();
  endtask

  // Words of the diagonal cells {i, i}, which a frame without state reads
  task automatic do_diagonal(input bit alternative);
    for (int colour = 0; colour < 3; colour++) begin
      for (int diagonal = 0; diagonal < 16; diagonal++) begin
        do_word(colour, 17 * diagonal, alternative ? table_alt[256 * colour + 17 * diagonal]
                                                  : table_main[256 * colour + 17 * diagonal]);
      end
    end
  endtask

  task automatic do_status(input int expected, input string when);
    int status;
    do_read(REG_STATUS, status);

    // STATUS flags of the scenario (Interface Specification, Status)
    if (status != expected) report($sformatf("STATUS is %02h %s, expected %02h", status, when, expected));
  endtask

  task automatic do_span(input int address, input int count);
    byte data[];
    bit  ok;
    u_ring.read(address, count, data, ok);
    if (!ok) report($sformatf("read of %04h was cut", address));
  endtask

  task automatic do_raw(input byte hop, input byte command, input int address, input int count, input byte fill);
    byte data[];
    int  packet;
    data = new[count];
    for (int index = 0; index < count; index++) data[index] = fill + byte'(index);
    packet = u_ring.send(hop, command, address, data);
    u_ring.wait_packet(packet);
  endtask

  task automatic do_frame(input int frame, input frame_timing_t timing, input int delay, input int stray_vsync_line,
                          input bit truncatable);
    u_video.wait_sent();
    u_axi.begin_frame(frame, info_enable[frame] != 0, info_use_state[frame] != 0, info_read_base[frame],
                      info_write_base[frame], info_width[frame] * info_height[frame], truncatable);
    u_video.queue_frame(frame, timing, delay, stray_vsync_line);
  endtask

  // ==========================================================================
  // Step server
  // ==========================================================================

  // The scenarios call these steps from many places, so one process runs them to keep the build small
  localparam int STEP_READ      = 0;
  localparam int STEP_PROGRAM   = 1;
  localparam int STEP_CONFIGURE = 2;
  localparam int STEP_COMMIT    = 3;
  localparam int STEP_WAIT      = 4;
  localparam int STEP_PENDING   = 5;
  localparam int STEP_TABLES    = 6;
  localparam int STEP_IDLE      = 7;
  localparam int STEP_WORD      = 8;
  localparam int STEP_DIAGONAL  = 9;
  localparam int STEP_STATUS    = 10;
  localparam int STEP_SPAN      = 11;
  localparam int STEP_RAW       = 12;
  localparam int STEP_FRAME     = 13;

  int            step_kind;
  int            step_argument[5];
  frame_config_t step_settings;
  frame_timing_t step_timing;
  logic [127:0]  step_word;
  string         step_text;
  int            step_result;
  bit            step_request = 1'b0;

  task automatic run_step(input int kind);
    step_kind    = kind;
    step_request = 1'b1;
    wait (!step_request);
  endtask

  initial begin
    forever begin
      wait (step_request);
      case (step_kind)
        STEP_READ:      do_read(step_argument[0], step_result);
        STEP_PROGRAM:   do_program(step_settings);
        STEP_CONFIGURE: begin
          do_program(step_settings);
          u_ring.write8(REG_COMMIT, 1);
          do_wait_commit();
        end
        STEP_COMMIT:    u_ring.write8(REG_COMMIT, 1);
        STEP_WAIT:      do_wait_commit();
        STEP_PENDING:   do_pending();
        STEP_TABLES:    do_tables();
        STEP_IDLE:      do_tables_idle();
        STEP_WORD:      do_word(step_argument[0], step_argument[1], step_word);
        STEP_DIAGONAL:  do_diagonal(step_argument[0] != 0);
        STEP_STATUS:    do_status(step_argument[0], step_text);
        STEP_SPAN:      do_span(step_argument[0], step_argument[1]);
        STEP_RAW:       do_raw(byte'(step_argument[0]), byte'(step_argument[1]), step_argument[2], step_argument[3],
                               byte'(step_argument[4]));
        STEP_FRAME:     do_frame(step_argument[0], step_timing, step_argument[1], step_argument[2], step_argument[3] != 0);
        default:        report($sformatf("unknown step %0d", step_kind));
      endcase
      step_request = 1'b0;
    end
  end

  task automatic read_register(input int address, output int value);
    step_argument[0] = address;
    run_step(STEP_READ);
    value = step_result;
  endtask

  task automatic program_config(input frame_config_t settings);
    step_settings = settings;
    run_step(STEP_PROGRAM);
  endtask

  task automatic configure(input frame_config_t settings);
    step_settings = settings;
    run_step(STEP_CONFIGURE);
  endtask

  task automatic commit();
    run_step(STEP_COMMIT);
  endtask

  task automatic wait_commit_taken();
    run_step(STEP_WAIT);
  endtask

  task automatic expect_commit_pending();
    run_step(STEP_PENDING);
  endtask

  task automatic load_tables();
    run_step(STEP_TABLES);
  endtask

  task automatic wait_tables_idle();
    run_step(STEP_IDLE);
  endtask

  task automatic load_word(input int colour, input int address, input logic [127:0] word);
    step_argument[0] = colour;
    step_argument[1] = address;
    step_word        = word;
    run_step(STEP_WORD);
  endtask

  task automatic load_diagonal(input bit alternative);
    step_argument[0] = alternative;
    run_step(STEP_DIAGONAL);
  endtask

  task automatic expect_status(input int expected, input string when);
    step_argument[0] = expected;
    step_text        = when;
    run_step(STEP_STATUS);
  endtask

  task automatic read_span(input int address, input int count);
    step_argument[0] = address;
    step_argument[1] = count;
    run_step(STEP_SPAN);
  endtask

  task automatic raw_packet(input byte hop, input byte command, input int address, input int count, input byte fill);
    step_argument[0] = hop;
    step_argument[1] = command;
    step_argument[2] = address;
    step_argument[3] = count;
    step_argument[4] = fill;
    run_step(STEP_RAW);
  endtask

  task automatic send_frame_as(input int frame, input frame_timing_t timing, input int delay, input int stray_vsync_line,
                               input bit truncatable);
    step_argument[0] = frame;
    step_argument[1] = delay;
    step_argument[2] = stray_vsync_line;
    step_argument[3] = truncatable;
    step_timing      = timing;
    run_step(STEP_FRAME);
  endtask

  function automatic void clear_status(input int bits);
    u_ring.write8(REG_STATUS, bits);
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================

  function automatic real pixel_period_ns(int frame);
    return (plan[frame].refresh_90 ? u_pix90_clock.period_ps : u_pix120_clock.period_ps) / 1000.0;
  endfunction

  // Source timing within the input rules (Specification, Input frame; State window, Frame start)
  function automatic frame_timing_t timing_of(int frame);
    frame_timing_t timing;
    real           read_ns;
    real           prefetch_ns;
    int            lead_in;
    read_ns = u_axi.read_latency + ((u_axi.ready_mode != 0) ? 64 : 0);
    prefetch_ns = u_axi.write_latency + read_ns + plan[frame].width / 2 + 200;
    lead_in = int'($ceil(prefetch_ns / pixel_period_ns(frame)));
    timing.vsync_high = 1;
    timing.lead_in    = ((lead_in > 64) ? lead_in : 64) + 4;
    timing.line_gap   = line_gap;
    timing.tail       = plan[frame].out_delay + 40;
    timing.lines      = plan[frame].height;
    return timing;
  endfunction

  task automatic send_frame(input int frame);
    send_frame_as(frame, timing_of(frame), plan[frame].out_delay, -1, 1'b0);
  endtask

  task automatic wait_line(input int frame, input int line);
    wait ((u_video.drv_position >>> 16) == frame && (u_video.drv_position & 'hFFFF) >= line + 1);
  endtask

  task automatic wait_frame_start(input int count);
    wait (u_video.frames_accepted >= count);
  endtask

  // Frames drained and every transfer closed
  task automatic settle();
    u_video.wait_sent();
    u_video.wait_cycles(160);
    for (int cycle = 0; cycle < 2000 && !u_axi.idle(); cycle++) @(negedge core_clk);
    u_ring.flush();
  endtask

  task automatic finish_run(input int expected_status);
    int status;
    settle();
    read_register(REG_STATUS, status);

    // STATUS at the end of the run (Interface Specification, Status)
    if (status != expected_status) report($sformatf("STATUS is %02h at the end, expected %02h", status, expected_status));
    u_axi.final_check();

    // Pair throughput over active output time (review finding DR-12)
    if ((status & ((1 << ST_INGRESS_OVERFLOW) | (1 << ST_EGRESS_UNDERFLOW))) == 0 && u_video.active_ns > 0.0) begin
      if (test_name == "workload") begin
        $display("FIGURE mpixels_per_s %0d", longint'(u_video.matched_pixels * 1000.0 / u_video.active_ns));
        $display("FIGURE workload_start_ns %0d", longint'(u_video.first_start_ns));
        $display("FIGURE workload_end_ns %0d", longint'(u_video.last_end_ns));
      end
      if (test_name == "throughput") begin
        $display("FIGURE core_mpixels_per_s %0d", longint'(u_video.matched_pixels * 1000.0 / u_video.active_ns));
      end
    end
    $display("pairs checked %0d, %0d pixels matched over %0.1f ns, state beats %0d written %0d read, %0d errors",
             u_video.output_pairs, u_video.matched_pixels, u_video.active_ns, u_axi.w_count, u_axi.r_count, total_errors());
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", total_errors());
    $finish;
  endtask

  // ==========================================================================
  // Start of a run
  // ==========================================================================

  task automatic start_run(input bit tables);
    int value;
    load_case();
    power_on_reset();

    // BLOCK_PIXELS of the design matches the case (Interface Specification, Register map)
    read_register(REG_BLOCK, value);
    if (value != block_pixels) report($sformatf("BLOCK reads %0d, the case was generated for %0d", value, block_pixels));
    if (tables) begin
      u_ring_clock.period_ps = ring_fast_ps;
      load_tables();
    end
  endtask

  function automatic int s28(int value);
    return value & 'h0FFF_FFFF;
  endfunction

  function automatic int s20(int value);
    return value & 'h000F_FFFF;
  endfunction

  // ==========================================================================
  // workload: sustained 120 Hz frames
  // ==========================================================================

  function automatic void plan_workload();
    for (int frame = 0; frame < 6; frame++) begin
      plan[frame] = base_config(128, 32, 64);
      plan[frame].u0          = 'h2000;
      plan[frame].v0          = 'h1000;
      plan[frame].b           = 'h10;
      plan[frame].c           = s20(-'h10);
      plan[frame].sched_base  = 16;
      plan[frame].sched_slope = 2048;
      plan[frame].state_base0 = 'h0010_0000;
      plan[frame].state_base1 = 'h0020_0FC0;
    end
  endfunction

  task automatic test_workload();
    plan_workload();
    line_gap = 8;
    u_axi.read_latency  = 60;
    u_axi.write_latency = 30;
    start_run(1'b1);

    // Ring at its own period for the frames
    u_ring_clock.period_ps = 20000;
    configure(plan[0]);
    for (int frame = 0; frame < 6; frame++) begin
      send_frame(frame);
    end
    finish_run(0);
  endtask

  // ==========================================================================
  // switch: 120 to 90 to 120 Hz
  // ==========================================================================

  function automatic void plan_switch();
    for (int frame = 0; frame < 5; frame++) begin
      plan[frame] = base_config(64, 16, 48);
      plan[frame].sched_base  = 100;
      plan[frame].sched_slope = 512;
      plan[frame].state_base0 = 'h0001_0000;
      plan[frame].state_base1 = 'h0002_0000;
      plan[frame].refresh_90  = (frame == 2 || frame == 3) ? 1 : 0;
    end
  endfunction

  // After the last output pixel, the source waits 32 periods of the new clock (Specification, Refresh switch)
  task automatic follow_switch(input bit to_90);
    u_video.wait_sent();
    u_video.refresh_90 = to_90;
    u_video.queue_idle(36);
    u_video.wait_sent();
  endtask

  task automatic test_switch();
    frame_config_t shadow;
    plan_switch();
    plan_late_switch();
    start_run(1'b1);
    configure(plan[0]);

    // A REFRESH_90 write alone moves no clock (review finding DR-8)
    send_frame(0);
    wait_line(0, 5);
    shadow = plan[0];
    shadow.refresh_90 = 1;
    u_ring.write8(REG_CONTROL, shadow.enable | (shadow.refresh_90 << 1));

    // COMMIT in mid-frame; the switch waits for the end of the frame
    send_frame(1);
    wait_line(1, 5);
    commit();
    expect_commit_pending();
    follow_switch(1'b1);
    wait_commit_taken();

    send_frame(2);
    send_frame(3);
    wait_line(3, 5);
    u_ring.write8(REG_CONTROL, plan[4].enable);
    commit();
    expect_commit_pending();
    follow_switch(1'b0);
    wait_commit_taken();

    send_frame(4);

    // The select moves to pix_90 for the scan case
    u_video.wait_sent();
    u_ring.write8(REG_CONTROL, plan[4].enable | 2);
    commit();
    follow_switch(1'b1);
    wait_commit_taken();
    scan_clock_case();

    // A switch committed while a frame waits in the core
    late_switch_case("late_switch");
    finish_run(0);
  endtask

  // scan_mode 1 makes every test clock mux pass scan_clk and the pixel mux pass its 120 Hz branch, whatever the select
  // holds (Specification, Clocks). The mode is entered and left with the core and pixel resets low, which keep the
  // select and the pixel domain's set, OUT_DELAY included (Specification, Resets). Stray lines, which are not
  // processed, then leave at the delay in scan_clk periods.
  task automatic scan_clock_case();
    bit on_pix_90;
    settle();
    step_off_edges();
    rst_core_n = 1'b0;
    rst_pix_n  = 1'b0;
    #(RESET_MIN_NS);
    step_off_edges();
    scan_mode = 1'b1;
    u_video.on_scan_clock = 1'b1;
    #(RESET_MIN_NS);
    step_off_edges();
    rst_core_n = 1'b1;
    rst_pix_n  = 1'b1;

    // The AXI port now runs on scan_clk, which its checker does not follow, and it stays idle
    u_axi.armed = 1'b0;
    wait_out_of_reset();

    probe_edges   = 0;
    probe_on_scan = 0;
    probing = 1'b1;
    u_video.queue_stray(240, 16, 4);
    u_video.queue_idle(plan[4].out_delay + 20);
    u_video.wait_sent();
    probing = 1'b0;
    $display("scan_mode: %0d output edges, %0d on scan_clk", probe_edges, probe_on_scan);
    if (probe_edges == 0 || probe_on_scan != probe_edges) begin
      report($sformatf("scan_mode: %0d output edges, %0d of them on scan_clk", probe_edges, probe_on_scan));
    end

    step_off_edges();
    rst_core_n = 1'b0;
    rst_pix_n  = 1'b0;
    #(RESET_MIN_NS);
    step_off_edges();
    scan_mode = 1'b0;
    u_video.on_scan_clock = 1'b0;
    #(RESET_MIN_NS);
    step_off_edges();
    rst_core_n = 1'b1;
    rst_pix_n  = 1'b1;
    wait_out_of_reset();

    // The select still holds pix_90
    probe_pixel_clock(on_pix_90);
    if (!on_pix_90) report("the pixel clock left pix_90 across scan_mode and a core and pixel reset");
  endtask

  // ==========================================================================
  // resets: each reset alone, together, at minimum length
  // ==========================================================================

  function automatic void plan_resets();
    for (int frame = 0; frame < 10; frame++) begin
      plan[frame] = base_config(64, 16, 64);
      plan[frame].sched_base  = (frame >= 6) ? 200 : 60;
      plan[frame].sched_slope = 1000;
      plan[frame].state_base0 = 'h0003_0000;
      plan[frame].state_base1 = 'h0003_1000;
    end

    // Set held across a ring reset alone. Size, OUT_DELAY, pose, schedule and bases all differ from the defaults, so
    // that a domain back on its defaults shows at the output.
    for (int frame = 10; frame < 12; frame++) begin
      plan[frame] = base_config(48, 8, 48);
      plan[frame].u0          = 'h2000;
      plan[frame].v0          = 'h1000;
      plan[frame].b           = 'h10;
      plan[frame].c           = s20(-'h10);
      plan[frame].sched_base  = 140;
      plan[frame].sched_slope = 3000;
      plan[frame].state_base0 = 'h0005_0000;
      plan[frame].state_base1 = 'h0005_2000;
    end
  endfunction

  // Frame at the register defaults: W and H 2048, ENABLE 0 and D 64. Its one line passes unchanged, and a pixel
  // reset then abandons the frame, because the other 2047 lines never come.
  localparam int DEFAULT_FRAME = 12;

  function automatic void plan_default_frame();
    logic [47:0] pair;
    int unsigned fill;
    plan[DEFAULT_FRAME] = base_config((int'(reset_value(REG_WIDTH + 1, 0)) & 'hFF) << 8,
                                      (int'(reset_value(REG_HEIGHT + 1, 0)) & 'hFF) << 8,
                                      int'(reset_value(REG_OUT_DELAY, 0)));
    plan[DEFAULT_FRAME].enable     = int'(reset_value(REG_CONTROL, 0)) & 1;
    info_width[DEFAULT_FRAME]      = plan[DEFAULT_FRAME].width;
    info_height[DEFAULT_FRAME]     = 1;
    info_delay[DEFAULT_FRAME]      = plan[DEFAULT_FRAME].out_delay;
    info_enable[DEFAULT_FRAME]     = plan[DEFAULT_FRAME].enable;
    info_refresh[DEFAULT_FRAME]    = 0;
    info_use_state[DEFAULT_FRAME]  = 0;
    info_write_base[DEFAULT_FRAME] = 0;
    info_read_base[DEFAULT_FRAME]  = 0;
    u_video.frame_width[DEFAULT_FRAME]  = plan[DEFAULT_FRAME].width;
    u_video.frame_height[DEFAULT_FRAME] = 1;
    fill = 32'h1357_9BDF;
    for (int index = 0; index < plan[DEFAULT_FRAME].width / 2; index++) begin
      fill        = xorshift(fill);
      pair[47:32] = fill[15:0];
      fill        = xorshift(fill);
      pair[31:0]  = fill;
      u_video.pairs_in[DEFAULT_FRAME * MAX_PAIRS + index]  = pair;
      u_video.pairs_out[DEFAULT_FRAME * MAX_PAIRS + index] = pair;
    end
  endfunction

  // Frame of the checks at the end of a reset: ENABLE 0, W 32, H 8, D 40. With ENABLE 0 every pixel passes unchanged
  // (Specification, State validity), so the bench makes the frame's pairs itself.
  localparam int EDGE_FRAME = 13;

  function automatic void plan_edge_frame();
    logic [47:0] pair;
    int unsigned fill;
    plan[EDGE_FRAME] = base_config(32, 8, 40);
    plan[EDGE_FRAME].enable     = 0;
    plan[EDGE_FRAME].sched_base = 60;
    info_width[EDGE_FRAME]      = plan[EDGE_FRAME].width;
    info_height[EDGE_FRAME]     = plan[EDGE_FRAME].height;
    info_delay[EDGE_FRAME]      = plan[EDGE_FRAME].out_delay;
    info_enable[EDGE_FRAME]     = 0;
    info_refresh[EDGE_FRAME]    = 0;
    info_use_state[EDGE_FRAME]  = 0;
    info_write_base[EDGE_FRAME] = 0;
    info_read_base[EDGE_FRAME]  = 0;
    u_video.frame_width[EDGE_FRAME]  = plan[EDGE_FRAME].width;
    u_video.frame_height[EDGE_FRAME] = plan[EDGE_FRAME].height;
    fill = 32'h2468_ACE1;
    for (int index = 0; index < plan[EDGE_FRAME].width * plan[EDGE_FRAME].height / 2; index++) begin
      fill        = xorshift(fill);
      pair[47:32] = fill[15:0];
      fill        = xorshift(fill);
      pair[31:0]  = fill;
      u_video.pairs_in[EDGE_FRAME * MAX_PAIRS + index]  = pair;
      u_video.pairs_out[EDGE_FRAME * MAX_PAIRS + index] = pair;
    end
  endfunction

  // A core or pixel reset input (1 core, 2 pixel) low for more than the shortest reset rises half a pixel period before
  // pixel clock edge r, so that the reset ends in the pixel domain at edge r + 1, and the frame's vsync is sampled at
  // edge r + sampled (Specification, Resets). A vsync sampled at r + 1 falls in the reset: no port takes a transfer
  // while the logic behind it is in reset, so it starts nothing. Its pairs are outside any frame and leave as zero
  // (Specification, Input frame), and fs_vsync_out shows no pulse for it, since both outputs stay low for D clocks after
  // the reset ends (Specification, Output and the constant delay). A vsync sampled at r + 2 starts a frame whose pairs
  // pass unchanged, and it shows on fs_vsync_out D clocks later. The video checker follows both rules.
  task automatic vsync_at_reset_end(input int which, input int sampled);
    frame_timing_t timing;
    int            accepted;
    int            mark;
    string         name;
    timing = timing_of(EDGE_FRAME);
    timing.line_gap = 4;
    u_video.wait_sent();
    mark = total_errors();
    step_off_edges();
    if (which & 1) rst_core_n = 1'b0;
    if (which & 2) rst_pix_n  = 1'b0;
    #(RESET_MIN_NS + 10.0);

    // The source drives a slot at each falling edge of the pixel clock, sampled at the next rising edge
    @(negedge pix_120);
    step_off_edges();
    if (which & 1) rst_core_n = 1'b1;
    if (which & 2) rst_pix_n  = 1'b1;
    for (int slot = 1; slot < sampled; slot++) begin
      @(negedge pix_120);
      step_off_edges();
    end
    accepted = u_video.frames_accepted;
    send_frame_as(EDGE_FRAME, timing, plan[EDGE_FRAME].out_delay, -1, 1'b0);

    // The edge that samples the vsync, counted from the rise: edge r counts 1
    wait (fs_vsync_in === 1'b1);
    @(posedge pix_120);
    #0.01;
    if (u_video.edges_out_of_reset != sampled + 1) begin
      report($sformatf("the vsync was sampled at pixel edge %0d after the reset rose, meant for edge %0d",
                       u_video.edges_out_of_reset - 1, sampled));
    end
    u_video.wait_sent();
    name = (which == 1) ? "core" : "pixel";
    $display("vsync_at_reset_end: %s reset, vsync at edge r + %0d, %0d frames accepted, %0d errors", name, sampled,
             u_video.frames_accepted - accepted, total_errors() - mark);
    if ((u_video.frames_accepted - accepted) != ((sampled >= 2) ? 1 : 0)) begin
      report($sformatf("reset %0d, vsync at edge r + %0d: the video model accepted %0d frames", which, sampled,
                       u_video.frames_accepted - accepted));
    end
  endtask

  // Register file and both domains at their defaults (Specification, Resets)
  task automatic expect_defaults(input string after);
    frame_timing_t timing;
    read_span(REG_CONTROL, 7);
    expect_status(0, after);
    timing = timing_of(DEFAULT_FRAME);
    timing.lines = 1;
    send_frame_as(DEFAULT_FRAME, timing, plan[DEFAULT_FRAME].out_delay, -1, 1'b0);
    u_video.wait_sent();
    pulse_reset(2, RESET_MIN_NS);
    wait_out_of_reset();
  endtask

  // Table words launched just ahead of a ring reset. Each goes to its own colour and diagonal cell, which a frame
  // without state reads, and holds one value in all its drive bytes, so that every pixel of the cell shows that value
  // if the word landed whole. The next-state bytes are kept, so the state written is the model's either way.
  localparam int LAUNCHES = 10;

  int         launch_colour[LAUNCHES];
  int         launch_cell[LAUNCHES];
  logic [7:0] launch_drive[LAUNCHES];
  real        launch_offset_ns[LAUNCHES];

  // Five offsets over the core cycles after the edge that takes the last byte, and five after the next ring edge
  function automatic void plan_launches();
    real steps_ns[5];
    steps_ns = '{0.5, 1.5, 2.5, 3.5, 5.0};
    for (int launch = 0; launch < LAUNCHES; launch++) begin
      launch_colour[launch]    = launch % 3;
      launch_cell[launch]      = 17 * ((7 * launch + 1) % 16);
      launch_drive[launch]     = 8'(16 * (launch_cell[launch] / 17) + 136);
      launch_offset_ns[launch] = (launch / 5) * u_ring_clock.period_ps / 1000.0 + steps_ns[launch % 5];
    end
  endfunction

  function automatic logic [127:0] launch_word(int launch);
    logic [127:0] word;
    word = table_main[256 * launch_colour[launch] + launch_cell[launch]];
    for (int phase = 0; phase < 2; phase++) begin
      for (int corner = 0; corner < 4; corner++) word[8 * (8 * phase + corner) +: 8] = launch_drive[launch];
    end
    return word;
  endfunction

  task automatic launch_then_ring_reset(input int launch);
    logic [127:0] word;
    byte          data[];
    int           packet;
    word = launch_word(launch);
    data = new[16];
    for (int index = 0; index < 16; index++) data[index] = byte'(word >> (8 * index));
    u_ring.write8(REG_TABLE_SELECT, launch_colour[launch]);
    u_ring.write8(REG_TABLE_ADDR, launch_cell[launch]);
    packet = u_ring.send(8'd0, CMD_WRITE, REG_TABLE_DATA, data);

    // The last byte is driven at a falling edge and taken at the next rising edge
    do begin
      @(negedge ring_clk);
      #0.1;
    end while (u_ring.last_driven.packet != packet || u_ring.last_driven.position != 19);
    #(u_ring_clock.period_ps / 2000.0 - 0.1 + launch_offset_ns[launch]);
    pulse_reset(4, RESET_MIN_NS);
    wait_out_of_reset();
  endtask

  // Pairs of a frame without state with every launched word in place
  function automatic void expect_launched(int frame);
    logic [47:0] pair;
    logic [7:0]  target;
    for (int index = 0; index < plan[frame].width * plan[frame].height / 2; index++) begin
      pair = u_video.pairs_out[frame * MAX_PAIRS + index];
      for (int value = 0; value < 6; value++) begin
        target = u_video.pairs_in[frame * MAX_PAIRS + index][8 * value +: 8];
        for (int launch = 0; launch < LAUNCHES; launch++) begin
          if (value % 3 == launch_colour[launch] && 17 * (int'(target) >> 4) == launch_cell[launch]) begin
            pair[8 * value +: 8] = launch_drive[launch];
          end
        end
      end
      u_video.pairs_alt[frame * MAX_PAIRS + index] = pair;
    end
  endfunction

  // A word in flight at a ring reset is lost or lands whole, and the table never holds a mix (Specification, Resets)
  function automatic void check_launches(int frame);
    int old_count;
    int new_count;
    for (int launch = 0; launch < LAUNCHES; launch++) begin
      old_count = u_video.cell_old[launch_colour[launch]][launch_cell[launch]];
      new_count = u_video.cell_new[launch_colour[launch]][launch_cell[launch]];
      if (old_count + new_count == 0) begin
        report($sformatf("frame %0d shows neither word of table launch %0d", frame, launch));
      end else if (old_count != 0 && new_count != 0) begin
        report($sformatf("table launch %0d: %0d colour values from the old word and %0d from the new", launch,
                         old_count, new_count));
      end
      $display("table launch %0d, colour %0d cell %0d, ring reset %0.1f ns after its edge: %s (%0d values)", launch,
               launch_colour[launch], launch_cell[launch], launch_offset_ns[launch],
               (new_count != 0) ? "landed" : "lost", old_count + new_count);
    end
  endfunction

  // Which clock drives the pixel domain, from the output edges of stray lines, which are not processed. The video
  // checks are held meanwhile, because the bench knows neither the clock nor the delay.
  task automatic probe_pixel_clock(output bit on_pix_90);
    probe_edges      = 0;
    probe_on_pix_90  = 0;
    probe_on_pix_120 = 0;
    u_video.hold_checks = 1'b1;
    u_video.queue_idle(40);
    u_video.wait_sent();
    probing = 1'b1;
    u_video.queue_stray(64, 4, 4);
    u_video.queue_idle(200);
    u_video.wait_sent();
    probing = 1'b0;
    u_video.clear_history();
    u_video.hold_checks = 1'b0;
    on_pix_90 = probe_edges > 0 && probe_on_pix_90 == probe_edges;
    if (probe_edges == 0 || (probe_on_pix_90 == probe_edges) == (probe_on_pix_120 == probe_edges)) begin
      report($sformatf("%0d output edges of the probe, %0d on pix_90 and %0d on pix_120", probe_edges, probe_on_pix_90,
                       probe_on_pix_120));
    end
  endtask

  // Frame 11 at 120 Hz with a COMMIT of set 4 at 90 Hz in mid-frame, and a ring reset starting the given number of
  // pixel clocks after its last pair has left. A probe then shows whether the set was taken. If it was, frames 4 and 5
  // follow at 90 Hz. If not, a pixel reset numbers the frames from 0 again and frames 10 and 11 follow on the held set,
  // so that a later load also shows.
  task automatic ring_at_switch(input int after_last, input bit may_abandon, input string name);
    frame_config_t settings;
    bit            switched;
    string         outcome;
    start_case(plan[10]);
    send_frame(10);
    settings = plan[4];
    settings.refresh_90 = 1;
    program_config(settings);
    u_ring.flush();
    send_frame(11);
    wait_line(11, 3);
    commit();
    expect_commit_pending();
    wait_line(11, plan[11].height);
    u_video.wait_cycles(plan[11].out_delay + after_last);
    pulse_reset(4, RESET_MIN_NS);
    u_video.wait_sent();
    probe_pixel_clock(switched);
    outcome = switched ? "taken" : "abandoned";
    $display("%s: last pair out %0.1f ns after the fall, set %s", name, u_video.last_end_ns - reset_fall_ns, outcome);
    if (!switched && !may_abandon) report($sformatf("%s: the set taken before the ring reset was lost", name));
    if (switched) begin
      // Idle slots first, so that no slot of the frame is driven on the old clock while the checker moves to pix_90
      u_video.refresh_90 = 1'b1;
      u_video.queue_idle(4);
      watch_pix_90 = 1'b1;
      send_frame(4);
      send_frame(5);
      u_video.wait_sent();
      watch_pix_90 = 1'b0;
      check_pix_90(name);
    end else begin
      pulse_reset(2, RESET_MIN_NS);
      wait_out_of_reset();
      send_frame(10);
      send_frame(11);
    end
    close_case(name);
  endtask

  // The source is inside the frame and has a line or more still to send
  function automatic bit in_mid_frame(int frame);
    return (u_video.drv_position >>> 16) == frame && (u_video.drv_position & 'hFFFF) < plan[frame].height;
  endfunction

  // Resets whose fall is swept over one ring period
  localparam int RING_PHASES = 8;

  function automatic real phase_ns(int phase);
    return 0.5 + phase * u_ring_clock.period_ps / 1000.0 / RING_PHASES;
  endfunction

  // READY low across a pixel reset, raised this long after its end
  localparam real READY_AFTER_NS = 3.0;

  // AXI write error just after a pixel reset with writes waiting in the buffer across it: the error is flagged at
  // every phase of the fall (review finding RR-1)
  task automatic write_error_at_pixel_reset();
    int value;
    int latency;
    start_case(plan[10]);
    latency = u_axi.write_latency;
    u_axi.write_latency = 1;
    for (int phase = 0; phase < RING_PHASES; phase++) begin
      clear_status(8'hFF);
      u_ring.flush();
      send_frame(10);
      wait_line(10, 2);
      u_axi.aw_hold = 1'b1;
      u_axi.w_hold  = 1'b1;
      for (int cycle = 0; cycle < 2000; cycle++) begin
        if (axi_awvalid === 1'b1 && u_axi.b_queue.size() == 0 && !axi_bvalid) break;
        @(negedge core_clk);
      end
      if (axi_awvalid !== 1'b1) report("no state write waited in the buffer ahead of the pixel reset");
      u_axi.allow_truncation(10, 1'b0);
      @(posedge ring_clk);
      #(phase_ns(phase));
      pulse_reset(2, RESET_MIN_NS);
      #(READY_AFTER_NS);
      u_axi.write_error_beat = u_axi.write_index;
      u_axi.aw_hold = 1'b0;
      u_axi.w_hold  = 1'b0;
      u_video.wait_sent();
      read_register(REG_STATUS, value);
      $display("write_error_at_pixel_reset: fall %4.1f ns after a ring edge, STATUS %02h", phase_ns(phase), value);
      if (value != 1 << ST_AXI_WRITE_ERROR) begin
        report($sformatf("STATUS %02h after a write error at a pixel reset %0.1f ns after a ring edge, expected %02h",
                         value, phase_ns(phase), 1 << ST_AXI_WRITE_ERROR));
      end
    end
    u_axi.write_error_beat = -1;
    u_axi.write_latency = latency;
    clear_status(8'hFF);
    close_case("write_error_at_pixel_reset");
  endtask

  // COMMIT taken at a ring edge, then a core reset falling before the next ring edge, at four phases. The copy is made
  // at the COMMIT, and the ring domain clears its end of the crossing only at its second edge after the fall, so the
  // set sent after the reset is set 4. An OUT_DELAY written during the reset changes the shadow alone, and frame 4
  // would show it (Interface Specification, COMMIT; Specification, Resets).
  localparam int COMMIT_PHASES = 4;

  task automatic commit_at_core_reset();
    byte data[];
    int  packet;
    real offset_ns;
    data    = new[1];
    data[0] = 8'h01;
    for (int phase = 0; phase < COMMIT_PHASES; phase++) begin
      start_case(plan[10]);
      program_config(plan[4]);
      u_ring.flush();
      offset_ns = 0.5 + phase * u_ring_clock.period_ps / 1000.0 / COMMIT_PHASES;
      packet = u_ring.send(8'd0, CMD_WRITE, REG_COMMIT, data);

      // The data byte is driven at a falling edge and taken at the next rising edge
      do begin
        @(negedge ring_clk);
        #0.1;
      end while (u_ring.last_driven.packet != packet || u_ring.last_driven.position != 4);
      #(u_ring_clock.period_ps / 2000.0 - 0.1 + offset_ns);
      fork
        pulse_reset(1, 600.0);
        begin
          #60;
          u_ring.write8(REG_OUT_DELAY, plan[10].out_delay);
          u_ring.flush();
        end
      join
      wait_commit_taken();
      send_frame(4);
      close_case($sformatf("commit_at_core_reset, fall %0.1f ns after the COMMIT", offset_ns));
    end
  endtask

  // Ring reset alone between frames with no COMMIT open, the fall swept over a ring period. The shadow size and delay
  // written before it differ from the set held, so that a load of them or of the defaults shows in the next frame.
  task automatic ring_between_frames();
    int mark;
    start_case(plan[10]);
    for (int phase = 0; phase < RING_PHASES; phase++) begin
      if (phase > 0 && phase % 2 == 0) begin
        pulse_reset(2, RESET_MIN_NS);
        wait_out_of_reset();
      end
      mark = total_errors();
      u_ring.write8(REG_OUT_DELAY, plan[4].out_delay);
      u_ring.write_bytes(REG_WIDTH, plan[4].width | (plan[4].height << 16), 4);
      u_ring.flush();
      @(posedge ring_clk);
      #(phase_ns(phase));
      pulse_reset(4, RESET_MIN_NS);
      wait_out_of_reset();
      send_frame(10 + phase % 2);
      u_video.wait_sent();
      $display("ring_between_frames: fall %4.1f ns after a ring edge, frame %0d, %0d errors", phase_ns(phase),
               10 + phase % 2, total_errors() - mark);
    end
    close_case("ring_between_frames");
  endtask

  // Start of a case: a pixel reset abandons any frame in progress and the case's set is committed, so that a case
  // does not inherit the miss of an earlier one. Neither changes the set that a correct design holds.
  int case_mark = 0;

  task automatic start_case(input frame_config_t settings);
    settle();
    pulse_reset(2, RESET_MIN_NS);
    wait_out_of_reset();
    if (settings.refresh_90 != u_video.refresh_90) begin
      program_config(settings);
      commit();
      follow_switch(settings.refresh_90 != 0);
      wait_commit_taken();
    end else begin
      configure(settings);
    end
    case_mark = total_errors();
  endtask

  task automatic close_case(input string name);
    settle();
    u_axi.retire_frames();
    $display("case %s: %0d errors", name, total_errors() - case_mark);
    case_mark = total_errors();
  endtask

  // Every output edge since the last check came on a rising edge of pix_90, so the select held the 90 Hz clock
  // (Specification, Resets)
  function automatic void check_pix_90(string name);
    $display("%s: %0d output edges on pix_90, %0d off it, latest %0.3f ns after its edge", name, edges_on_pix_90,
             edges_off_pix_90, worst_pix_90_ns);
    if (edges_on_pix_90 == 0) report($sformatf("%s: no output edge was seen at 90 Hz", name));
    if (edges_off_pix_90 != 0) report($sformatf("%s: %0d output edges were off the rising edges of pix_90", name,
                                                edges_off_pix_90));
    edges_on_pix_90  = 0;
    edges_off_pix_90 = 0;
    worst_pix_90_ns  = 0.0;
  endfunction

  task automatic test_resets();
    byte data[];
    bit  ok;
    int  handshakes;
    int  value;
    frame_config_t settings;
    plan_resets();
    start_run(1'b1);
    plan_default_frame();
    plan_edge_frame();
    u_ring_clock.period_ps = 20000;
    plan_launches();
    configure(plan[0]);
    send_frame(0);
    send_frame(1);

    // Ring reset alone in mid-frame, with a packet running across its end (review finding DR-5)
    send_frame(2);
    wait_line(2, 3);
    fork
      u_ring.read(REG_TABLE_DATA, 16, data, ok);
      begin
        repeat (4) @(posedge ring_clk);
        pulse_reset(4, RESET_MIN_NS);
      end
    join

    // A packet in progress when the ring reset ends is ignored whole (Interface Specification, Reset and packet boundaries)
    if (ok) report("a packet running across the end of a ring reset was executed");

    // Ring packet in the first cycle after the reset ends
    wait_line(2, 8);
    pulse_reset(4, RESET_MIN_NS);
    wait (u_ring.edges_out_of_reset == 2);
    u_ring.read(REG_CONTROL, 7, data, ok);

    // A packet whose first byte follows the reset's end is accepted (Interface Specification, Reset and packet boundaries)
    if (!ok) report("the packet in the first cycle after a ring reset was not accepted");

    // The frame in progress keeps its configuration. The set is written again because the register file lost it
    // and a COMMIT sends the whole file.
    u_video.wait_sent();
    configure(plan[3]);

    // Pixel reset alone in mid-frame, with state writes waiting in the buffer
    send_frame(3);
    wait_line(3, 6);
    u_axi.allow_truncation(3, 1'b0);
    u_axi.w_hold = 1'b1;
    for (int cycle = 0; cycle < 2000 && axi_wvalid !== 1'b1; cycle++) @(negedge core_clk);
    pulse_reset(2, RESET_MIN_NS);
    wait (core_edges_after_pix == 2);
    handshakes = u_axi.w_count;
    if ($test$plusargs("trace")) $display("%0t bench: wvalid %b, %0d W beats so far", $realtime, axi_wvalid, handshakes);
    u_axi.w_hold = 1'b0;
    @(negedge core_clk);
    @(negedge core_clk);
    #0.1;

    // The AXI master finishes its buffered writes across a pixel reset (Specification, Resets)
    if (u_axi.w_count != handshakes + 1) report("no W handshake in the first core cycle after the pixel reset ended");

    // vsync in the first pixel cycle after a pixel reset ends; frames count from 0 again
    u_video.wait_sent();
    pulse_reset(2, RESET_MIN_NS);
    wait (u_video.edges_out_of_reset == 2);
    send_frame(4);

    // Core reset alone in mid-frame with a COMMIT pending
    send_frame(5);
    wait_line(5, 4);
    u_ring.write8(REG_SCHED_BASE, plan[6].sched_base);
    commit();
    expect_commit_pending();
    wait_line(5, 6);
    u_axi.allow_truncation(5, 1'b0);

    // A state write waits at the port as the core reset falls, so that AWVALID and WVALID are high into it
    u_axi.aw_hold = 1'b1;
    u_axi.w_hold  = 1'b1;
    for (int cycle = 0; cycle < 2000 && axi_awvalid !== 1'b1; cycle++) @(negedge core_clk);
    if (axi_awvalid !== 1'b1) report("no state write waited at the port ahead of the core reset");
    pulse_reset(1, RESET_MIN_NS);
    u_axi.aw_hold = 1'b0;
    u_axi.w_hold  = 1'b0;

    // A COMMIT pending across a core reset is taken at the next point between frames (Specification, Resets)
    u_video.wait_sent();
    wait_commit_taken();

    // The core reset abandoned frame 5, so its later pairs were not processed. None of them may enter the ingress FIFO
    // or owe an output slot its pair (Specification, Input frame; Resets).
    expect_status(0, "after the rest of a frame abandoned by a core reset");

    // Register reads and writes work during a core reset (Interface Specification, Ordering rules); then a vsync in the
    // first pixel cycle after it ends
    fork
      pulse_reset(1, 600.0);
      begin
        #60;
        read_span(REG_ID, 2);
        u_ring.write8(REG_TABLE_ADDR, 5);
        read_span(REG_TABLE_SELECT, 2);
      end
    join
    wait (u_video.edges_out_of_reset == 2);
    send_frame(6);

    // All three resets together; ring packet in the first cycle after (Specification, Resets)
    send_frame(7);
    wait_line(7, 6);
    u_axi.allow_truncation(7, 1'b0);
    pulse_reset(7, RESET_MIN_NS);
    wait (u_ring.edges_out_of_reset == 2);
    u_ring.read(REG_ID, 2, data, ok);
    if (!ok) report("the packet in the first cycle after the joint reset was not accepted");

    // The ring reset left the pixel domain at its defaults, OUT_DELAY 64 included, until the set is sent again
    u_video.wait_sent();
    configure(plan[8]);

    // Correct frames after the resets
    send_frame(8);
    send_frame(9);

    // Ring reset alone in mid-frame, and no set sent after it
    u_video.wait_sent();
    case_mark = total_errors();
    configure(plan[10]);
    send_frame(10);
    wait_line(10, 3);
    pulse_reset(4, RESET_MIN_NS);
    wait (u_ring.edges_out_of_reset == 2);
    u_ring.read(REG_OUT_DELAY, 1, data, ok);
    if (!ok) report("the packet in the first cycle after a ring reset alone was not accepted");

    // The register file is back at its defaults (Specification, Resets)
    value = int'(data[0]) & 'hFF;
    if (value != reset_value(REG_OUT_DELAY, block_pixels)) begin
      report($sformatf("OUT_DELAY reads %0d after a ring reset, expected its default %0d", value,
                       reset_value(REG_OUT_DELAY, block_pixels)));
    end
    read_all_registers();
    expect_status(0, "after a ring reset alone");

    // The core and pixel domains run on the committed set until the next COMMIT (Specification, Resets)
    send_frame(11);
    close_case("ring_alone_120");

    // From here the case's frames are sent again. Frames 10 and 11 run on set 10, frames 4 and 5 on set 4. A frame
    // that its case lists without state follows a reset or a change of size and bases, and its frame number has the
    // parity that the case gives, so that it reads and writes the same buffers.

    // Ring reset alone, then a pixel reset alone: the frame after them runs on the committed set
    start_case(plan[10]);
    pulse_reset(4, RESET_MIN_NS);
    wait_out_of_reset();
    read_span(REG_CONTROL, 7);
    pulse_reset(2, RESET_MIN_NS);
    wait_out_of_reset();
    send_frame(10);
    close_case("ring_then_pixel");

    // Ring reset alone, then a core reset alone
    start_case(plan[10]);
    pulse_reset(4, RESET_MIN_NS);
    wait_out_of_reset();
    read_span(REG_CONTROL, 7);
    pulse_reset(1, RESET_MIN_NS);
    wait_out_of_reset();
    send_frame(10);
    close_case("ring_then_core");

    // Ring reset alone in mid-frame between the copy of a COMMIT and its acknowledge: the set is abandoned and the
    // next frame runs on the set held (Interface Specification, Ordering rules)
    start_case(plan[10]);
    program_config(plan[4]);
    u_ring.flush();
    send_frame(10);
    wait_line(10, 3);
    commit();
    expect_commit_pending();
    if (!in_mid_frame(10)) report("frame 10 was no longer in mid-frame at the ring reset meant for its COMMIT");
    pulse_reset(4, RESET_MIN_NS);
    wait_out_of_reset();
    send_frame(11);
    close_case("ring_before_acknowledge");

    // Ring reset alone in mid-frame with a second COMMIT deferred behind the first: both sets are abandoned
    start_case(plan[4]);
    program_config(plan[10]);
    u_ring.flush();
    send_frame(4);
    wait_line(4, 3);
    commit();
    expect_commit_pending();
    u_ring.write8(REG_OUT_DELAY, plan[10].out_delay + 8);
    u_ring.write8(REG_SCHED_BASE, plan[10].sched_base + 30);
    commit();
    expect_commit_pending();
    if (!in_mid_frame(4)) report("frame 4 was no longer in mid-frame at the ring reset meant for its COMMITs");
    pulse_reset(4, RESET_MIN_NS);
    wait_out_of_reset();
    send_frame(5);
    close_case("ring_with_deferred_commit");

    // Ring reset alone from two pixel clocks before the last pair of a frame leaves, with a COMMIT of REFRESH_90
    // copied. The pixel domain may take the set at its first edge after the fall, or the set is abandoned.
    ring_at_switch(-2, 1'b1, "ring_before_switch");

    // Ring reset alone in the blank in which the select changes, from one pixel clock after the last pair has left,
    // so the set has been taken. It lasts longer than the switch, which takes at most 4 periods of each clock
    // (Specification, Refresh switch).
    ring_at_switch(1, 1'b0, "ring_in_switch");

    // Ring reset alone in mid-frame at 90 Hz: the select keeps pix_90 through the blank after it
    settings = plan[10];
    settings.refresh_90 = 1;
    start_case(settings);
    watch_pix_90 = 1'b1;
    send_frame(10);
    wait_line(10, 3);
    pulse_reset(4, RESET_MIN_NS);
    wait_out_of_reset();
    send_frame(11);
    u_video.wait_sent();
    watch_pix_90 = 1'b0;
    check_pix_90("ring_alone_90");
    close_case("ring_alone_90");

    // Table words launched just ahead of ring resets, then the set sent again, so that the check does not depend on
    // the configuration rule
    start_case(settings);
    watch_pix_90 = 1'b1;
    for (int launch = 0; launch < LAUNCHES; launch++) launch_then_ring_reset(launch);
    configure(settings);
    u_video.clear_cells();
    expect_launched(10);
    u_video.frame_mixed[10] = 1'b1;
    send_frame(10);
    u_video.wait_sent();
    u_video.frame_mixed[10] = 1'b0;
    check_launches(10);
    for (int launch = 0; launch < LAUNCHES; launch++) begin
      load_word(launch_colour[launch], launch_cell[launch],
                table_main[256 * launch_colour[launch] + launch_cell[launch]]);
    end
    wait_tables_idle();
    send_frame(11);
    u_video.wait_sent();
    watch_pix_90 = 1'b0;
    check_pix_90("ring_at_table_launch");
    close_case("ring_at_table_launch");

    // Ring and pixel resets together: both domains return to their defaults, and the clock to pix_120
    pulse_reset(6, RESET_MIN_NS);
    u_video.refresh_90 = 1'b0;
    wait_out_of_reset();
    expect_defaults("after a ring and pixel reset");
    configure(plan[10]);
    send_frame(10);
    close_case("ring_with_pixel");

    // Ring reset ending one ring period before the pixel reset ends, then one after
    staggered_reset(4, 2);
    wait_out_of_reset();
    expect_defaults("after a ring reset ending before the pixel reset");
    configure(plan[10]);
    send_frame(10);
    close_case("ring_ends_first");
    staggered_reset(2, 4);
    wait_out_of_reset();
    expect_defaults("after a ring reset ending after the pixel reset");
    configure(plan[10]);
    send_frame(10);
    send_frame(11);
    close_case("ring_ends_last");

    // A COMMIT after a ring reset alone takes the whole shadow set, here the register defaults (Specification, Resets)
    start_case(plan[10]);
    pulse_reset(4, RESET_MIN_NS);
    wait_out_of_reset();
    commit();
    wait_commit_taken();
    expect_defaults("after a COMMIT that followed a ring reset alone");
    close_case("commit_after_ring");

    commit_at_core_reset();
    write_error_at_pixel_reset();
    ring_between_frames();

    // vsync at the edge where a pixel or a core reset ends, and at the edge after it, with no video before. The set's
    // D applies to the slots outside any frame too, and the delay line is empty as the set is taken.
    start_case(plan[EDGE_FRAME]);
    u_video.delay = plan[EDGE_FRAME].out_delay;
    vsync_at_reset_end(2, 1);
    vsync_at_reset_end(2, 2);
    vsync_at_reset_end(1, 1);
    vsync_at_reset_end(1, 2);
    expect_status(0, "after vsyncs at the end of a reset");
    close_case("vsync_at_reset_end");
    finish_run(0);
  endtask

  // ==========================================================================
  // reset_sweep: minimum resets over every cycle of a crossing
  // ==========================================================================

  localparam int SWEEP_CHECK = 0;

  function automatic void plan_reset_sweep();
    for (int frame = 0; frame < 9; frame++) begin
      plan[frame] = base_config(32, 8, 64);
    end
  endfunction

  task automatic test_reset_sweep();
    frame_config_t settings;
    frame_timing_t timing;
    real           fraction;
    real           started;
    int            accepted;
    int            delay;
    int            packet;
    byte           data[];
    plan_reset_sweep();
    random_state = seed * 32'h9E37_79B9 + 1;
    start_run(1'b1);
    u_ring_clock.period_ps = 20000;
    configure(plan[0]);
    send_frame(SWEEP_CHECK);
    timing = timing_of(SWEEP_CHECK);

    // Frame-start toggle: core or pixel reset in each core cycle after the vsync is taken (review finding DR-5)
    for (int offset = 0; offset < 10; offset++) begin
      for (int which = 1; which <= 2; which++) begin
        fraction = (draw() % 1000) / 1000.0;
        u_video.wait_sent();
        accepted = u_video.frames_accepted;
        send_frame_as(SWEEP_CHECK, timing, plan[0].out_delay, -1, 1'b1);
        wait_frame_start(accepted + 1);
        #(0.25 + offset * u_core_clock.period_ps / 1000.0 + fraction);
        pulse_reset(which, RESET_MIN_NS);
        u_video.drop_queue();
        u_video.queue_idle(plan[0].out_delay + 40);

        // The next frame after a core or pixel reset is frame 0 and uses its target (Specification, State validity)
        send_frame(SWEEP_CHECK);
      end
    end

    // COMMIT acknowledgement: pixel or ring reset in each step of the transfer
    for (int step = 0; step < 18; step++) begin
      fraction = (draw() % 1000) / 1000.0;
      delay = (step % 2 == 0) ? 56 : 64;
      u_video.wait_sent();
      u_ring.write8(REG_OUT_DELAY, delay);
      data = new[1];
      data[0] = 8'h01;
      packet = u_ring.send(8'd0, CMD_WRITE, REG_COMMIT, data);
      u_ring.wait_packet(packet);
      #((step < 12 ? step * 10.0 : (step - 12) * 20.0) + fraction);
      if (step < 12) begin
        pulse_reset(2, RESET_MIN_NS);
        wait_commit_taken();
      end else begin
        // A ring reset returns the register file to its defaults, so the bench sends the set again. The pixel reset
        // after it numbers the check frame 0 again.
        pulse_reset(4, RESET_MIN_NS);
        wait_out_of_reset();
        pulse_reset(2, RESET_MIN_NS);
        wait_out_of_reset();
        settings = plan[0];
        settings.out_delay = delay;
        configure(settings);
      end
      send_frame_as(SWEEP_CHECK, timing, delay, -1, 1'b0);
    end
    u_video.wait_sent();
    configure(plan[1]);

    // Frame start and ring reset: the accepted frame keeps its configuration (Specification, Resets)
    for (int frame = 1; frame < 9; frame++) begin
      fraction = (draw() % 1000) / 1000.0;
      accepted = u_video.frames_accepted;
      send_frame(frame);
      wait_frame_start(accepted + 1);
      #(0.25 + (frame - 1) * 2.0 + fraction);
      pulse_reset(4, RESET_MIN_NS);
      wait_out_of_reset();
      u_video.wait_sent();
      configure(plan[frame < 8 ? frame + 1 : frame]);
    end
    finish_run(0);
  endtask

  // ==========================================================================
  // ring: registers, packets, COMMIT and table writes
  // ==========================================================================

  frame_config_t ring_a, ring_b, ring_c, ring_d, ring_e;

  function automatic void plan_ring();
    ring_a = base_config(64, 16, 64);
    ring_a.state_base0 = 'h0005_0000;
    ring_a.state_base1 = 'h0005_8000;
    ring_b = ring_a;
    ring_b.u0 = 'h1800;
    ring_b.v0 = 'h6000;
    ring_b.a  = 'h4100;
    ring_b.b  = 'h0100;
    ring_b.c  = s20(-'h80);
    ring_b.d  = 'h3F00;
    ring_c = ring_b;
    ring_c.sched_base  = 30;
    ring_c.sched_slope = 4000;
    ring_d = ring_c;
    ring_d.u0          = s28(-'h2000);
    ring_d.sched_base  = 50;
    ring_e = ring_d;
    ring_e.v0          = s28(-'h4000);
    ring_e.sched_base  = 90;
    ring_e.sched_slope = 700;
    plan[0] = ring_a;
    plan[1] = ring_a;
    plan[2] = ring_b;
    plan[3] = ring_e;
    plan[4] = ring_e;
    plan[4].height = 32;
    plan[5] = plan[4];
    plan[6] = plan[4];
    frame_is_mixed[4] = 1'b1;
    frame_by_cell[6]  = 1'b1;
  endfunction

  task automatic read_all_registers();
    read_span(REG_ID, 5);
    read_span(REG_CONTROL, 7);
    read_span(REG_U0, 11);
    read_span(REG_B, 3);
    read_span(REG_C, 3);
    read_span(REG_D, 3);
    read_span(REG_SCHED_BASE, 1);
    read_span(REG_SCHED_SLOPE, 2);
    read_span(REG_STATE_BASE0, 8);
    read_span(REG_TABLE_SELECT, 2);
    read_span(REG_TABLE_DATA, 16);
  endtask

  task automatic write_pattern(input byte pattern);
    u_ring.write8(REG_CONTROL, pattern);
    u_ring.write8(REG_OUT_DELAY, pattern);
    u_ring.write_bytes(REG_WIDTH, {4{pattern}}, 4);
    u_ring.write_bytes(REG_U0, {4{pattern}}, 4);
    u_ring.write_bytes(REG_V0, {4{pattern}}, 4);
    u_ring.write_bytes(REG_A, {4{pattern}}, 3);
    u_ring.write_bytes(REG_B, {4{pattern}}, 3);
    u_ring.write_bytes(REG_C, {4{pattern}}, 3);
    u_ring.write_bytes(REG_D, {4{pattern}}, 3);
    u_ring.write8(REG_SCHED_BASE, pattern);
    u_ring.write_bytes(REG_SCHED_SLOPE, {4{pattern}}, 2);
    u_ring.write_bytes(REG_STATE_BASE0, {4{pattern}}, 4);
    u_ring.write_bytes(REG_STATE_BASE1, {4{pattern}}, 4);
    u_ring.write8(REG_TABLE_SELECT, pattern);
    u_ring.write8(REG_TABLE_ADDR, pattern);
    u_ring.write_bytes(REG_TABLE_DATA, {4{pattern}}, 4);
    u_ring.write_bytes(REG_TABLE_DATA + 4, {4{pattern}}, 4);
    u_ring.write_bytes(REG_TABLE_DATA + 8, {4{pattern}}, 4);
    u_ring.write_bytes(REG_TABLE_DATA + 12, {4{pattern}}, 3);
  endtask

  // One packet whose bytes include an access to no register or a write to a read-only one
  task automatic ring_error(input byte command, input int address, input int count, input byte fill);
    raw_packet(8'd0, command, address, count, fill);
    expect_status(1 << ST_RING_ERROR, $sformatf("after packet %02h to %04h", command, address));
    clear_status(1 << ST_RING_ERROR);
  endtask

  localparam int LOST_CELL   = 17 * 6;
  localparam int LANDED_CELL = 17 * 10;

  task automatic test_ring();
    int  value;
    int  status;
    byte data[];
    plan_ring();
    start_run(1'b0);
    if (!has_alt) report("the ring case has no second table set");
    u_ring_clock.period_ps = ring_fast_ps;

    // Every register at its reset value (Interface Specification, Register map)
    read_all_registers();
    expect_status(0, "after reset");
    read_register(REG_BUSY, value);
    if (value != 0) report($sformatf("BUSY is %02h after reset", value));

    // Every writable register with two patterns, narrow fields reading 0 above their width
    write_pattern(8'hFF);
    read_all_registers();
    write_pattern(8'h5A);
    read_all_registers();
    write_pattern(8'hA5);
    read_all_registers();

    // Read-only and missing addresses set RING_ERROR. Each data byte is handled on its own, so the other bytes of the
    // packet are written or read as usual and a read of no register returns 0x00 (Interface Specification, Packets).
    ring_error(CMD_WRITE, REG_ID, 1, 8'h11);
    ring_error(CMD_WRITE, REG_VERSION, 1, 8'h11);
    ring_error(CMD_WRITE, REG_BUSY, 1, 8'h11);
    ring_error(CMD_WRITE, REG_BLOCK, 1, 8'h11);
    ring_error(CMD_WRITE, 'h0017, 1, 8'h11);
    ring_error(CMD_READ, 'h0005, 1, 8'h00);
    ring_error(CMD_READ, 'h0120, 1, 8'h00);
    ring_error(CMD_READ, 'h0022, 3, 8'h00);
    ring_error(CMD_READ, 'h0046, 4, 8'h00);
    ring_error(CMD_READ, 'hFFFF, 1, 8'h00);
    ring_error(CMD_WRITE, 'h0048, 2, 8'h22);
    ring_error(CMD_WRITE, REG_HEIGHT, 5, 8'h30);
    read_span(REG_ID, 2);
    read_span(REG_BLOCK, 1);
    read_all_registers();

    // RING_ERROR stays set through a write of 0 and of the other bits
    raw_packet(8'd0, CMD_WRITE, 'h0005, 1, 8'h00);
    clear_status(0);
    clear_status(8'h7F);
    expect_status(1 << ST_RING_ERROR, "after clearing the other bits");

    // A clear followed in the next byte by a write to BUSY: the new event leaves the bit set
    raw_packet(8'd0, CMD_WRITE, REG_STATUS, 2, 8'h80);
    expect_status(1 << ST_RING_ERROR, "after a clear and an event in one packet");
    clear_status(1 << ST_RING_ERROR);
    expect_status(0, "after clearing RING_ERROR");

    // Hop counts: a node passes a packet with HOP other than 0 on with HOP - 1, whatever DONE holds, and does not
    // execute it
    raw_packet(8'd1, CMD_WRITE, REG_CONTROL, 1, 8'h03);
    raw_packet(8'd5, CMD_READ, REG_ID, 3, 8'hC3);
    raw_packet(8'd255, CMD_WRITE, REG_SCHED_BASE, 1, 8'h77);
    raw_packet(8'd3, CMD_WRITE | CMD_DONE, REG_SCHED_BASE, 1, 8'h78);
    raw_packet(8'd1, CMD_WRITE, REG_ID, 1, 8'h12);
    raw_packet(8'd2, CMD_READ, 'h0005, 1, 8'h00);

    // DONE packets pass unchanged and are not executed
    raw_packet(8'd0, CMD_WRITE | CMD_DONE, REG_CONTROL, 1, 8'h03);
    raw_packet(8'd0, CMD_READ | CMD_DONE, REG_OUT_DELAY, 2, 8'h3C);
    raw_packet(8'd0, CMD_WRITE | CMD_DONE | 8'h40, REG_SCHED_BASE, 2, 8'h01);
    raw_packet(8'd0, CMD_WRITE | CMD_DONE, REG_VERSION, 1, 8'h02);
    raw_packet(8'd0, CMD_READ | CMD_DONE, 'h0120, 1, 8'h00);
    expect_status(0, "after packets that this node does not execute");

    // Command bits other than DONE and [1:0] pass unchanged in an executed packet
    raw_packet(8'd0, CMD_WRITE | 8'h3C, REG_SCHED_BASE, 1, 8'h66);
    raw_packet(8'd0, CMD_READ | 8'h54, REG_SCHED_BASE, 1, 8'h00);
    read_all_registers();
    expect_status(0, "after the register checks");

    // Tables after the register checks
    u_ring_clock.period_ps = ring_fast_ps;
    load_tables();

    // TABLE_ADDR moves on after a launch, also after one that TABLE_SELECT = 3 drops
    load_word(0, 255, table_main[255]);
    read_span(REG_TABLE_SELECT, 2);
    u_ring.write8(REG_TABLE_SELECT, 3);
    u_ring.write8(REG_TABLE_ADDR, 17);
    u_ring.write_bytes(REG_TABLE_DATA, -1, 4);
    u_ring.write_bytes(REG_TABLE_DATA + 4, -1, 4);
    u_ring.write_bytes(REG_TABLE_DATA + 8, -1, 4);
    u_ring.write_bytes(REG_TABLE_DATA + 12, -1, 4);
    wait_tables_idle();
    read_span(REG_TABLE_SELECT, 2);
    expect_status(0, "after the table load");

    // Warp written across a frame start without COMMIT: the frame keeps its set (review finding DR-7)
    configure(ring_a);
    send_frame(0);
    wait_line(0, 4);
    data = new[11];
    for (int index = 0; index < 4; index++) begin
      data[index]     = byte'(ring_b.u0 >> (8 * index));
      data[4 + index] = byte'(ring_b.v0 >> (8 * index));
    end
    for (int index = 0; index < 3; index++) data[8 + index] = byte'(ring_b.a >> (8 * index));
    u_ring.write(REG_U0, data);
    send_frame(1);
    wait_line(1, 2);
    u_ring.write_bytes(REG_B, ring_b.b, 3);
    u_ring.write_bytes(REG_C, ring_b.c, 3);
    u_ring.write_bytes(REG_D, ring_b.d, 3);

    // COMMIT in mid-frame: the whole set takes effect at the next frame (Interface Specification, COMMIT)
    wait_line(1, 6);
    commit();
    expect_commit_pending();
    u_video.wait_sent();
    wait_commit_taken();

    // Second COMMIT while one is pending: the copy is made with the shadow values at acknowledgement
    send_frame(2);
    wait_line(2, 3);
    program_config(ring_c);
    commit();
    expect_commit_pending();
    wait_line(2, 6);
    program_config(ring_d);
    commit();
    wait_line(2, 9);
    program_config(ring_e);
    u_video.wait_sent();
    wait_commit_taken();

    // vsync rise inside a frame is ignored and sets SYNC_ERROR (Specification, Input frame)
    send_frame_as(3, timing_of(3), plan[3].out_delay, 5, 1'b0);
    u_video.wait_sent();
    expect_status(1 << ST_SYNC_ERROR, "after a vsync in mid-frame");
    clear_status(0);
    expect_status(1 << ST_SYNC_ERROR, "after writing 0 to STATUS");
    clear_status(1 << ST_SYNC_ERROR);
    expect_status(0, "after clearing SYNC_ERROR");
    configure(plan[4]);

    // Table reload in mid-frame: each pixel sees the old or the new word (Interface Specification, Ordering rules)
    send_frame(4);
    wait_line(4, 1);
    load_diagonal(1'b1);
    u_video.wait_sent();

    // A write during active video changes the cells for later pixels of the same frame (Specification, Table writes)
    if (u_video.old_words == 0 || u_video.new_words == 0) begin
      report($sformatf("the reload in mid-frame gave %0d old and %0d new colour values", u_video.old_words, u_video.new_words));
    end
    u_ring.flush();
    load_diagonal(1'b0);
    u_ring.flush();
    wait_tables_idle();

    send_frame(5);

    // A table word launched while the core is in reset is lost, and one launched after the reset lands (Interface
    // Specification, Ordering rules). Frame 6 is the first after the reset, so it uses its target and reads only the
    // diagonal cells, two of which the words address.
    if (table_alt[256 + LOST_CELL] === table_main[256 + LOST_CELL]
        || table_alt[512 + LANDED_CELL] === table_main[512 + LANDED_CELL]) begin
      report("the two table sets agree in a cell that the core reset check needs");
    end
    settle();
    fork
      pulse_reset(1, 400.0);
      begin
        #60;
        load_word(1, LOST_CELL, table_alt[256 + LOST_CELL]);
        u_ring.flush();
        if (rst_core_n !== 1'b0) report("the table word meant for the core reset was launched after it");
      end
    join
    wait_out_of_reset();
    wait_tables_idle();
    expect_status(0, "after a table word lost to a core reset");
    load_word(2, LANDED_CELL, table_alt[512 + LANDED_CELL]);
    u_video.cell_alt[2][LANDED_CELL] = 1'b1;
    wait_tables_idle();
    read_span(REG_TABLE_SELECT, 2);
    send_frame(6);
    u_video.wait_sent();
    if (u_video.cell_differs[1][LOST_CELL] == 0 || u_video.cell_differs[2][LANDED_CELL] == 0) begin
      report("frame 6 has no pixel in which the lost or the landed word would show");
    end
    finish_run(0);
  endtask

  // ==========================================================================
  // axi_ready: READY high and toggling on every channel
  // ==========================================================================

  function automatic void plan_axi_ready();
    for (int frame = 0; frame < 5; frame++) begin
      plan[frame] = base_config(128, 16, 64);
      plan[frame].v0          = 'h2000;
      plan[frame].sched_base  = 20;
      plan[frame].sched_slope = 1500;
      plan[frame].state_base0 = 'h0006_0FC0;
      plan[frame].state_base1 = 'h0007_0F80;
    end
  endfunction

  // Frames 5 to 27 of the case: three groups behind held reads, each numbered from 0 after a pixel reset. Frames 12
  // and 13 stand in for frames 5 and 6 of the first group, without state, where its frame 4 lost a pair.
  localparam int HELD_GROUP  = 5;
  localparam int HELD_TARGET = 12;
  localparam int EARLY_GROUP = 14;
  localparam int SLOW_GROUP  = 21;

  function automatic void plan_held_ready();
    for (int frame = HELD_GROUP; frame < SLOW_GROUP + 7; frame++) begin
      plan[frame] = base_config(32, 16, 63);
      plan[frame].state_base0 = 'h0010_3AF0;
      plan[frame].state_base1 = 'h0080_3390;
    end
    for (int frame = EARLY_GROUP; frame < SLOW_GROUP; frame++) begin
      plan[frame].out_delay   = 41;
      plan[frame].state_base0 = 'h0010_B710;
      plan[frame].state_base1 = 'h0080_60F0;
    end
  endfunction

  // Read data 20 to 60 ns after the AR handshake, write responses 4 to 30 ns after W
  localparam int HELD_READ_NS      = 20;
  localparam int HELD_READ_SPREAD  = 40;
  localparam int HELD_WRITE_NS     = 4;
  localparam int HELD_WRITE_SPREAD = 26;

  // First pair this many pixel clocks after each vsync rise, well above T_prefetch
  localparam int HELD_LEAD_IN = 242;

  // ARREADY rises this long before the first pair of frame 4
  localparam real HELD_RELEASE_NS  = 33.0;
  localparam real EARLY_RELEASE_NS = 67.0;

  // Frame 2 of the first two groups keeps the pairs that the ingress FIFO holds, lines 0 to 3, and writes their state.
  // It asks for R(0) and then for one row in each line that the sampler reaches, rows 0 to 8 at most (Specification,
  // Fetch order).
  localparam int FIFO_PAIRS   = 64;
  localparam int STALLED_ROWS = 9;

  // The third group holds row 15 of frame 2 until this many pixel clocks after frame 4's vsync. Line 14 is the first
  // line that names the row (Specification, Neighbours and weights), so frame 2 waits with its last two lines in the
  // ingress FIFO.
  localparam int WAITED_ROW  = 15;
  localparam int ROW_RELEASE = 96;

  function automatic frame_timing_t held_timing(int frame, int gap);
    frame_timing_t timing;
    timing.vsync_high = 1;
    timing.lead_in    = HELD_LEAD_IN;
    timing.line_gap   = gap;
    timing.tail       = plan[frame].out_delay + 31;
    timing.lines      = plan[frame].height;
    return timing;
  endfunction

  // Waits here poll on the 120 Hz pixel clock. The simulator gives every wait on an expression a trigger of its own,
  // which every run evaluates, and such waits slowed the runs without these groups by some 15%.
  task automatic pixel_cycles(input int count);
    repeat (count) @(posedge pix_120);
  endtask

  // The source drives a slot at a falling edge, so the poll sees it half a pixel clock later
  task automatic await_vsync(input int frame);
    while (u_video.drv_position != (frame << 16)) @(posedge pix_120);
  endtask

  task automatic await_sent();
    while (u_video.open_jobs != 0) @(posedge pix_120);
  endtask

  // A frame queued at the rising edge after the last slot of the one before follows it back to back. Frames whose
  // reads come after a later vsync are queued on the video side only.
  function automatic void queue_held_frame(input int frame, input frame_timing_t timing, input bit transfers);
    if (transfers) begin
      u_axi.begin_frame(frame, info_enable[frame] != 0, info_use_state[frame] != 0, info_read_base[frame],
                        info_write_base[frame], info_width[frame] * info_height[frame], 1'b0);
    end
    u_video.queue_frame(frame, timing, plan[frame].out_delay, -1);
  endfunction

  // STATUS read until INGRESS_OVERFLOW shows or the source has sent the frame's lines. Every pair sent after the read
  // that shows the bit came after a loss.
  task automatic watch_overflow(input int frame, output bit lost);
    int status;
    lost = 1'b0;
    while ((u_video.drv_position >>> 16) != frame) @(posedge pix_120);
    while (!lost && (u_video.drv_position >>> 16) == frame
           && (u_video.drv_position & 'hFFFF) <= plan[frame].height) begin
      read_register(REG_STATUS, status);
      if ((status & (1 << ST_INGRESS_OVERFLOW)) != 0) begin
        lost = 1'b1;
        if ((u_video.drv_position >>> 16) == frame && u_video.drv_index < u_video.lost_after[frame]) begin
          u_video.lost_after[frame] = u_video.drv_index;
        end
      end
    end
  endtask

  // STATUS read and cleared in the middle of a frame's lead-in. Every event of the frame before is in STATUS by then,
  // at most 33 pixel clocks and 3 ring clocks after its last slot (Interface Specification, Status).
  task automatic clear_in_lead_in(input int frame, input int bits, output int status);
    byte data[];
    int  packet;
    await_vsync(frame);
    pixel_cycles(HELD_LEAD_IN / 2);
    read_register(REG_STATUS, status);
    data    = new[1];
    data[0] = byte'(bits);
    packet  = u_ring.send(8'd0, CMD_WRITE, REG_STATUS, data);
    while (u_ring.done_through < packet) @(posedge ring_clk);
    if (u_video.drv_position != (frame << 16)) begin
      report($sformatf("the STATUS clear in the lead-in of case frame %0d landed after its first pair", frame));
    end
  endtask

  // Frames 0 and 1 of a group, whole and with no line waiting. The lead-in and the line period meet the bounds for the
  // longest latencies (Specification, Frame start and latency bounds).
  task automatic start_held_group(input int group, input string name);
    frame_timing_t whole;
    real           period_ns;
    real           prefetch_ns;
    int            gap;
    u_ring_clock.period_ps = 20000;
    u_axi.ready_mode    = 0;
    u_axi.read_latency  = HELD_READ_NS;
    u_axi.read_spread   = HELD_READ_SPREAD;
    u_axi.write_latency = HELD_WRITE_NS;
    u_axi.write_spread  = HELD_WRITE_SPREAD;
    start_case(plan[group]);

    period_ns   = pixel_period_ns(group);
    prefetch_ns = HELD_WRITE_NS + HELD_WRITE_SPREAD
                  + (7 * ((plan[group].width + 255) / 256 + 1) + 15) / 16 * (HELD_READ_NS + HELD_READ_SPREAD)
                  + plan[group].width / 2 + 200;
    if (HELD_LEAD_IN * period_ns < prefetch_ns) begin
      report($sformatf("%s: the lead-in of %0.1f ns is shorter than T_prefetch, %0.1f ns", name,
                       HELD_LEAD_IN * period_ns, prefetch_ns));
    end
    gap = int'($ceil((HELD_READ_NS + HELD_READ_SPREAD + plan[group].width / 16 + 100) / period_ns))
          - plan[group].width / 2;
    whole = held_timing(group, gap);
    for (int frame = group; frame < group + 2; frame++) begin
      await_sent();
      queue_held_frame(frame, whole, 1'b1);
    end
    await_sent();
    pixel_cycles(40);
    expect_status(0, $sformatf("after frames 0 and 1 of %s", name));
  endtask

  // A frame 4 that lost no pair wrote the model's state for its targets, and its zero pairs are late ones at its start,
  // as the core drains faster than the source sends
  function automatic void check_whole_resumed(int resumed, string name);
    int pairs;
    int beats;
    int differing;
    pairs     = plan[resumed].width * plan[resumed].height / 2;
    beats     = pairs / 8;
    differing = u_axi.differing_beats(resumed, info_write_base[resumed], beats);
    if (u_axi.stored_beats[resumed] != beats || differing != 0) begin
      report($sformatf("%s: frame 4 wrote %0d of %0d state beats, %0d of them unlike the model's", name,
                       u_axi.stored_beats[resumed], beats, differing));
    end
    if (u_video.zero_pairs[resumed] > 0 && (u_video.first_zero[resumed] != 0
                                            || u_video.last_zero[resumed] != u_video.zero_pairs[resumed] - 1)) begin
      report($sformatf("%s: frame 4 left %0d pairs zero from pair %0d to %0d, not all at its start", name,
                       u_video.zero_pairs[resumed], u_video.first_zero[resumed], u_video.last_zero[resumed]));
    end
    if (u_video.exact_pairs[resumed] == 0) begin
      report($sformatf("%s: frame 4 left no exact pair, so its state source went unchecked", name));
    end else if (u_video.exact_pairs[resumed] + u_video.zero_pairs[resumed] != pairs) begin
      report($sformatf("%s: frame 4 left %0d pairs exact and %0d zero of %0d", name, u_video.exact_pairs[resumed],
                       u_video.zero_pairs[resumed], pairs));
    end
  endfunction

  // Frames 5 and 6 right behind frame 4 at the same timing, both exact. Frame 5 reads state unless frame 4 lost a
  // pair, which the AXI checks cover.
  task automatic finish_held_group(input int next, input int last, input frame_timing_t timing, input bit reads,
                                   input string name);
    int pairs;
    int next_rows;
    pairs = plan[next].width * plan[next].height / 2;
    await_sent();
    next_rows = u_axi.read_frame_bursts;
    queue_held_frame(last, timing, 1'b1);
    if (reads && next_rows == 0) report($sformatf("%s: frame 5 read no state after a whole frame 4", name));
    await_sent();
    pixel_cycles(40);
    expect_status(0, $sformatf("after frames 5 and 6 of %s", name));
    if (u_video.exact_pairs[next] != pairs || u_video.exact_pairs[last] != pairs) begin
      report($sformatf("%s: frames 5 and 6 left %0d and %0d of %0d pairs exact", name, u_video.exact_pairs[next],
                       u_video.exact_pairs[last], pairs));
    end
    $display("%s: frame 5 (case frame %0d) %0d read requests, frames 5 and 6 %0d and %0d pairs exact", name, next,
             next_rows, u_video.exact_pairs[next], u_video.exact_pairs[last]);
    close_case(name);
  endtask

  // Frames 2, 3 and 4 of a group come back to back, and ARREADY is held low from a pixel clock before frame 2's vsync
  // until release_ns before frame 4's first pair. Holding ARREADY is legal, and t_R counts from the handshake. Frame 2
  // reads state, so it stalls on its first rows. It keeps the pairs in the ingress FIFO and loses the rest, and frame
  // 3 loses every pair. Frame 3 still takes its number, so frame 4 writes the buffer at STATE_BASE1. Frame 4 begins
  // a frame of its own at its first-marked pair and uses its target, because frame 3 lost pairs. Each of its pairs
  // leaves exact, or as zero where lost or late (Specification, Frame start in the core; State validity). Frame 5
  // reads the state of frame 4, or where frame 4 lost a pair it uses its target and case frame target_next stands in
  // for it. A target_next of -1 means that frame 4 must lose no pair.
  task automatic held_ready_case(input int group, input real release_ns, input int target_next, input string name);
    frame_timing_t timing;
    real           period_ns;
    int            stalled;
    int            dropped;
    int            resumed;
    int            next;
    int            last;
    int            beats;
    int            reads;
    int            rows;
    int            status;
    int            expected;
    int            ignored;
    bit            lost[3];
    bit            chosen;
    string         outcome;
    stalled   = group + 2;
    dropped   = group + 3;
    resumed   = group + 4;
    next      = group + 5;
    last      = group + 6;
    beats     = plan[group].width * plan[group].height / 16;
    period_ns = pixel_period_ns(group);
    start_held_group(group, name);

    // Frames 2 to 4 back to back with lines 4 clocks apart
    timing = held_timing(stalled, 4);
    u_video.frame_lossy_ok[stalled] = 1'b1;
    u_video.frame_lossy_ok[dropped] = 1'b1;
    u_video.frame_lossy_ok[resumed] = 1'b1;
    u_video.lost_after[dropped]     = -1;
    u_axi.ar_hold = 1'b1;
    pixel_cycles(1);
    queue_held_frame(stalled, timing, 1'b1);
    u_axi.allow_truncation(stalled, 1'b0);
    chosen = 1'b0;
    rows   = 0;
    fork
      begin
        // The read checks stay with frame 2, whose reads come after the vsyncs of frames 3 and 4
        for (int frame = dropped; frame <= resumed; frame++) begin
          await_sent();
          queue_held_frame(frame, timing, 1'b0);
        end

        await_vsync(resumed);
        #(HELD_LEAD_IN * period_ns - period_ns / 2.0 - release_ns);
        if (axi_arvalid !== 1'b1) report($sformatf("%s: no read request of frame 2 waited on ARREADY", name));
        reads = u_axi.ar_count;
        u_axi.ar_hold = 1'b0;
        for (int cycle = 0; cycle < 200 && u_axi.ar_count == reads; cycle++) @(negedge core_clk);
        if (u_axi.ar_count == reads) report($sformatf("%s: no read request was taken after ARREADY rose", name));

        // Frame 4's writes are expected from frame 2's first read on, because that read checks every frame listed
        // ahead of it for open writes. Their data is checked once frame 4 has arrived.
        u_axi.expect_writes(resumed, info_write_base[resumed], beats);

        // Frame 5 right behind frame 4
        await_sent();
        rows   = u_axi.read_frame_bursts;
        chosen = lost[2];
        if (chosen && target_next < 0) begin
          report($sformatf("%s: frame 4 lost a pair, but ARREADY rose early enough for all of its pairs", name));
        end else if (chosen) begin
          next = target_next;
          last = target_next + 1;
        end
        queue_held_frame(next, timing, 1'b1);
      end
      for (int frame = stalled; frame <= resumed; frame++) begin
        if (frame > stalled) clear_in_lead_in(frame, 1 << ST_INGRESS_OVERFLOW, ignored);
        watch_overflow(frame, lost[frame - stalled]);
      end
    join

    // Frame 2's late pairs set EGRESS_UNDERFLOW, and a loss in frame 4 sets INGRESS_OVERFLOW again
    clear_in_lead_in(next, (1 << ST_INGRESS_OVERFLOW) | (1 << ST_EGRESS_UNDERFLOW), status);
    expected = (1 << ST_EGRESS_UNDERFLOW) | (chosen ? (1 << ST_INGRESS_OVERFLOW) : 0);
    if ((status & ~(1 << ST_INGRESS_OVERFLOW)) != (1 << ST_EGRESS_UNDERFLOW)) begin
      report($sformatf("%s: STATUS is %02h after frame 4, expected %02h", name, status, expected));
    end else if (status != expected) begin
      report($sformatf("%s: frame 4 showed a loss only after its last pair, too late for the choice of frame 5", name));
    end

    // Frame 2 stalled with the FIFO full
    if (!lost[0]) report($sformatf("%s: frame 2 lost no pair while ARREADY was low, so it never stalled", name));
    if (u_axi.stored_beats[stalled] != FIFO_PAIRS / 8) begin
      report($sformatf("%s: frame 2 wrote %0d state beats, expected %0d for the %0d pairs of the ingress FIFO", name,
                       u_axi.stored_beats[stalled], FIFO_PAIRS / 8, FIFO_PAIRS));
    end
    if (rows < 1 || rows > STALLED_ROWS) begin
      report($sformatf("%s: %0d read requests from frame 2's stall to frame 5, expected 1 to %0d, as frame 4 reads no state",
                       name, rows, STALLED_ROWS));
    end

    // Frame 3 lost every pair
    if (!lost[1]) report($sformatf("%s: INGRESS_OVERFLOW stayed clear while frame 3 arrived", name));

    if (!chosen) check_whole_resumed(resumed, name);
    outcome = chosen ? "lost pairs" : "lost none";
    $display("%s: frame 2 INGRESS_OVERFLOW after pair %0d, %0d state beats, %0d read requests to frame 5", name,
             u_video.lost_after[stalled], u_axi.stored_beats[stalled], rows);
    $display("%s: frame 4 %s, %0d pairs zero, %0d exact, INGRESS_OVERFLOW after pair %0d", name, outcome,
             u_video.zero_pairs[resumed], u_video.exact_pairs[resumed], u_video.lost_after[resumed]);
    finish_held_group(next, last, timing, !chosen, name);
  endtask

  // Frame 2 of the group waits for row 15 with its last two lines in the ingress FIFO. Frame 3 arrives, fills the
  // FIFO and loses its later pairs, and frame 4's vsync comes before the row returns, so two frame starts reach the
  // core while frame 2 is still in it. Frame 2's waiting pairs and all of frame 3 miss their slots. Frame 3 reads the
  // state of frame 2, which is whole, and frame 4 must not take frame 3's pairs as its own. It uses its target, because
  // frame 3 lost pairs, and its pairs leave exact or as zero where late (Specification, Frame start in the core).
  task automatic slow_row_case(input int group, input string name);
    frame_timing_t timing;
    int            waiting;
    int            crowded;
    int            resumed;
    int            pairs;
    int            beats;
    int            queued;
    int            held;
    int            reads;
    int            status;
    int            ignored;
    bit            lost[3];
    waiting = group + 2;
    crowded = group + 3;
    resumed = group + 4;
    pairs   = plan[group].width * plan[group].height / 2;
    beats   = pairs / 8;
    queued  = pairs - (WAITED_ROW - 1) * plan[group].width / 2;
    start_held_group(group, name);

    timing = held_timing(waiting, 4);
    u_video.frame_lossy_ok[waiting] = 1'b1;
    u_video.frame_lossy_ok[crowded] = 1'b1;
    u_video.frame_lossy_ok[resumed] = 1'b1;
    held = u_axi.held_bursts;
    u_axi.hold_address = info_read_base[waiting] + WAITED_ROW * plan[waiting].width;
    u_axi.hold_reads   = 1'b1;
    queue_held_frame(waiting, timing, 1'b1);
    fork
      begin
        // Frame 3 reads the state of frame 2, so the read checks move on with it. Frame 4 is queued on the video side
        // only, because frame 3 reads after its vsync.
        for (int frame = crowded; frame <= resumed; frame++) begin
          await_sent();
          queue_held_frame(frame, timing, frame == crowded);
        end
        u_axi.allow_truncation(crowded, 1'b0);

        await_vsync(resumed);
        pixel_cycles(ROW_RELEASE);
        if (u_axi.held_bursts == held || u_axi.stored_beats[waiting] >= beats) begin
          report($sformatf("%s: frame 2 was not waiting for row %0d at frame 4's vsync", name, WAITED_ROW));
        end
        reads = u_axi.ar_count;
        u_axi.hold_reads = 1'b0;
        for (int cycle = 0; cycle < 1000 && u_axi.ar_count == reads; cycle++) @(negedge core_clk);
        if (u_axi.ar_count == reads) report($sformatf("%s: frame 3 read no state after the whole frame 2", name));
        u_axi.expect_writes(resumed, info_write_base[resumed], beats);

        await_sent();
        if (lost[2]) report($sformatf("%s: frame 4 lost a pair, but row %0d returned early enough for all of its pairs",
                                      name, WAITED_ROW));
        queue_held_frame(group + 5, timing, 1'b1);
      end
      for (int frame = waiting; frame <= resumed; frame++) begin
        if (frame > waiting) clear_in_lead_in(frame, 1 << ST_INGRESS_OVERFLOW, ignored);
        watch_overflow(frame, lost[frame - waiting]);
      end
    join

    // Frames 2 and 3 set EGRESS_UNDERFLOW
    clear_in_lead_in(group + 5, (1 << ST_INGRESS_OVERFLOW) | (1 << ST_EGRESS_UNDERFLOW), status);
    if (status != 1 << ST_EGRESS_UNDERFLOW) begin
      report($sformatf("%s: STATUS is %02h after frame 4, expected %02h", name, status, 1 << ST_EGRESS_UNDERFLOW));
    end

    // Frame 2 lost nothing and left its waiting lines late. Its state is whole, as the write checks show.
    if (lost[0]) report($sformatf("%s: frame 2 lost a pair, but the ingress FIFO holds its waiting lines", name));
    if (u_video.zero_pairs[waiting] == 0) begin
      report($sformatf("%s: frame 2 left no pair late, so it never waited for row %0d", name, WAITED_ROW));
    end else if (u_video.last_zero[waiting] != pairs - 1
                 || u_video.last_zero[waiting] - u_video.first_zero[waiting] + 1 != u_video.zero_pairs[waiting]
                 || u_video.exact_pairs[waiting] + u_video.zero_pairs[waiting] != pairs) begin
      report($sformatf("%s: frame 2 left %0d pairs exact and %0d zero from pair %0d to %0d, expected the zero ones last",
                       name, u_video.exact_pairs[waiting], u_video.zero_pairs[waiting], u_video.first_zero[waiting],
                       u_video.last_zero[waiting]));
    end

    // Frame 3 kept the pairs that fit beside frame 2's waiting lines and wrote their state
    if (!lost[1]) report($sformatf("%s: INGRESS_OVERFLOW stayed clear while frame 3 arrived", name));
    if (u_axi.stored_beats[crowded] != (FIFO_PAIRS - queued) / 8) begin
      report($sformatf("%s: frame 3 wrote %0d state beats, expected %0d for the %0d pairs beside frame 2's %0d", name,
                       u_axi.stored_beats[crowded], (FIFO_PAIRS - queued) / 8, FIFO_PAIRS - queued, queued));
    end

    check_whole_resumed(resumed, name);
    $display("%s: frame 2 %0d pairs late, frame 3 INGRESS_OVERFLOW after pair %0d and %0d state beats", name,
             u_video.zero_pairs[waiting], u_video.lost_after[crowded], u_axi.stored_beats[crowded]);
    $display("%s: frame 4 %0d pairs zero, %0d exact", name, u_video.zero_pairs[resumed], u_video.exact_pairs[resumed]);
    finish_held_group(group + 5, group + 6, timing, 1'b1, name);
  endtask

  // Group of case frames 28 to 49, in which 16 accepted frames wait to begin and the frame counts wrap
  localparam int WRAP_GROUP = 28;
  localparam int WRAP_LOST  = 16;

  // ARREADY rises this many pixel clocks after frame 19's vsync. Frame 2 then drains well before frame 19's first pair.
  localparam int WRAP_RELEASE = 40;

  function automatic void plan_wrap_ready();
    for (int frame = WRAP_GROUP; frame < WRAP_GROUP + WRAP_LOST + 6; frame++) begin
      plan[frame] = base_config(32, 16, 40);
      plan[frame].sched_base  = 30;
      plan[frame].sched_slope = 3584;
      plan[frame].state_base0 = 'h0012_4C30;
      plan[frame].state_base1 = 'h0084_1A50;
    end
  endfunction

  // Shortest legal lead-in
  function automatic int shortest_lead_in(int frame);
    real prefetch_ns;
    int  lead_in;
    prefetch_ns = HELD_WRITE_NS + HELD_WRITE_SPREAD
                  + (7 * ((plan[frame].width + 255) / 256 + 1) + 15) / 16 * (HELD_READ_NS + HELD_READ_SPREAD)
                  + plan[frame].width / 2 + 200;
    lead_in = int'($ceil(prefetch_ns / pixel_period_ns(frame)));
    return (lead_in > 64) ? lead_in : 64;
  endfunction

  // STATUS read and cleared just after the frame's first pair. The lead-in and the tail before it are longer than the
  // 33 pixel clocks and 3 ring clocks of an event, so the bit shows again only for pairs of this frame.
  task automatic clear_in_lines(input int frame, input int bits, output int status);
    byte data[];
    int  packet;
    while ((u_video.drv_position >>> 16) != frame || u_video.drv_index < 0) @(posedge pix_120);
    read_register(REG_STATUS, status);
    data    = new[1];
    data[0] = byte'(bits);
    packet  = u_ring.send(8'd0, CMD_WRITE, REG_STATUS, data);
    while (u_ring.done_through < packet) @(posedge ring_clk);
  endtask

  // A frame that uses its targets and lost no pair wrote the model's state, and its zero pairs are late ones at its start
  function automatic void check_target_frame(int frame, string label, string name);
    int pairs;
    int beats;
    int differing;
    pairs     = plan[frame].width * plan[frame].height / 2;
    beats     = pairs / 8;
    differing = u_axi.differing_beats(frame, info_write_base[frame], beats);
    if (u_axi.stored_beats[frame] != beats || differing != 0) begin
      report($sformatf("%s: %s wrote %0d of %0d state beats at %08h, %0d of them unlike the model's", name, label,
                       u_axi.stored_beats[frame], beats, info_write_base[frame], differing));
    end
    if (u_video.zero_pairs[frame] > 0 && (u_video.first_zero[frame] != 0
                                          || u_video.last_zero[frame] != u_video.zero_pairs[frame] - 1)) begin
      report($sformatf("%s: %s left %0d pairs zero from pair %0d to %0d, not all at its start", name, label,
                       u_video.zero_pairs[frame], u_video.first_zero[frame], u_video.last_zero[frame]));
    end
    if (u_video.exact_pairs[frame] == 0) begin
      report($sformatf("%s: %s left no exact pair, so its state source went unchecked", name, label));
    end else if (u_video.exact_pairs[frame] + u_video.zero_pairs[frame] != pairs) begin
      report($sformatf("%s: %s left %0d pairs exact and %0d zero of %0d", name, label, u_video.exact_pairs[frame],
                       u_video.zero_pairs[frame], pairs));
    end
  endfunction

  // Frame 2 reads state while ARREADY is held low from a pixel clock before its vsync, so it stalls with the ingress
  // FIFO full. Frames 3 to 18 follow at the shortest legal timing and lose every pair, so 16 accepted frames wait to
  // begin, and ARREADY rises in frame 19's lead-in. Frame 19 is then begun from the head of the FIFO and frame 20 at
  // its frame start, both with their targets, and frame 21 reads the state of frame 20. Every frame keeps its own
  // number, which picks its buffers (Specification, Frame start in the core; State validity).
  task automatic wrap_ready_case(input int group, input string name);
    frame_timing_t timing;
    frame_timing_t short_timing;
    int            stalled;
    int            resumed;
    int            begun;
    int            last;
    int            pairs;
    int            beats;
    int            accepted;
    int            behind;
    int            reads;
    int            rows;
    int            begun_reads;
    int            status;
    int            seen;
    int            others;
    bit            lost[WRAP_LOST + 2];
    stalled = group + 2;
    resumed = stalled + WRAP_LOST + 1;
    begun   = resumed + 1;
    last    = resumed + 2;
    pairs   = plan[group].width * plan[group].height / 2;
    beats   = pairs / 8;
    others  = ~((1 << ST_INGRESS_OVERFLOW) | (1 << ST_EGRESS_UNDERFLOW)) & 'hFF;
    start_held_group(group, name);

    // Frames 2 to 18 and 21 at the shortest lead-in. Frames 19 and 20 keep the held one, which leaves room for
    // ARREADY's rise and the STATUS clears.
    timing               = held_timing(stalled, 4);
    short_timing         = timing;
    short_timing.lead_in = shortest_lead_in(stalled);
    for (int frame = stalled; frame <= resumed; frame++) u_video.frame_lossy_ok[frame] = 1'b1;
    for (int frame = stalled + 1; frame < resumed; frame++) u_video.lost_after[frame] = -1;
    accepted = u_video.frames_accepted;
    behind   = 0;
    rows     = 0;
    u_axi.ar_hold = 1'b1;
    pixel_cycles(1);
    queue_held_frame(stalled, short_timing, 1'b1);
    u_axi.allow_truncation(stalled, 1'b0);
    fork
      begin
        // Frames 3 to 19 on the video side only, as frame 2 still reads
        for (int frame = stalled + 1; frame <= resumed; frame++) begin
          await_sent();
          queue_held_frame(frame, (frame < resumed) ? short_timing : timing, 1'b0);
        end

        // Frame 2 still waits on ARREADY behind every later frame start
        await_vsync(resumed);
        pixel_cycles(2);
        behind = u_video.frames_accepted - accepted - 1;
        if (axi_arvalid !== 1'b1 || u_axi.stored_beats[stalled] != 0) begin
          report($sformatf("%s: frame 2 was not waiting on ARREADY at frame 19's vsync", name));
        end
        if (behind < WRAP_LOST) begin
          report($sformatf("%s: %0d frames started behind frame 2 by frame 19's vsync, expected %0d or more", name,
                           behind, WRAP_LOST));
        end

        // ARREADY back in frame 19's lead-in
        pixel_cycles(WRAP_RELEASE - 2);
        reads = u_axi.ar_count;
        u_axi.ar_hold = 1'b0;
        for (int cycle = 0; cycle < 200 && u_axi.ar_count == reads; cycle++) @(negedge core_clk);
        if (u_axi.ar_count == reads) report($sformatf("%s: no read request was taken after ARREADY rose", name));
        if (u_video.drv_position != (resumed << 16)) begin
          report($sformatf("%s: ARREADY rose after frame 19's first pair", name));
        end
        u_axi.expect_writes(resumed, info_write_base[resumed], beats);

        // Frame 20 right behind frame 19
        await_sent();
        rows = u_axi.ar_count - reads;
        begun_reads = u_axi.ar_count;
        queue_held_frame(begun, timing, 1'b1);
      end
      for (int frame = stalled; frame <= resumed; frame++) begin
        if (frame > stalled && frame < resumed) clear_in_lines(frame, 1 << ST_INGRESS_OVERFLOW, seen);
        if (frame == resumed) clear_in_lead_in(frame, 1 << ST_INGRESS_OVERFLOW, seen);
        if (frame > stalled && (seen & others) != 0) begin
          report($sformatf("%s: STATUS is %02h in frame %0d, with more than the losses", name, seen, frame - group));
        end
        watch_overflow(frame, lost[frame - stalled]);
      end
    join

    // Frame 2's late pairs set EGRESS_UNDERFLOW, and frame 19 loses none
    clear_in_lead_in(begun, (1 << ST_INGRESS_OVERFLOW) | (1 << ST_EGRESS_UNDERFLOW), status);
    if (status != 1 << ST_EGRESS_UNDERFLOW) begin
      report($sformatf("%s: STATUS is %02h after frame 19, expected %02h", name, status, 1 << ST_EGRESS_UNDERFLOW));
    end

    // Frame 19's buffer is checked before frame 21 writes it again
    await_sent();
    begun_reads = u_axi.ar_count - begun_reads;
    if (lost[WRAP_LOST + 1]) report($sformatf("%s: frame 19 lost a pair, but ARREADY rose in its lead-in", name));
    check_target_frame(resumed, "frame 19", name);

    // Frame 21 right behind frame 20, which reads no state
    queue_held_frame(last, short_timing, 1'b1);
    await_sent();
    pixel_cycles(40);
    expect_status(0, $sformatf("after frames 20 and 21 of %s", name));

    // Frame 2 stalled with the FIFO full and read only its first rows
    if (!lost[0]) report($sformatf("%s: frame 2 lost no pair while ARREADY was low, so it never stalled", name));
    if (u_axi.stored_beats[stalled] != FIFO_PAIRS / 8) begin
      report($sformatf("%s: frame 2 wrote %0d state beats, expected %0d for the %0d pairs of the ingress FIFO", name,
                       u_axi.stored_beats[stalled], FIFO_PAIRS / 8, FIFO_PAIRS));
    end
    if (rows < 1 || rows > STALLED_ROWS) begin
      report($sformatf("%s: %0d read requests from ARREADY's rise to frame 20, expected 1 to %0d, as frame 19 reads no state",
                       name, rows, STALLED_ROWS));
    end

    // Frames 3 to 18 lost every pair
    for (int frame = stalled + 1; frame < resumed; frame++) begin
      if (!lost[frame - stalled] || u_video.zero_pairs[frame] != pairs) begin
        report($sformatf("%s: frame %0d left %0d of %0d pairs zero, INGRESS_OVERFLOW %s in its lines", name,
                         frame - group, u_video.zero_pairs[frame], pairs, lost[frame - stalled] ? "set" : "clear"));
      end
    end

    // Frame 20 at its frame start with its targets, frame 21 on frame 20's state
    if (begun_reads != 0) report($sformatf("%s: frame 20 made %0d read requests, expected none", name, begun_reads));
    if (u_axi.read_frame_bursts == 0) report($sformatf("%s: frame 21 read no state after a whole frame 20", name));
    if (u_video.exact_pairs[begun] != pairs || u_video.exact_pairs[last] != pairs) begin
      report($sformatf("%s: frames 20 and 21 left %0d and %0d of %0d pairs exact", name, u_video.exact_pairs[begun],
                       u_video.exact_pairs[last], pairs));
    end

    $display("%s: %0d frame starts behind frame 2, which showed INGRESS_OVERFLOW after pair %0d and wrote %0d state beats",
             name, behind, u_video.lost_after[stalled], u_axi.stored_beats[stalled]);
    $display("%s: frame 19 %0d pairs zero, %0d exact, %0d read requests from ARREADY's rise to frame 20", name,
             u_video.zero_pairs[resumed], u_video.exact_pairs[resumed], rows);
    $display("%s: frames 20 and 21 %0d and %0d read requests, %0d and %0d pairs exact", name, begun_reads,
             u_axi.read_frame_bursts, u_video.exact_pairs[begun], u_video.exact_pairs[last]);
    close_case(name);
  endtask

  // Late groups, case frames 50 to 56 and 57 to 63
  localparam int BASES_GROUP = 50;
  localparam int POSE_GROUP  = 57;

  // Source timing in pixel clocks. Frame 4's lead-in is long, so that the core finishes frames 2 and 3 ahead of its
  // first pair.
  localparam int LATE_LEAD_IN   = 241;
  localparam int LATE_LINE      = 142;
  localparam int FOURTH_LEAD_IN = 1132;

  // Only the last pixel of frame 2 names row 7. Its answer is held until this long after frame 4's vsync rise.
  localparam int  LATE_ROW        = 7;
  localparam real LATE_RELEASE_NS = 100.0;

  function automatic void plan_late_groups();
    for (int frame = BASES_GROUP; frame < POSE_GROUP + 7; frame++) begin
      plan[frame] = base_config(16, 8, (frame < POSE_GROUP) ? 47 : 57);
      plan[frame].v0          = 'h0FFF_228F;
      plan[frame].c           = 'h0_0AE1;
      plan[frame].sched_base  = 114;
      plan[frame].sched_slope = 56064;
      plan[frame].state_base0 = (frame < POSE_GROUP) ? 'h0010_5130 : 'h0010_5CA0;
      plan[frame].state_base1 = (frame < POSE_GROUP) ? 'h0080_BB00 : 'h0080_4450;
    end

    // Second sets
    for (int frame = BASES_GROUP + 5; frame < BASES_GROUP + 7; frame++) begin
      plan[frame].state_base0 = 'h0011_5130;
      plan[frame].state_base1 = 'h0081_BB00;
    end
    for (int frame = POSE_GROUP + 5; frame < POSE_GROUP + 7; frame++) plan[frame].u0 = 'h001_0000;
  endfunction

  function automatic frame_timing_t late_timing(int frame, int lead_in);
    frame_timing_t timing;
    timing         = held_timing(frame, LATE_LINE - plan[frame].width / 2);
    timing.lead_in = lead_in;
    return timing;
  endfunction

  // Random words of tables_alt.hex, loaded at the fast ring period
  task automatic load_random_tables();
    byte data[];
    if (!has_alt) begin
      report("the axi_ready case has no random table set");
      return;
    end
    data = new[16];
    u_ring_clock.period_ps = ring_fast_ps;
    for (int colour = 0; colour < 3; colour++) begin
      u_ring.write8(REG_TABLE_SELECT, colour);
      u_ring.write8(REG_TABLE_ADDR, 0);
      for (int address = 0; address < 256; address++) begin
        for (int index = 0; index < 16; index++) begin
          data[index] = byte'(table_alt[256 * colour + address] >> (8 * index));
        end
        u_ring.write(REG_TABLE_DATA, data);
        wait (u_ring.requests.size() < 8);
      end
    end
    u_ring.flush();
    wait_tables_idle();
    u_ring_clock.period_ps = 20000;
  endtask

  // Frames 0 and 1 of a late group
  task automatic start_late_group(input int group, input string name);
    frame_timing_t timing;
    real           period_ns;
    real           prefetch_ns;
    real           line_ns;
    u_ring_clock.period_ps = 20000;
    u_axi.ready_mode    = 0;
    u_axi.read_latency  = HELD_READ_NS;
    u_axi.read_spread   = HELD_READ_SPREAD;
    u_axi.write_latency = HELD_WRITE_NS;
    u_axi.write_spread  = HELD_WRITE_SPREAD;
    start_case(plan[group]);

    // Latency bounds
    period_ns   = pixel_period_ns(group);
    prefetch_ns = HELD_WRITE_NS + HELD_WRITE_SPREAD
                  + (7 * ((plan[group].width + 255) / 256 + 1) + 15) / 16 * (HELD_READ_NS + HELD_READ_SPREAD)
                  + plan[group].width / 2 + 200;
    line_ns     = HELD_READ_NS + HELD_READ_SPREAD + plan[group].width / 16 + 100;
    if (LATE_LEAD_IN * period_ns < prefetch_ns || LATE_LINE * period_ns < line_ns) begin
      report($sformatf("%s: lead-in %0.1f ns and line %0.1f ns, below T_prefetch %0.1f ns or the line bound %0.1f ns",
                       name, LATE_LEAD_IN * period_ns, LATE_LINE * period_ns, prefetch_ns, line_ns));
    end

    timing = late_timing(group, LATE_LEAD_IN);
    for (int frame = group; frame < group + 2; frame++) begin
      await_sent();
      queue_held_frame(frame, timing, 1'b1);
    end
    await_sent();
    if (u_axi.read_frame_bursts == 0) report($sformatf("%s: frame 1 read no state after a whole frame 0", name));
    pixel_cycles(40);
    expect_status(0, $sformatf("after frames 0 and 1 of %s", name));
  endtask

  // Frame 2 waits at its last pixel for row 7, and every pair of frame 3 waits behind it in the ingress FIFO and misses
  // its slot. The set committed in frame 3's lead-in is held until the core has begun frames 3 and 4, which it does
  // only after frame 4's vsync, so both keep the group's first set and read state at its bases. The second set applies
  // from frame 5 (Specification, Between frames and State validity).
  task automatic late_set_case(input int group, input string name);
    frame_timing_t timing;
    int            waiting;
    int            late;
    int            fourth;
    int            pairs;
    int            beats;
    int            held;
    int            busy;
    int            status;
    int            reads[7];
    waiting = group + 2;
    late    = group + 3;
    fourth  = group + 4;
    pairs   = plan[group].width * plan[group].height / 2;
    beats   = pairs / 8;
    start_late_group(group, name);

    // Second set, shadow only
    program_config(plan[group + 5]);

    // Frames 2 to 4 back to back. Frames 3 and 4 are queued on the video side only, as the core begins them after
    // frame 4's vsync.
    timing = late_timing(waiting, LATE_LEAD_IN);
    u_video.frame_lossy_ok[waiting] = 1'b1;
    u_video.frame_lossy_ok[late]    = 1'b1;
    held = u_axi.held_bursts;
    u_axi.hold_address = info_read_base[waiting] + LATE_ROW * plan[waiting].width;
    u_axi.hold_reads   = 1'b1;
    queue_held_frame(waiting, timing, 1'b1);
    u_video.queue_frame(late, timing, plan[late].out_delay, -1);
    u_video.queue_frame(fourth, late_timing(fourth, FOURTH_LEAD_IN), plan[fourth].out_delay, -1);

    // COMMIT in frame 3's lead-in
    await_vsync(late);
    commit();
    reads[2] = u_axi.read_frame_bursts;
    if (u_axi.held_bursts == held || u_axi.stored_beats[waiting] != beats - 1) begin
      report($sformatf("%s: frame 2 was not waiting for row %0d at frame 3's vsync (%0d of %0d state beats, %0d held reads)",
                       name, LATE_ROW, u_axi.stored_beats[waiting], beats, u_axi.held_bursts - held));
    end
    u_axi.begin_frame(late, info_enable[late] != 0, info_use_state[late] != 0, info_read_base[late],
                      info_write_base[late], info_width[late] * info_height[late], 1'b0);
    read_register(REG_BUSY, busy);
    if ((busy & 1) == 0) begin
      report($sformatf("%s: BUSY is %02h after the COMMIT in frame 3, expected COMMIT_PENDING", name, busy));
    end

    // Row 7 after frame 4's vsync
    await_vsync(fourth);
    if (u_axi.stored_beats[waiting] != beats - 1 || u_axi.stored_beats[late] != 0 || u_axi.read_frame_bursts != 0) begin
      report($sformatf("%s: the core had left frame 2 by frame 4's vsync (state beats %0d and %0d, frame 3 reads %0d)",
                       name, u_axi.stored_beats[waiting], u_axi.stored_beats[late], u_axi.read_frame_bursts));
    end
    #(LATE_RELEASE_NS);
    u_axi.hold_reads = 1'b0;
    fork
      begin
        // Frame 4's first read waits for frame 3's write responses, so the read checks move on at frame 3's last beat
        while (u_axi.stored_beats[late] < beats && u_video.drv_position == (fourth << 16)) @(negedge core_clk);
        reads[3] = u_axi.read_frame_bursts;
        u_axi.begin_frame(fourth, info_enable[fourth] != 0, info_use_state[fourth] != 0, info_read_base[fourth],
                          info_write_base[fourth], info_width[fourth] * info_height[fourth], 1'b0);
      end
      begin
        // Set still pending
        read_register(REG_BUSY, busy);
        if ((busy & 1) == 0) begin
          report($sformatf("%s: BUSY is %02h in frame 4's lead-in, so the set was taken before the core began frame 3",
                           name, busy));
        end
        clear_in_lead_in(fourth, 'hFF, status);
      end
    join
    if (u_axi.stored_beats[late] != beats) begin
      report($sformatf("%s: frame 3 had %0d of %0d state beats written at %08h by frame 4's first pair", name,
                       u_axi.stored_beats[late], beats, info_write_base[late]));
    end

    // Missed slots only
    if (status != 1 << ST_EGRESS_UNDERFLOW) begin
      report($sformatf("%s: STATUS is %02h after frame 3, expected %02h", name, status, 1 << ST_EGRESS_UNDERFLOW));
    end

    // Set still pending in frame 4's lines, with every accepted frame begun
    while (u_video.drv_position < ((fourth << 16) | 2)) @(posedge pix_120);
    read_register(REG_BUSY, busy);
    if ((busy & 1) == 0) begin
      report($sformatf("%s: BUSY is %02h in frame 4's lines, so the set was taken while frame 4 arrived", name, busy));
    end

    // Frame 5 on the second set
    await_sent();
    reads[4] = u_axi.read_frame_bursts;
    queue_held_frame(group + 5, timing, 1'b1);
    await_vsync(group + 5);
    pixel_cycles(LATE_LEAD_IN / 2);
    read_register(REG_BUSY, busy);
    if ((busy & 1) != 0) begin
      report($sformatf("%s: BUSY is %02h in frame 5, so the set was not taken after frame 4", name, busy));
    end

    // Frame 6
    await_sent();
    reads[5] = u_axi.read_frame_bursts;
    queue_held_frame(group + 6, timing, 1'b1);
    await_sent();
    reads[6] = u_axi.read_frame_bursts;
    pixel_cycles(40);
    expect_status(0, $sformatf("after frames 4 to 6 of %s", name));

    // Reads per state decision
    for (int frame = 2; frame < 7; frame++) begin
      if ((reads[frame] != 0) != (info_use_state[group + frame] != 0)) begin
        report($sformatf("%s: frame %0d made %0d read requests at %08h, expected %s", name, frame, reads[frame],
                         info_read_base[group + frame], (info_use_state[group + frame] != 0) ? "some" : "none"));
      end
    end

    // Pairs per frame
    if (u_video.exact_pairs[waiting] != pairs - 1 || u_video.zero_pairs[waiting] != 1
        || u_video.first_zero[waiting] != pairs - 1) begin
      report($sformatf("%s: frame 2 left %0d pairs exact and %0d zero from pair %0d, expected only its last pair zero",
                       name, u_video.exact_pairs[waiting], u_video.zero_pairs[waiting], u_video.first_zero[waiting]));
    end
    if (u_video.zero_pairs[late] != pairs) begin
      report($sformatf("%s: frame 3 left %0d of %0d pairs zero, but the core began it after its slots", name,
                       u_video.zero_pairs[late], pairs));
    end
    for (int frame = 0; frame < 7; frame++) begin
      if (frame != 2 && frame != 3 && u_video.exact_pairs[group + frame] != pairs) begin
        report($sformatf("%s: frame %0d left %0d of %0d pairs exact", name, frame, u_video.exact_pairs[group + frame],
                         pairs));
      end
    end

    $display("%s: frame 2 %0d pairs late, frame 3 %0d pairs late, %0d read requests and %0d state beats at %08h", name,
             u_video.zero_pairs[waiting], u_video.zero_pairs[late], reads[3], u_axi.stored_beats[late],
             info_write_base[late]);
    $display("%s: frames 4 to 6 %0d, %0d and %0d read requests, %0d, %0d and %0d pairs exact", name, reads[4], reads[5],
             reads[6], u_video.exact_pairs[fourth], u_video.exact_pairs[group + 5], u_video.exact_pairs[group + 6]);
    close_case(name);
  endtask

  // ==========================================================================
  // axi_ready, wrap_set: a COMMIT while 16 frames wait
  // ==========================================================================

  // Case frames 64 to 86, the frames of the wrap group on buffers of their own and a second set from frame 21
  localparam int WRAP_SET_GROUP  = 64;
  localparam int WRAP_SET_FRAMES = WRAP_LOST + 7;

  function automatic void plan_wrap_set();
    for (int frame = WRAP_SET_GROUP; frame < WRAP_SET_GROUP + WRAP_SET_FRAMES; frame++) begin
      plan[frame] = base_config(32, 16, 40);
      plan[frame].sched_base  = 30;
      plan[frame].sched_slope = 3584;
      plan[frame].state_base0 = 'h0014_2C70;
      plan[frame].state_base1 = 'h0086_3B10;
    end

    // Second set
    for (int frame = WRAP_SET_GROUP + WRAP_LOST + 5; frame < WRAP_SET_GROUP + WRAP_SET_FRAMES; frame++) begin
      plan[frame].u0          = 'h001_0000;
      plan[frame].v0          = 'h000_2000;
      plan[frame].sched_base  = 150;
      plan[frame].state_base0 = 'h0015_2C70;
      plan[frame].state_base1 = 'h0087_3B10;
    end
  endfunction

  task automatic expect_busy(input int pending, input string when, input string name);
    int busy;
    read_register(REG_BUSY, busy);
    if ((busy & 1) != pending) begin
      report($sformatf("%s: BUSY is %02h %s, expected COMMIT_PENDING %0d", name, busy, when, pending));
    end
  endtask

  // The stall of wrap_ready, with a second set committed in frame 18's lines. Frames 3 to 18 then wait behind frame 2,
  // so the counts of accepted and begun frames match in the blank after frame 18, and only the core's flag of 16
  // waiting frames holds the set. The flag falls when the core begins frame 20 at its frame start, and the set is
  // taken in the blank after frame 20. Frames 19 and 20 keep the first set and use their targets, frame 21 takes the
  // second set and uses its targets because its bases moved, and frame 22 reads frame 21's state (Specification, Frame
  // start in the core; State validity; Between frames).
  task automatic wrap_set_case(input int group, input string name);
    frame_timing_t timing;
    frame_timing_t short_timing;
    int            stalled;
    int            crowded;
    int            resumed;
    int            begun;
    int            moved;
    int            last;
    int            pairs;
    int            beats;
    int            accepted;
    int            behind;
    int            reads;
    int            rows;
    int            begun_reads;
    int            moved_reads;
    int            last_reads;
    int            status;
    int            seen;
    int            others;
    bit            lost[WRAP_LOST + 2];
    stalled = group + 2;
    crowded = stalled + WRAP_LOST;
    resumed = crowded + 1;
    begun   = resumed + 1;
    moved   = begun + 1;
    last    = moved + 1;
    pairs   = plan[group].width * plan[group].height / 2;
    beats   = pairs / 8;
    others  = ~((1 << ST_INGRESS_OVERFLOW) | (1 << ST_EGRESS_UNDERFLOW)) & 'hFF;
    start_held_group(group, name);

    // Second set, shadow only
    program_config(plan[moved]);
    u_ring.flush();
    expect_busy(0, "with the second set written but not committed", name);

    timing               = held_timing(stalled, 4);
    short_timing         = timing;
    short_timing.lead_in = shortest_lead_in(stalled);
    for (int frame = stalled; frame <= resumed; frame++) u_video.frame_lossy_ok[frame] = 1'b1;
    for (int frame = stalled + 1; frame < resumed; frame++) u_video.lost_after[frame] = -1;
    accepted = u_video.frames_accepted;
    behind   = 0;
    rows     = 0;
    u_axi.ar_hold = 1'b1;
    pixel_cycles(1);
    queue_held_frame(stalled, short_timing, 1'b1);
    u_axi.allow_truncation(stalled, 1'b0);
    fork
      begin
        // Frames 3 to 19 on the video side only, as frame 2 still reads
        for (int frame = stalled + 1; frame <= resumed; frame++) begin
          await_sent();
          queue_held_frame(frame, (frame < resumed) ? short_timing : timing, 1'b0);
        end

        await_vsync(resumed);
        pixel_cycles(2);
        behind = u_video.frames_accepted - accepted - 1;
        if (axi_arvalid !== 1'b1 || u_axi.stored_beats[stalled] != 0) begin
          report($sformatf("%s: frame 2 was not waiting on ARREADY at frame 19's vsync", name));
        end
        if (behind < WRAP_LOST) begin
          report($sformatf("%s: %0d frames started behind frame 2 by frame 19's vsync, expected %0d or more", name,
                           behind, WRAP_LOST));
        end

        // ARREADY back in frame 19's lead-in
        pixel_cycles(WRAP_RELEASE - 2);
        reads = u_axi.ar_count;
        u_axi.ar_hold = 1'b0;
        for (int cycle = 0; cycle < 200 && u_axi.ar_count == reads; cycle++) @(negedge core_clk);
        if (u_axi.ar_count == reads) report($sformatf("%s: no read request was taken after ARREADY rose", name));
        if (u_video.drv_position != (resumed << 16)) begin
          report($sformatf("%s: ARREADY rose after frame 19's first pair", name));
        end
        u_axi.expect_writes(resumed, info_write_base[resumed], beats);

        // Frame 20 right behind frame 19
        await_sent();
        rows = u_axi.ar_count - reads;
        begun_reads = u_axi.ar_count;
        queue_held_frame(begun, timing, 1'b1);
      end
      for (int frame = stalled; frame <= resumed; frame++) begin
        if (frame > stalled && frame < resumed) clear_in_lines(frame, 1 << ST_INGRESS_OVERFLOW, seen);
        if (frame == resumed) clear_in_lead_in(frame, 1 << ST_INGRESS_OVERFLOW, seen);
        if (frame > stalled && (seen & others) != 0) begin
          report($sformatf("%s: STATUS is %02h in frame %0d, with more than the losses", name, seen, frame - group));
        end

        // COMMIT in frame 18's lines, with frame 2 on ARREADY and 16 frames behind it
        if (frame == crowded) begin
          if (axi_arvalid !== 1'b1 || u_axi.stored_beats[stalled] != 0
              || u_video.frames_accepted - accepted - 1 != WRAP_LOST) begin
            report($sformatf("%s: %0d frames waited behind frame 2 at the COMMIT, and frame 2 %s on ARREADY", name,
                             u_video.frames_accepted - accepted - 1,
                             (axi_arvalid === 1'b1 && u_axi.stored_beats[stalled] == 0) ? "waited" : "no longer waited"));
          end
          u_ring.write8(REG_COMMIT, 1);
          expect_busy(1, "after the COMMIT in frame 18", name);
          if ((u_video.drv_position >>> 16) != crowded || (u_video.drv_position & 'hFFFF) > plan[crowded].height) begin
            report($sformatf("%s: the COMMIT in frame 18 was not taken before its last pair", name));
          end
        end

        // Held over the blank after frame 18
        if (frame == resumed) expect_busy(1, "in frame 19's lead-in, with 16 frames waiting", name);
        watch_overflow(frame, lost[frame - stalled]);
      end
    join

    // Frame 2's late pairs set EGRESS_UNDERFLOW, and frame 19 loses none
    clear_in_lead_in(begun, (1 << ST_INGRESS_OVERFLOW) | (1 << ST_EGRESS_UNDERFLOW), status);
    if (status != 1 << ST_EGRESS_UNDERFLOW) begin
      report($sformatf("%s: STATUS is %02h after frame 19, expected %02h", name, status, 1 << ST_EGRESS_UNDERFLOW));
    end

    // Held while frame 20 arrives, although the core has begun it
    expect_busy(1, "in frame 20's lead-in", name);
    while (u_video.drv_position < ((begun << 16) | 2)) @(posedge pix_120);
    expect_busy(1, "in frame 20's lines", name);

    await_sent();
    begun_reads = u_axi.ar_count - begun_reads;
    if (lost[WRAP_LOST + 1]) report($sformatf("%s: frame 19 lost a pair, but ARREADY rose in its lead-in", name));
    check_target_frame(resumed, "frame 19", name);

    // Frames 21 and 22 on the second set
    moved_reads = u_axi.ar_count;
    queue_held_frame(moved, short_timing, 1'b1);
    await_vsync(moved);
    pixel_cycles(8);
    expect_busy(0, "in frame 21's lead-in", name);
    await_sent();
    moved_reads = u_axi.ar_count - moved_reads;
    queue_held_frame(last, short_timing, 1'b1);
    await_sent();
    last_reads = u_axi.read_frame_bursts;
    pixel_cycles(40);
    expect_status(0, $sformatf("after frames 20 to 22 of %s", name));

    // Frame 2 stalled with the FIFO full and read only its first rows
    if (!lost[0]) report($sformatf("%s: frame 2 lost no pair while ARREADY was low, so it never stalled", name));
    if (u_axi.stored_beats[stalled] != FIFO_PAIRS / 8) begin
      report($sformatf("%s: frame 2 wrote %0d state beats, expected %0d for the %0d pairs of the ingress FIFO", name,
                       u_axi.stored_beats[stalled], FIFO_PAIRS / 8, FIFO_PAIRS));
    end
    if (rows < 1 || rows > STALLED_ROWS) begin
      report($sformatf("%s: %0d read requests from ARREADY's rise to frame 20, expected 1 to %0d, as frame 19 reads no state",
                       name, rows, STALLED_ROWS));
    end

    // Frames 3 to 18 lost every pair
    for (int frame = stalled + 1; frame < resumed; frame++) begin
      if (!lost[frame - stalled] || u_video.zero_pairs[frame] != pairs) begin
        report($sformatf("%s: frame %0d left %0d of %0d pairs zero, INGRESS_OVERFLOW %s in its lines", name,
                         frame - group, u_video.zero_pairs[frame], pairs, lost[frame - stalled] ? "set" : "clear"));
      end
    end

    // State decisions of frames 20 to 22
    if (begun_reads != 0) report($sformatf("%s: frame 20 made %0d read requests, expected none", name, begun_reads));
    if (moved_reads != 0) begin
      report($sformatf("%s: frame 21 made %0d read requests, but its state bases moved", name, moved_reads));
    end
    if (last_reads == 0) begin
      report($sformatf("%s: frame 22 read no state at %08h after a whole frame 21", name, info_read_base[last]));
    end
    for (int frame = begun; frame <= last; frame++) begin
      if (u_video.exact_pairs[frame] != pairs) begin
        report($sformatf("%s: frame %0d left %0d of %0d pairs exact", name, frame - group, u_video.exact_pairs[frame],
                         pairs));
      end
    end

    $display("%s: %0d frame starts behind frame 2, which showed INGRESS_OVERFLOW after pair %0d and wrote %0d state beats",
             name, behind, u_video.lost_after[stalled], u_axi.stored_beats[stalled]);
    $display("%s: frame 19 %0d pairs zero, %0d exact, %0d state beats at %08h", name, u_video.zero_pairs[resumed],
             u_video.exact_pairs[resumed], u_axi.stored_beats[resumed], info_write_base[resumed]);
    $display("%s: frames 20 to 22 %0d, %0d and %0d read requests, %0d, %0d and %0d pairs exact", name, begun_reads,
             moved_reads, last_reads, u_video.exact_pairs[begun], u_video.exact_pairs[moved], u_video.exact_pairs[last]);
    close_case(name);
  endtask

  task automatic test_axi_ready();
    plan_axi_ready();
    plan_held_ready();
    plan_wrap_ready();
    plan_late_groups();
    plan_wrap_set();
    u_axi.read_latency  = 40;
    u_axi.write_latency = 20;
    start_run(1'b1);
    configure(plan[0]);

    // READY held high (review finding DR-2)
    u_axi.ready_mode = 0;
    send_frame(0);
    send_frame(1);

    // READY toggling every cycle on every channel, R and B with gaps
    u_video.wait_sent();
    u_axi.ready_mode = 1;
    send_frame(2);

    // AWREADY and WREADY in opposite phases
    u_video.wait_sent();
    u_axi.ready_mode = 2;
    send_frame(3);

    // READY at random
    u_video.wait_sent();
    u_axi.random_state = 32'h0BAD_5EED;
    u_axi.ready_mode = 3;
    send_frame(4);

    // ARREADY held low across three frames, released 33 ns and 67 ns before the third one's first pair
    held_ready_case(HELD_GROUP, HELD_RELEASE_NS, HELD_TARGET, "held_ready");
    held_ready_case(EARLY_GROUP, EARLY_RELEASE_NS, -1, "early_ready");

    // Row 15 of a frame held until two frame starts have come behind it
    slow_row_case(SLOW_GROUP, "slow_row");

    // ARREADY held low until 16 frames wait to begin
    wrap_ready_case(WRAP_GROUP, "wrap_ready");

    // Sets committed ahead of a late frame start, on random table words
    load_random_tables();
    late_set_case(BASES_GROUP, "late_bases");
    late_set_case(POSE_GROUP, "late_pose");

    // A COMMIT while 16 frames wait behind a stalled frame
    wrap_set_case(WRAP_SET_GROUP, "wrap_set");
    finish_run(0);
  endtask

  // ==========================================================================
  // switch, late_switch: a refresh switch behind a frame begun late
  // ==========================================================================

  // Case frames 5 to 11 of the switch run, a late group whose second set runs at 90 Hz
  localparam int SWITCH_GROUP = 5;

  function automatic void plan_late_switch();
    for (int frame = SWITCH_GROUP; frame < SWITCH_GROUP + 7; frame++) begin
      plan[frame] = base_config(16, 8, 47);
      plan[frame].v0          = 'h0FFF_228F;
      plan[frame].c           = 'h0_0AE1;
      plan[frame].sched_base  = 114;
      plan[frame].sched_slope = 56064;
      plan[frame].state_base0 = 'h0031_6E20;
      plan[frame].state_base1 = 'h0089_0A70;
    end

    // Refresh and delay of the second set from frame 4, its other fields from frame 5
    for (int frame = SWITCH_GROUP + 4; frame < SWITCH_GROUP + 7; frame++) begin
      plan[frame].refresh_90 = 1;
      plan[frame].out_delay  = 55;
    end
    for (int frame = SWITCH_GROUP + 5; frame < SWITCH_GROUP + 7; frame++) begin
      plan[frame].sched_base  = 20;
      plan[frame].state_base0 = 'h0032_6E20;
      plan[frame].state_base1 = 'h008A_0A70;
    end
  endfunction

  // Every output edge since the last check came on a rising edge of the pixel clock named
  function automatic void check_rate(input bit on_pix_90, input string what, input string name);
    int on_clock;
    on_clock = on_pix_90 ? rate_on_pix_90 : rate_on_pix_120;
    $display("%s: %s, %0d output edges, %0d on pix_120 and %0d on pix_90", name, what, rate_edges, rate_on_pix_120,
             rate_on_pix_90);
    if (rate_edges == 0) begin
      report($sformatf("%s: no output edge was seen %s", name, what));
    end else if (on_clock != rate_edges) begin
      report($sformatf("%s: %0d of %0d output edges %s were off the rising edges of %s", name, rate_edges - on_clock,
                       rate_edges, what, on_pix_90 ? "pix_90" : "pix_120"));
    end
    rate_edges      = 0;
    rate_on_pix_120 = 0;
    rate_on_pix_90  = 0;
  endfunction

  // Lines at 90 Hz as short as the line bound allows, for the read latencies of the late groups
  function automatic frame_timing_t switched_timing(int frame, int lead_in);
    frame_timing_t timing;
    real           line_ns;
    line_ns        = HELD_READ_NS + HELD_READ_SPREAD + plan[frame].width / 16 + 100;
    timing         = held_timing(frame, int'($ceil(line_ns / pixel_period_ns(frame))) - plan[frame].width / 2);
    timing.lead_in = lead_in;
    return timing;
  endfunction

  // Frame 2 waits at its last pixel for row 7 until after frame 4's vsync, as in late_bases, and the switch to 90 Hz
  // is committed in frame 3 with a second set that also moves both state bases and the backlight phase, as an
  // integration makes it. The source sends frame 3's last pair at 120 Hz and frame 4 on pix_90 after the blank. The
  // refresh and the delay are taken in the blank after frame 3's last output pair. The core begins frames 3 and 4 only
  // after frame 4's vsync, so the other fields wait until frame 4 has left: frames 3 and 4 keep the first set and read
  // state, frame 5 takes the whole second set and uses its targets, and frame 6 reads frame 5's state (Specification,
  // Refresh switch; Between frames; State validity).
  task automatic late_switch_case(input string name);
    frame_timing_t timing;
    frame_timing_t switched;
    int            group;
    int            waiting;
    int            late;
    int            fourth;
    int            fifth;
    int            last;
    int            pairs;
    int            beats;
    int            held;
    int            status;
    int            reads[7];
    group   = SWITCH_GROUP;
    waiting = group + 2;
    late    = group + 3;
    fourth  = group + 4;
    fifth   = group + 5;
    last    = group + 6;
    pairs   = plan[group].width * plan[group].height / 2;
    beats   = pairs / 8;
    start_late_group(group, name);

    // Frames 2 and 3 back to back at 120 Hz. Frame 3 is queued on the video side only, as the core begins it after
    // frame 4's vsync.
    timing = late_timing(waiting, LATE_LEAD_IN);
    u_video.frame_lossy_ok[waiting] = 1'b1;
    u_video.frame_lossy_ok[late]    = 1'b1;
    held = u_axi.held_bursts;
    u_axi.hold_address = info_read_base[waiting] + LATE_ROW * plan[waiting].width;
    u_axi.hold_reads   = 1'b1;
    rate_edges      = 0;
    rate_on_pix_120 = 0;
    rate_on_pix_90  = 0;
    rate_watch      = 1'b1;
    queue_held_frame(waiting, timing, 1'b1);
    u_video.queue_frame(late, timing, plan[late].out_delay, -1);

    // Switch and second set written in frame 3, then COMMIT
    await_vsync(late);
    reads[2] = u_axi.read_frame_bursts;
    program_config(plan[fifth]);
    commit();
    expect_busy(1, "after the COMMIT in frame 3", name);
    if ((u_video.drv_position >>> 16) != late || (u_video.drv_position & 'hFFFF) > plan[late].height) begin
      report($sformatf("%s: the COMMIT in frame 3 was not taken before its last pair", name));
    end
    if (u_axi.held_bursts == held || u_axi.stored_beats[waiting] != beats - 1) begin
      report($sformatf("%s: frame 2 was not waiting for row %0d in frame 3 (%0d of %0d state beats, %0d held reads)",
                       name, LATE_ROW, u_axi.stored_beats[waiting], beats, u_axi.held_bursts - held));
    end
    u_axi.begin_frame(late, info_enable[late] != 0, info_use_state[late] != 0, info_read_base[late],
                      info_write_base[late], info_width[late] * info_height[late], 1'b0);

    // Source on pix_90 once frame 3 has been sent, with idle slots first as in follow_switch
    await_sent();
    check_rate(1'b0, "up to frame 3's last output pair", name);
    u_video.refresh_90 = 1'b1;
    u_video.queue_idle(36);
    switched = switched_timing(fourth, int'($ceil(FOURTH_LEAD_IN * pixel_period_ns(late) / pixel_period_ns(fourth))));
    u_video.queue_frame(fourth, switched, plan[fourth].out_delay, -1);
    expect_busy(1, "after the switch, with frame 3 not yet begun", name);

    // Row 7 after frame 4's vsync
    await_vsync(fourth);
    if (u_axi.stored_beats[waiting] != beats - 1 || u_axi.stored_beats[late] != 0 || u_axi.read_frame_bursts != 0) begin
      report($sformatf("%s: the core had left frame 2 by frame 4's vsync (state beats %0d and %0d, frame 3 reads %0d)",
                       name, u_axi.stored_beats[waiting], u_axi.stored_beats[late], u_axi.read_frame_bursts));
    end
    #(LATE_RELEASE_NS);
    u_axi.hold_reads = 1'b0;
    fork
      begin
        // Frame 4's first read waits for frame 3's write responses, so the read checks move on at frame 3's last beat
        while (u_axi.stored_beats[late] < beats && u_video.drv_position == (fourth << 16)) @(negedge core_clk);
        reads[3] = u_axi.read_frame_bursts;
        u_axi.begin_frame(fourth, info_enable[fourth] != 0, info_use_state[fourth] != 0, info_read_base[fourth],
                          info_write_base[fourth], info_width[fourth] * info_height[fourth], 1'b0);
      end
      clear_in_lead_in(fourth, 'hFF, status);
    join
    if (u_axi.stored_beats[late] != beats) begin
      report($sformatf("%s: frame 3 had %0d of %0d state beats written at %08h by frame 4's first pair", name,
                       u_axi.stored_beats[late], beats, info_write_base[late]));
    end

    // Missed slots only
    if (status != 1 << ST_EGRESS_UNDERFLOW) begin
      report($sformatf("%s: STATUS is %02h after frame 3, expected %02h", name, status, 1 << ST_EGRESS_UNDERFLOW));
    end

    // Set still pending in frame 4's lines, with every accepted frame begun
    while (u_video.drv_position < ((fourth << 16) | 2)) @(posedge pix_120);
    if (u_axi.read_frame_bursts == 0) report($sformatf("%s: the core had not begun frame 4 by its second line", name));
    expect_busy(1, "in frame 4's lines", name);

    // Frames 5 and 6 on the whole second set
    switched = switched_timing(fifth, int'($ceil(LATE_LEAD_IN * pixel_period_ns(late) / pixel_period_ns(fifth))));
    await_sent();
    reads[4] = u_axi.read_frame_bursts;
    queue_held_frame(fifth, switched, 1'b1);
    await_vsync(fifth);
    pixel_cycles(20);
    expect_busy(0, "in frame 5's lead-in", name);
    await_sent();
    reads[5] = u_axi.read_frame_bursts;
    queue_held_frame(last, switched, 1'b1);
    await_sent();
    reads[6] = u_axi.read_frame_bursts;
    pixel_cycles(40);
    expect_status(0, $sformatf("after frames 4 to 6 of %s", name));
    rate_watch = 1'b0;
    check_rate(1'b1, "from frame 4's vsync on", name);

    // Reads per state decision
    for (int frame = 2; frame < 7; frame++) begin
      if ((reads[frame] != 0) != (info_use_state[group + frame] != 0)) begin
        report($sformatf("%s: frame %0d made %0d read requests at %08h, expected %s", name, frame, reads[frame],
                         info_read_base[group + frame], (info_use_state[group + frame] != 0) ? "some" : "none"));
      end
    end

    // Pairs per frame
    if (u_video.exact_pairs[waiting] != pairs - 1 || u_video.zero_pairs[waiting] != 1
        || u_video.first_zero[waiting] != pairs - 1) begin
      report($sformatf("%s: frame 2 left %0d pairs exact and %0d zero from pair %0d, expected only its last pair zero",
                       name, u_video.exact_pairs[waiting], u_video.zero_pairs[waiting], u_video.first_zero[waiting]));
    end
    if (u_video.zero_pairs[late] != pairs) begin
      report($sformatf("%s: frame 3 left %0d of %0d pairs zero, but the core began it after its slots", name,
                       u_video.zero_pairs[late], pairs));
    end
    for (int frame = 0; frame < 7; frame++) begin
      if (frame != 2 && frame != 3 && u_video.exact_pairs[group + frame] != pairs) begin
        report($sformatf("%s: frame %0d left %0d of %0d pairs exact", name, frame, u_video.exact_pairs[group + frame],
                         pairs));
      end
    end

    $display("%s: frame 2 %0d pairs late, frame 3 %0d pairs late, %0d read requests and %0d state beats at %08h", name,
             u_video.zero_pairs[waiting], u_video.zero_pairs[late], reads[3], u_axi.stored_beats[late],
             info_write_base[late]);
    $display("%s: frames 4 to 6 at 90 Hz, %0d, %0d and %0d read requests, %0d, %0d and %0d pairs exact", name, reads[4],
             reads[5], reads[6], u_video.exact_pairs[fourth], u_video.exact_pairs[fifth], u_video.exact_pairs[last]);
    close_case(name);
  endtask

  // ==========================================================================
  // axi_latency: read latency at its bound, slow and failing responses
  // ==========================================================================

  function automatic void plan_axi_latency();
    for (int frame = 0; frame < 11; frame++) begin
      plan[frame] = base_config(128, 16, (frame == 6 || frame == 7) ? 32 : 64);
      plan[frame].sched_slope = 600;
      plan[frame].state_base0 = 'h0008_0000;
      plan[frame].state_base1 = 'h0009_0000;
    end

    // Every pixel of frame 8 samples one point between four state pixels, and every row has one backlight phase, so
    // that each output pair depends on its input pair alone
    plan[8].u0          = 'h95000;
    plan[8].v0          = 'h16000;
    plan[8].a           = 0;
    plan[8].d           = 0;
    plan[8].sched_base  = 40;
    plan[8].sched_slope = 0;

    // Frames 11 to 13: the base row moves five rows a line, so that lines wait for their rows (Specification, Fetch
    // order), and every pair depends on its position through the state and the backlight phase of its row
    for (int frame = 11; frame < 14; frame++) begin
      plan[frame] = base_config(80, 50, 43);
      plan[frame].d           = 'h14000;
      plan[frame].sched_base  = 55;
      plan[frame].sched_slope = 12605;
      plan[frame].state_base0 = 'h0008_0000;
      plan[frame].state_base1 = 'h0009_0000;
    end
  endfunction

  // Read latency of the late frame beyond its lead-in
  localparam real LATE_ROWS_NS = 40.0;

  // Read latency of the overflow frame beyond its lead-in, several lines of input
  localparam real OVERFLOW_ROWS_NS = 1500.0;

  // Read latency of each burst of the frame whose lines wait for their rows: 60 to 180 ns
  localparam int STEEP_READ_NS   = 60;
  localparam int STEEP_SPREAD_NS = 120;

  // Frame 12 reads row 8, the first row asked for once line 0 is done, late. Read data returns in order, so the rows
  // of line 2 wait behind it. Every later row returns quickly, and the lines are longer than the shortest, so that
  // the core catches up with the source well before line 10.
  localparam int STEEP_LINE_GAP = 16;
  localparam int SLOW_ROW       = 8;
  localparam int SLOW_READ_NS   = 1000;
  localparam int QUICK_READ_NS  = 10;

  // Row 49 opens this many pixel clocks after the last pair of frame 12 is sent. The pair's ingress write takes 3
  // (Specification, Output and the constant delay).
  localparam int HOLD_AFTER_LAST = 16;

  // INGRESS_OVERFLOW is cleared as the source sends this pair of frame 12, counted back from the last
  localparam int CLEAR_BEFORE_LAST = 16;

  // Shortest source timing of the input rules for a read latency of read_ns (Specification, Input frame; Frame start
  // and latency bounds)
  function automatic frame_timing_t shortest_timing(int frame, int read_ns);
    frame_timing_t timing;
    int            bursts;
    real           prefetch_ns;
    bursts      = 7 * ((plan[frame].width + 255) / 256 + 1);
    prefetch_ns = u_axi.write_latency + (bursts + 15) / 16 * read_ns + plan[frame].width / 2 + 200;
    timing.vsync_high = 1;
    timing.lead_in    = int'($ceil(prefetch_ns / pixel_period_ns(frame)));
    if (timing.lead_in < 64) timing.lead_in = 64;
    timing.line_gap   = 4;
    timing.tail       = plan[frame].out_delay + 31;
    timing.lines      = plan[frame].height;
    return timing;
  endfunction

  // Frame 12 reads the state of frame 11 with a pose whose base row moves five rows a line, so that its lines wait for
  // their rows. Line 2 waits long, the ingress FIFO overflows and pairs are lost, and the core then catches up, so
  // that pairs processed after the loss reach their slots. From line 10 on every pixel samples row 49 alone
  // (Specification, Window base row), and that row is held until the frame has been sent, so the ingress FIFO fills
  // again and stays full to the end of the frame and the last pair is lost. Once a pair of the frame is lost every
  // later pair leaves as zero (Specification, Output and the constant delay; Interface Specification, Status). STATUS
  // is read while the frame arrives, and every pair sent after INGRESS_OVERFLOW reads 1 came after the loss.
  //
  // Frame 13 follows at the shortest timing with the same set. It reads no state, because frame 12 lost pairs
  // (Specification, State validity), and every pair is exact.
  task automatic lost_pair_ends_frame(input int normal_latency);
    frame_timing_t timing;
    frame_timing_t next_timing;
    int            status;
    bit            lost;
    int            zero_before;
    int            pairs;
    int            last_pair;
    int            beats;
    int            reads_before;
    real           last_pair_ns;
    real           clear_ns;
    int            packet;
    byte           data[];
    u_video.wait_sent();
    line_gap = 4;
    u_axi.read_latency = STEEP_READ_NS;
    configure(plan[11]);
    send_frame(11);
    u_video.wait_sent();
    expect_status(0, "after the frame ahead of the steep pose");

    // First pair at T_prefetch for the longest read latency, next vsync at the shortest gap
    u_axi.read_latency = STEEP_READ_NS + STEEP_SPREAD_NS;
    timing = timing_of(12);
    timing.line_gap = STEEP_LINE_GAP;
    timing.tail     = plan[12].out_delay + 31;
    next_timing = shortest_timing(13, normal_latency);

    // Read latency by row
    u_axi.read_latency = STEEP_READ_NS;
    u_axi.read_spread  = STEEP_SPREAD_NS;
    u_axi.latency_steps.delete();
    u_axi.latency_steps.push_back('{from: info_read_base[12] + SLOW_ROW * plan[12].width, latency: SLOW_READ_NS});
    u_axi.latency_steps.push_back('{from: info_read_base[12] + (SLOW_ROW + 1) * plan[12].width,
                                    latency: QUICK_READ_NS});
    u_axi.hold_address = info_read_base[12] + (plan[12].height - 1) * plan[12].width;
    u_axi.hold_reads   = 1'b1;

    pairs     = plan[12].width * plan[12].height / 2;
    last_pair = pairs - 1;
    u_video.frame_lossy_ok[12] = 1'b1;
    zero_before  = u_video.lossy_pairs;
    reads_before = 0;
    last_pair_ns = -1.0;
    clear_ns     = -1.0;
    send_frame_as(12, timing, plan[12].out_delay, -1, 1'b0);
    u_axi.allow_damage(12);
    fork
      // Row 49 opens after the last pair
      begin
        wait ((u_video.drv_position >>> 16) == 12 && u_video.drv_index == last_pair);
        last_pair_ns = $realtime;
        u_video.wait_cycles(HOLD_AFTER_LAST);
        u_axi.hold_reads = 1'b0;
      end

      // Frame 13 right behind frame 12
      begin
        u_video.wait_sent();
        u_axi.read_spread  = 0;
        u_axi.read_latency = normal_latency;
        u_axi.latency_steps.delete();
        reads_before = u_axi.ar_count;
        do_frame(13, next_timing, plan[13].out_delay, -1, 1'b0);
      end

      // STATUS while frame 12 arrives, then INGRESS_OVERFLOW cleared over its last pairs
      begin
        lost = 1'b0;
        while (!lost
               && !((u_video.drv_position >>> 16) == 12 && (u_video.drv_position & 'hFFFF) > plan[12].height)) begin
          read_register(REG_STATUS, status);
          if ((status & (1 << ST_INGRESS_OVERFLOW)) != 0) begin
            lost = 1'b1;
            if ((u_video.drv_position >>> 16) == 12) u_video.lost_after[12] = u_video.drv_index;
          end
        end
        wait ((u_video.drv_position >>> 16) != 12 || u_video.drv_index >= last_pair - CLEAR_BEFORE_LAST);
        data    = new[1];
        data[0] = 1 << ST_INGRESS_OVERFLOW;
        packet  = u_ring.send(8'd0, CMD_WRITE, REG_STATUS, data);
        u_ring.wait_packet(packet);
        clear_ns = u_ring.last_byte_time(packet) + u_ring_clock.period_ps / 2000.0;
      end
    join

    // Every event of frame 12 is in STATUS within 33 pixel clocks and 3 ring clocks of its last slot (Interface
    // Specification, Status), long before the middle of frame 13's lead-in
    u_video.wait_cycles(next_timing.lead_in / 2);
    read_register(REG_STATUS, status);
    $display("frame 12: %0d pairs zero, INGRESS_OVERFLOW read 1 after pair %0d was sent, STATUS %02h at the end",
             u_video.lossy_pairs - zero_before, u_video.lost_after[12], status);
    $display("frame 12: last pair sent at %0.1f ns, INGRESS_OVERFLOW cleared at %0.1f ns, row %0d read at %0.1f ns",
             last_pair_ns, clear_ns, plan[12].height - 1, u_axi.held_data_ns);
    if (!lost || u_video.lost_after[12] >= last_pair) begin
      report("frame 12 lost no pair while it arrived, so no pair was checked against a loss");
    end
    if ((status & ~(1 << ST_EGRESS_UNDERFLOW)) != (1 << ST_INGRESS_OVERFLOW)) begin
      report($sformatf("STATUS is %02h after the ingress FIFO overflowed, expected %02h with or without %02h", status,
                       1 << ST_INGRESS_OVERFLOW, 1 << ST_EGRESS_UNDERFLOW));
    end

    // Every pair after the first loss leaves as zero, lost or not, so the ports show the loss of the last pair only
    // through STATUS. A lost last pair sets INGRESS_OVERFLOW after the clear.
    if (last_pair_ns < 0.0 || clear_ns < 0.0 || clear_ns + u_ring_clock.period_ps / 1000.0 >= last_pair_ns) begin
      report($sformatf("the clear of INGRESS_OVERFLOW landed at %0.1f ns, not before frame 12's last pair at %0.1f ns",
                       clear_ns, last_pair_ns));
    end else if ((status & (1 << ST_INGRESS_OVERFLOW)) == 0) begin
      report("INGRESS_OVERFLOW stayed clear after a clear that landed before frame 12's last pair, so the last pair was not lost");
    end
    if (u_axi.held_bursts == 0 || u_axi.held_data_ns < last_pair_ns) begin
      report($sformatf("row %0d of frame 12 was asked for in %0d bursts and read at %0.1f ns, not after the last pair",
                       plan[12].height - 1, u_axi.held_bursts, u_axi.held_data_ns));
    end

    // Clear before frame 13's first pair
    data    = new[1];
    data[0] = (1 << ST_INGRESS_OVERFLOW) | (1 << ST_EGRESS_UNDERFLOW);
    packet  = u_ring.send(8'd0, CMD_WRITE, REG_STATUS, data);
    u_ring.wait_packet(packet);
    if (u_video.drv_position != (13 << 16)) begin
      report("the STATUS clear ahead of frame 13 landed after its first pair was sent");
    end

    // Frame 13 starts and ends
    u_video.wait_sent();
    beats = plan[13].width * plan[13].height / 16;
    for (int cycle = 0; cycle < 4000 && u_axi.beats_written(13) < beats; cycle++) @(negedge core_clk);
    $display("frame 13: %0d of %0d pairs exact, %0d of %0d state beats written, %0d read requests",
             u_video.exact_pairs[13], pairs, u_axi.beats_written(13), beats, u_axi.ar_count - reads_before);
    if (u_video.exact_pairs[13] == 0 && u_axi.beats_written(13) <= 0) begin
      report("the block never started frame 13 after frame 12 lost its last pair: no pair came out processed and no state beat was written");
    end else if (u_video.exact_pairs[13] != pairs) begin
      report($sformatf("frame 13 after the lost last pair: %0d of %0d pairs exact", u_video.exact_pairs[13], pairs));
    end
    if (u_axi.beats_written(13) != beats) begin
      report($sformatf("frame 13 wrote %0d of %0d state beats", u_axi.beats_written(13), beats));
    end
    if (u_axi.ar_count != reads_before) begin
      report($sformatf("frame 13 sent %0d read requests, but it reads no state after frame 12 lost pairs",
                       u_axi.ar_count - reads_before));
    end
    expect_status(0, "after frame 13, which follows the lost last pair");
  endtask

  task automatic test_axi_latency();
    real           line_ns;
    int            bound_ns;
    frame_timing_t timing;
    byte           data[];
    int            packet;
    real           clear_ns;
    plan_axi_latency();
    line_gap = 32;

    // t_R at the bound T_line - (W/16 + 100) ns (Specification, Frame start and latency bounds)
    line_ns  = (plan[0].width / 2 + line_gap) * u_pix120_clock.period_ps / 1000.0;
    bound_ns = int'($floor(line_ns - (plan[0].width / 16 + 100)));
    u_axi.read_latency  = bound_ns;
    u_axi.write_latency = 200;
    start_run(1'b1);
    configure(plan[0]);
    send_frame(0);
    send_frame(1);

    // RRESP error: data used as delivered, AXI_READ_ERROR set (Interface Specification, Errors)
    u_video.wait_sent();
    u_axi.read_error_beat = u_axi.r_count + 5;
    send_frame(2);
    u_video.wait_sent();
    expect_status(1 << ST_AXI_READ_ERROR, "after an RRESP error");
    clear_status(1 << ST_AXI_READ_ERROR);

    // BRESP error: AXI_WRITE_ERROR, and the next frame uses its target (Interface Specification, Errors)
    u_axi.write_error_beat = u_axi.write_index + 10;
    send_frame(3);
    u_video.wait_sent();
    expect_status(1 << ST_AXI_WRITE_ERROR, "after a BRESP error");
    clear_status(1 << ST_AXI_WRITE_ERROR);

    // A second BRESP error after the clear sets the bit again
    u_axi.write_error_beat = u_axi.write_index + 20;
    send_frame(4);
    u_video.wait_sent();
    expect_status(1 << ST_AXI_WRITE_ERROR, "after a second BRESP error");
    clear_status(1 << ST_AXI_WRITE_ERROR);
    send_frame(5);

    // Read latency far beyond what the lead-in allows, at D = 32: line 0 waits for its rows, so its pairs miss their
    // slots and leave as zero, and EGRESS_UNDERFLOW is set (Interface Specification, Status). No pair is lost, so the
    // state is whole.
    u_video.wait_sent();
    configure(plan[6]);
    timing = timing_of(6);
    u_axi.read_latency = int'(timing.lead_in * pixel_period_ns(6) + LATE_ROWS_NS);
    u_video.frame_late_ok[6] = 1'b1;
    send_frame_as(6, timing, plan[6].out_delay, -1, 1'b0);

    // A clear written while late pairs still leave: the events after it set the bit again. The event and the clear
    // cannot be put into one ring cycle from the ports, because the event crosses a synchronizer.
    wait (u_video.late_pairs > 0 || u_video.open_jobs == 0);
    clear_ns = $realtime;
    if (u_video.late_pairs > 0) begin
      data = new[1];
      data[0] = 1 << ST_EGRESS_UNDERFLOW;
      packet = u_ring.send(8'd0, CMD_WRITE, REG_STATUS, data);
      u_ring.wait_packet(packet);
      clear_ns = u_ring.last_byte_time(packet) + u_ring_clock.period_ps / 2000.0;
    end
    u_video.wait_sent();
    if (u_video.late_pairs == 0) report("no pair of frame 6 came out late");
    if (u_video.last_late_ns < clear_ns + 2.0 * u_ring_clock.period_ps / 1000.0 + 20.0) begin
      report($sformatf("the clear at %0.1f ns came too close to the last late pair at %0.1f ns", clear_ns,
                       u_video.last_late_ns));
    end
    $display("frame 6: %0d pairs late from %0.1f to %0.1f ns, clear at %0.1f ns", u_video.late_pairs,
             u_video.first_late_ns, u_video.last_late_ns, clear_ns);
    expect_status(1 << ST_EGRESS_UNDERFLOW, "after pairs missed their slots");
    clear_status(1 << ST_EGRESS_UNDERFLOW);

    // Latency back at the bound: the next frame reads the late frame's state and is exact. A second RRESP error sets
    // AXI_READ_ERROR again.
    u_axi.read_latency = bound_ns;
    u_axi.read_error_beat = u_axi.r_count + 40;
    send_frame(7);
    u_video.wait_sent();
    expect_status(1 << ST_AXI_READ_ERROR, "after a second RRESP error");
    clear_status(1 << ST_AXI_READ_ERROR);

    // Read latency of several lines at frame start: the ingress FIFO fills and pairs are lost. Lost and late pairs
    // leave as zero and every other pair is exact, INGRESS_OVERFLOW and EGRESS_UNDERFLOW are set, and the frame's
    // state beats are written in order but are not whole (Interface Specification, Status).
    configure(plan[8]);
    timing = timing_of(8);
    u_axi.read_latency = int'(timing.lead_in * pixel_period_ns(8) + OVERFLOW_ROWS_NS);
    u_video.frame_lossy_ok[8] = 1'b1;
    send_frame_as(8, timing, plan[8].out_delay, -1, 1'b0);
    u_axi.allow_damage(8);
    u_video.wait_sent();
    if (u_video.lossy_pairs == 0) report("no pair of frame 8 came out zero");
    $display("frame 8: %0d pairs zero", u_video.lossy_pairs);
    expect_status((1 << ST_INGRESS_OVERFLOW) | (1 << ST_EGRESS_UNDERFLOW), "after the ingress FIFO overflowed");
    clear_status((1 << ST_INGRESS_OVERFLOW) | (1 << ST_EGRESS_UNDERFLOW));

    // The next frame uses its target because pairs were lost, and the one after reads state again. Both are exact, so
    // the FIFO holds no stray pair (Specification, State validity).
    u_axi.read_latency = bound_ns;
    configure(plan[9]);
    send_frame(9);
    send_frame(10);

    lost_pair_ends_frame(bound_ns);
    finish_run(0);
  endtask

  // ==========================================================================
  // warp: window reach, vertical shift, edges and clamps
  // ==========================================================================

  function automatic void plan_warp();
    for (int frame = 0; frame < 9; frame++) begin
      plan[frame] = base_config(64, 32, 64);
      plan[frame].sched_base  = 128;
      plan[frame].sched_slope = 256;
      plan[frame].state_base0 = 'h000A_0000;
      plan[frame].state_base1 = 'h000B_0000;
    end

    // Largest warp within the reach: 3.5 rows ahead, three rows either side along the line
    plan[1].v0 = 'h0E000;
    plan[1].c  = 'h600;

    // Pure vertical shift of ten rows
    plan[2].v0 = 'h28000;

    // Shift past the frame edges with a horizontal scale
    plan[3].v0 = s28(-'h28000);
    plan[3].u0 = s28(-'h15000);
    plan[3].a  = 'h5000;

    // Beyond the reach: clamped to the window rows
    plan[4].c  = 'hA00;
    plan[4].b  = 'h800;

    // Small rotation
    plan[5].a  = 'h3F80;
    plan[5].b  = 'h300;
    plan[5].c  = s20(-'h300);
    plan[5].d  = 'h3F80;
    plan[5].u0 = 'h8000;
    plan[5].v0 = 'h2000;

    // Line 0 samples rows 3 and 4, then rows 7 and 8 (slots 7 and 0), from pixel 20 on
    plan[6].out_delay = 127;
    plan[6].u0        = 'h51000;
    plan[6].v0        = 'hE000;
    plan[7].out_delay = 127;
    plan[7].u0        = 'h51000;
    plan[7].v0        = 'h1E000;

    // Base row two rows further each line, and each line starts on hi(y)
    plan[8].out_delay = 127;
    plan[8].v0        = 'h1A000;
    plan[8].c         = s20(-'h600);
    plan[8].d         = 'h8000;
  endfunction

  // Cycles between the read beats of the frames that wait for their rows
  localparam int SLOW_BEAT_SPACING = 8;

  task automatic test_warp();
    real           line_ns;
    int            bound_ns;
    frame_timing_t timing;
    plan_warp();
    line_gap = 40;

    // Read latency at its bound (review finding DR-4)
    line_ns  = (plan[0].width / 2 + line_gap) * u_pix120_clock.period_ps / 1000.0;
    bound_ns = int'($floor(line_ns - (plan[0].width / 16 + 100)));
    u_axi.read_latency  = bound_ns;
    u_axi.write_latency = 20;
    start_run(1'b1);
    for (int frame = 0; frame < 6; frame++) begin
      u_video.wait_sent();
      configure(plan[frame]);
      send_frame(frame);
    end

    // Rows that arrive one slow beat after another while line 0 already waits for them. t_R stays at its bound, but
    // the lead-in is the shortest of the input rules, so the sampler waits for each row of the window as it completes.
    // The wait is far below the 350 ns of stall that D = 127 covers, so every pair is exact (Specification, Row
    // availability).
    u_axi.beat_spacing = SLOW_BEAT_SPACING;
    u_axi.read_latency = bound_ns - plan[0].width / 16 * SLOW_BEAT_SPACING;
    for (int frame = 6; frame < 8; frame++) begin
      u_video.wait_sent();
      configure(plan[frame]);
      timing = timing_of(frame);
      timing.lead_in = 64 + 4;
      send_frame_as(frame, timing, plan[frame].out_delay, -1, 1'b0);
    end

    // Base row two rows further each line. Row hi(y + 1) can be loaded only once line y has released its slot, so
    // every line waits for it at its first pixel (Specification, Fetch order).
    u_video.wait_sent();
    u_axi.beat_spacing = 0;
    u_axi.read_latency = bound_ns;
    configure(plan[8]);
    send_frame(8);
    finish_run(0);
  endtask

  // ==========================================================================
  // fifo: empty and full boundaries at both clock ratios
  // ==========================================================================

  function automatic void plan_fifo();
    for (int frame = 0; frame < 5; frame++) begin
      plan[frame] = base_config(128, 12, 32);
      plan[frame].state_base0 = 'h000C_0000;
      plan[frame].state_base1 = 'h000D_0000;
    end
    plan[1].out_delay  = 127;
    plan[3].out_delay  = 127;
    plan[3].refresh_90 = 1;
    plan[4].refresh_90 = 1;
  endfunction

  task automatic test_fifo();
    plan_fifo();
    line_gap = 4;
    u_axi.read_latency  = 60;
    u_axi.write_latency = 20;
    start_run(1'b1);

    // OUT_DELAY 32 and 127 at 297 MHz, exact delay and every pair (review finding DR-3)
    configure(plan[0]);
    send_frame(0);

    // OUT_DELAY grows from 32 to 127 while stray lines, which are not processed, pass the delay line. Both outputs stay
    // low for the difference and then follow the input at the new delay (Specification, Output and the constant delay).
    program_config(plan[1]);
    u_video.wait_sent();
    u_video.queue_stray(1200, plan[1].width / 2, line_gap);
    u_video.wait_cycles(200);
    u_video.expect_delay(plan[1].out_delay);
    commit();
    wait_commit_taken();
    if (!u_video.stray_running()) report("the stray lines ended before the COMMIT was taken");
    u_video.wait_sent();
    u_video.queue_idle(plan[1].out_delay + 40);
    u_video.wait_sent();
    if (u_video.change_pending || u_video.change_taken_at < 0) begin
      report("the change of OUT_DELAY to 127 was not seen at the output");
    end else begin
      $display("OUT_DELAY 127 taken at pixel cycle %0d, outputs low for %0d cycles", u_video.change_taken_at,
               u_video.change_gap);
    end
    send_frame(1);
    u_video.wait_sent();
    configure(plan[2]);
    send_frame(2);

    // The same at 222.75 MHz. The longer delay comes with the refresh switch, so the delay line has run empty.
    u_video.queue_idle(140);
    u_video.wait_sent();
    configure(plan[3]);
    follow_switch(1'b1);
    send_frame(3);
    u_video.wait_sent();
    configure(plan[4]);
    send_frame(4);
    finish_run(0);
  endtask

  // ==========================================================================
  // throughput: inputs at 1000 Mpixel/s
  // ==========================================================================

  function automatic void plan_throughput();
    for (int frame = 0; frame < 5; frame++) begin
      plan[frame] = base_config(128, 16, 127);
      plan[frame].sched_base  = 10;
      plan[frame].sched_slope = 3000;
      plan[frame].state_base0 = 'h000E_0000;
      plan[frame].state_base1 = 'h000F_0000;
    end

    // Each line starts on hi(y) and ends near lo(y), and the base row moves by one row a line. OUT_DELAY is the
    // least allowed.
    plan[4].out_delay = 32;
    plan[4].v0        = 'h1A000;
    plan[4].c         = s20(-'h300);
  endfunction

  task automatic test_throughput();
    byte data[];
    plan_throughput();

    // 500 MHz on pix_120: one pixel per core cycle during active lines
    u_pix120_clock.period_ps = 2000;
    line_gap  = 8;
    u_axi.read_latency  = 24;
    u_axi.write_latency = 10;
    start_run(1'b1);
    configure(plan[0]);

    // The words that the overrun launches carry, staged ahead of the frame
    data = new[15];
    for (int index = 0; index < 15; index++) data[index] = byte'(table_main[0] >> (8 * index));
    u_ring.write8(REG_TABLE_SELECT, 0);
    u_ring.write8(REG_TABLE_ADDR, 0);
    u_ring.write(REG_TABLE_DATA, data);
    u_ring.flush();

    // Table launch while a word is in flight: dropped, TABLE_OVERRUN (Interface Specification, Ordering rules). At one
    // pixel per core cycle the pipeline reads every table in every cycle of a line, so the first word waits to
    // the line's end and the second launch finds it in flight.
    send_frame(0);
    wait_line(0, 3);
    u_ring.write8(REG_TABLE_DATA + 15, int'(table_main[0][127:120]));
    u_ring.write8(REG_TABLE_DATA + 15, int'(table_main[0][127:120]));
    u_ring.flush();
    u_video.wait_sent();
    wait_tables_idle();
    expect_status(1 << ST_TABLE_OVERRUN, "after a launch over a word in flight");
    clear_status(1 << ST_TABLE_OVERRUN);

    // The dropped launch moved TABLE_ADDR on as well (Interface Specification, Register map)
    read_span(REG_TABLE_SELECT, 2);
    load_word(0, 0, table_main[0]);
    load_word(0, 1, table_main[1]);
    u_ring.flush();
    wait_tables_idle();

    for (int frame = 1; frame < 4; frame++) begin
      send_frame(frame);
    end

    // Line 1 starts on hi(1), the row that enters the window with it. The fetcher loads that row while line 0 runs,
    // so with t_R at its bound line 1 does not wait, and D = 32 leaves only 6 clocks for stalls (Specification,
    // Fetch order).
    u_video.wait_sent();
    u_axi.read_latency = int'($floor((plan[4].width / 2 + line_gap) * u_pix120_clock.period_ps / 1000.0
                                     - (plan[4].width / 16 + 100)));
    configure(plan[4]);
    send_frame(4);
    finish_run(0);
  endtask

  // ==========================================================================
  // write_stall: write buffer overflow
  // ==========================================================================

  function automatic void plan_write_stall();
    for (int frame = 0; frame < 7; frame++) begin
      plan[frame] = base_config(64, 16, 64);
      plan[frame].sched_base  = (frame == 6) ? 170 : 70;
      plan[frame].sched_slope = 900;
      plan[frame].state_base0 = 'h0011_0000;
      plan[frame].state_base1 = 'h0012_0000;
    end

    // Frames 7 to 11, numbered 0 to 4 after a pixel reset: a state buffer base moves between frames 1 and 2, the other
    // between frames 2 and 3, and frame 4 keeps the set of frame 3. The second buffer's rows cross a 4 KB boundary.
    for (int frame = 7; frame < 12; frame++) begin
      plan[frame] = base_config(64, 8, 40);
      plan[frame].sched_base  = 70;
      plan[frame].sched_slope = 900;
      plan[frame].state_base0 = (frame >= 9) ? 'h0020_1A30 : 'h0010_1A30;
      plan[frame].state_base1 = (frame >= 10) ? 'h0090_AF30 : 'h0080_AF30;
    end
  endfunction

  localparam int CUT_LINES = 3;

  // Read latency of the frames whose state buffers move
  localparam int MOVE_READ_NS = 60;

  // Frame n reads state only if frames n and n - 1 have the same W, H, STATE_BASE0 and STATE_BASE1. A frame whose set
  // moved a base between them reads no state and uses each pixel's target, so it issues no read request and every
  // pair is the model's for target as state (Specification, State validity).
  task automatic moved_state_base_frame(input int frame, input string what);
    int mark;
    int reads;
    u_video.wait_sent();
    mark  = total_errors();
    reads = u_axi.ar_count;
    send_frame(frame);
    u_video.wait_sent();
    $display("moved_state_base: frame %0d (%s), %0d read requests, %0d errors", frame - 7, what, u_axi.ar_count - reads,
             total_errors() - mark);
  endtask

  task automatic moved_state_base();
    int reads;
    settle();
    pulse_reset(2, RESET_MIN_NS);
    wait_out_of_reset();
    line_gap = 4;
    u_axi.read_latency = MOVE_READ_NS;
    configure(plan[7]);
    moved_state_base_frame(7, "after a pixel reset");

    // Frame 1 reads the state of frame 0 and writes the buffer at STATE_BASE0
    moved_state_base_frame(8, "set unchanged");

    // STATE_BASE0 moves: frame 2 reads no state (it would read the buffer at STATE_BASE0)
    u_ring.write_bytes(REG_STATE_BASE0, plan[9].state_base0, 4);
    commit();
    wait_commit_taken();
    moved_state_base_frame(9, "STATE_BASE0 moved");

    // STATE_BASE1 moves: frame 3, odd, reads no state (it would read the buffer at STATE_BASE1)
    u_ring.write_bytes(REG_STATE_BASE1, plan[10].state_base1, 4);
    commit();
    wait_commit_taken();
    moved_state_base_frame(10, "STATE_BASE1 moved");

    // With the set unchanged, frame 4 reads what frame 3 wrote at the moved STATE_BASE0
    reads = u_axi.ar_count;
    moved_state_base_frame(11, "set unchanged");
    if (u_axi.ar_count == reads) report("frame 4 after the moved bases issued no read request");
  endtask

  task automatic test_write_stall();
    frame_timing_t timing;
    plan_write_stall();
    u_axi.read_latency  = 40;
    u_axi.write_latency = 20;
    start_run(1'b1);
    configure(plan[0]);
    send_frame(0);

    // WREADY low until the write buffer is full: beats dropped, no pixel lost (Specification, Encoder)
    send_frame(1);
    u_axi.allow_truncation(1, 1'b1);
    wait_line(1, 4);
    u_axi.w_hold = 1'b1;
    #600;
    u_axi.w_hold = 1'b0;
    u_video.wait_sent();
    expect_status(1 << ST_STATE_DROPPED, "after the write stall");
    clear_status(1 << ST_STATE_DROPPED);

    // The next frame uses its target, the one after reads state again
    send_frame(2);

    // A second drop after the clear sets STATE_DROPPED again
    send_frame(3);
    u_axi.allow_truncation(3, 1'b1);
    wait_line(3, 4);
    u_axi.w_hold = 1'b1;
    #600;
    u_axi.w_hold = 1'b0;
    u_video.wait_sent();
    expect_status(1 << ST_STATE_DROPPED, "after a second write stall");
    clear_status(1 << ST_STATE_DROPPED);

    // Frame 4 is cut short after three lines, and a set is committed while it is still arriving
    timing = timing_of(4);
    timing.lines = CUT_LINES;
    send_frame_as(4, timing, plan[4].out_delay, -1, 1'b1);
    wait_line(4, 1);
    u_ring.write8(REG_SCHED_BASE, plan[6].sched_base);
    commit();
    expect_commit_pending();
    u_video.wait_sent();
    if (u_axi.beats_written(4) != CUT_LINES * plan[4].width / 16) begin
      report($sformatf("frame 4 wrote %0d state beats for its %0d lines", u_axi.beats_written(4), CUT_LINES));
    end

    // Once its last pair has left, the next vsync is accepted and ends frame 4 short with SYNC_ERROR. Frame 5 keeps
    // the held set, and uses its target because frame 4 was not whole (Specification, Between frames).
    send_frame(5);
    wait_line(5, 4);
    expect_commit_pending();
    u_video.wait_sent();
    wait_commit_taken();
    expect_status(1 << ST_SYNC_ERROR, "after a frame cut short");
    clear_status(1 << ST_SYNC_ERROR);

    // The committed set applies to frame 6, which reads the state of frame 5
    send_frame(6);

    moved_state_base();
    finish_run(0);
  endtask

  // ==========================================================================
  // disabled: ENABLE 0 after reset and after a ring reset
  // ==========================================================================

  function automatic void plan_disabled();
    for (int frame = 0; frame < 4; frame++) begin
      plan[frame] = base_config(64, 16, 64);
      plan[frame].enable      = (frame >= 2) ? 1 : 0;
      plan[frame].sched_base  = 5;
      plan[frame].sched_slope = 100;
      plan[frame].state_base0 = 'h0013_0000;
      plan[frame].state_base1 = 'h0014_0000;
    end
  endfunction

  task automatic test_disabled();
    int value;
    plan_disabled();
    start_run(1'b0);

    // ENABLE is 0 after reset: pixels pass at the delay, no AXI request (Specification, State validity)
    read_register(REG_CONTROL, value);
    configure(plan[0]);
    send_frame(0);

    // ENABLE is 0 again after a ring reset
    u_video.wait_sent();
    u_ring.write8(REG_CONTROL, 1);
    u_ring.flush();
    pulse_reset(4, RESET_MIN_NS);
    wait_out_of_reset();
    read_span(REG_CONTROL, 7);
    configure(plan[1]);
    send_frame(1);

    // Then enabled: the first frame uses its target, the next reads state
    u_video.wait_sent();
    u_ring_clock.period_ps = ring_fast_ps;
    load_tables();
    u_ring_clock.period_ps = 20000;
    configure(plan[2]);
    send_frame(2);
    send_frame(3);
    finish_run(0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    real period_ns;

    // Start after every component has set its own initial state
    #1;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", period_ns)) u_core_clock.period_ps = int'(period_ns * 1000.0);
    void'($value$plusargs("ring_fast_ps=%d", ring_fast_ps));
    random_state = seed * 32'h0001_0DCD + 32'h2545_F491;

    // Clock phases from the seed
    u_core_clock.phase_ps   = 500;
    u_pix120_clock.phase_ps = 600 + draw() % 3000;
    u_pix90_clock.phase_ps  = 900 + draw() % 4000;
    u_ring_clock.phase_ps   = 1200 + draw() % 4000;
    u_scan_clock.phase_ps   = 2500;
    clocks_started          = 1'b1;

    case (test_name)
      "workload":    test_workload();
      "switch":      test_switch();
      "resets":      test_resets();
      "reset_sweep": test_reset_sweep();
      "ring":        test_ring();
      "axi_ready":   test_axi_ready();
      "axi_latency": test_axi_latency();
      "warp":        test_warp();
      "fifo":        test_fifo();
      "throughput":  test_throughput();
      "write_stall": test_write_stall();
      "disabled":    test_disabled();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  end

  // Watchdog in every run, about three times the longest run. A table load
  // at the ring's own period takes some 320 us more.
  initial begin
    #1;
    #(ring_fast_ps > 2000 ? 800_000.0 : 400_000.0);
    $display("ERROR %0t bench: watchdog, the run did not finish", $time);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
