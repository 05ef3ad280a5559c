// ----------------------------------------------------------------------------
// switch_sim.sv  Refresh switch harness with a pixel mux monitor
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module switch_sim;

  import tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // pix_120 runs at 3.368 ns, so that both of its phases are 1.684 ns at the
  // 1 ps resolution and the phase limit is exactly half its period.
  localparam int  PIX120_PS      = 3368;
  localparam int  PIX90_PS       = 4489;
  localparam int  RING_PS        = 20000;
  localparam int  RING_FAST_PS   = 2000;
  localparam real PHASE_LIMIT_NS = 1.684;
  localparam real RESET_AHEAD_NS = 20.0;
  localparam int  RATES[2]       = '{120, 90};

  // A phase at a switch may differ from the steady clock's by the bench's
  // resolution at each of its two edges
  localparam real PHASE_MATCH_NS = 0.002;

  logic core_clk;
  logic pix_120;
  logic pix_90;
  logic ring_clk;
  logic scan_clk;
  bit   clocks_started = 1'b0;

  tb_clock #(.PERIOD_PS(1000))      u_core_clock   (.start(clocks_started), .clock(core_clk));
  tb_clock #(.PERIOD_PS(PIX120_PS)) u_pix120_clock (.start(clocks_started), .clock(pix_120));
  tb_clock #(.PERIOD_PS(PIX90_PS))  u_pix90_clock  (.start(clocks_started), .clock(pix_90));
  tb_clock #(.PERIOD_PS(RING_PS))   u_ring_clock   (.start(clocks_started), .clock(ring_clk));
  tb_clock #(.PERIOD_PS(10000))     u_scan_clock   (.start(clocks_started), .clock(scan_clk));

  // ==========================================================================
  // Design and drivers
  // ==========================================================================

  logic         rst_core_n = 1'b1;
  logic         rst_pix_n  = 1'b1;
  logic         rst_ring_n = 1'b1;

  logic [3:0]   axi_arid, axi_rid, axi_awid, axi_bid;
  logic [31:0]  axi_araddr, axi_awaddr;
  logic [7:0]   axi_arlen, axi_awlen;
  logic [2:0]   axi_arsize, axi_awsize;
  logic [1:0]   axi_arburst, axi_awburst, axi_rresp, axi_bresp;
  logic         axi_arvalid, axi_arready, axi_rvalid, axi_rready, axi_rlast;
  logic         axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_wlast, axi_bvalid, axi_bready;
  logic [127:0] axi_rdata, axi_wdata;
  logic [15:0]  axi_wstrb;

  logic         pixin_de, pixout_de, fs_vsync_in, fs_vsync_out;
  logic [47:0]  pixin_data, pixout_data;

  logic         ring_in_valid, ring_out_valid;
  logic [7:0]   ring_in_data, ring_out_data;

  logic         scan_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = 16'h0000;
  logic [15:0]  scan_out;

  logic [47:0]  source_data;
  bit           hold_blank_data = 1'b0;
  bit           hold_blank = 1'b0;
  bit           reset_before_clocks = 1'b0;

  whewellite_rtc dut (.*);
  tb_axi_memory  u_axi (.*);
  tb_video       u_video (.*, .pixin_data(source_data));
  tb_ring_master u_ring (.*);

  // The source follows the clock that it believes selected, which for a few
  // periods of a switch is not the one that the block runs on. With
  // +hold_blank_data its blank filler is held over that stretch, so that the
  // annotated runs do not time it against the wrong clock.
  always @(source_data or pixin_de or hold_blank) begin
    if (!hold_blank || pixin_de) pixin_data = source_data;
  end

  // ==========================================================================
  // Pixel mux monitor
  // ==========================================================================

`ifdef GATE_LEVEL
  wire mux_clock = dut.\u_clocks.u_pix_gfmux.u_combine .Y;
`else
  wire mux_clock = dut.u_clocks.u_pix_gfmux.clk_out;
`endif

  // Longest irregular period at a switch: four periods of each clock
  localparam real SWITCH_LIMIT_NS = 4.0 * (PIX120_PS + PIX90_PS) / 1000.0;

  logic last_level    = 1'bx;
  bit   last_clean    = 1'b0;
  real  last_edge_ns  = 0.0;
  real  last_rise_ns  = -1.0;
  real  shortest_high = 1.0e9;
  real  shortest_low  = 1.0e9;
  real  first_short_ns = -1.0;
  int   short_phases  = 0;
  real  longest_switch = 0.0;
  int   toggles       = 0;
  int   unknown_after_start = 0;

  // Rate that the mux passes: 120, 90, or 0 before the first whole period
  int   rate          = 0;
  int   first_rate    = 0;
  int   switch_rates[$];
  int   switch_pairs[$];

  // Phases of whole periods: steady ones at each rate, and the irregular
  // periods of the switches after the first steady one
  real  period_high   = -1.0;
  real  period_low    = -1.0;
  real  steady_high[int];
  real  steady_low[int];
  int   steady_periods[int];
  real  switch_high   = 1.0e9;
  real  switch_low    = 1.0e9;
  int   switch_periods = 0;

  function automatic int rate_of(real period_ns);
    if (period_ns > PIX120_PS / 1000.0 - 0.002 && period_ns < PIX120_PS / 1000.0 + 0.002) return 120;
    if (period_ns > PIX90_PS / 1000.0 - 0.002 && period_ns < PIX90_PS / 1000.0 + 0.002) return 90;
    return 0;
  endfunction

  // A phase counts only between two clean toggles, so the partial phases
  // while the mux comes out of X at power-up are left out.
  always @(mux_clock) begin
    real now;
    real phase;
    int  seen;
    now = $realtime;
    if (mux_clock !== 1'b0 && mux_clock !== 1'b1) begin
      if (toggles > 0) unknown_after_start++;
      last_level = 1'bx;
      last_clean = 1'b0;
      last_rise_ns = -1.0;
      period_high  = -1.0;
      period_low   = -1.0;
    end else if (mux_clock !== last_level) begin
      if (last_level === 1'b0 || last_level === 1'b1) begin
        if (last_clean) begin
          phase = now - last_edge_ns;
          if (last_level === 1'b1 && phase < shortest_high) shortest_high = phase;
          if (last_level === 1'b0 && phase < shortest_low) shortest_low = phase;
          if (last_level === 1'b1) period_high = phase;
          else period_low = phase;
          if (phase < PHASE_LIMIT_NS - 0.0001) begin
            short_phases++;
            if (first_short_ns < 0.0) first_short_ns = now;
          end
        end
        if (mux_clock === 1'b1 && last_rise_ns >= 0.0) begin
          seen = rate_of(now - last_rise_ns);
          if (period_high > 0.0 && period_low > 0.0) begin
            if (seen != 0) begin
              if (!steady_periods.exists(seen)) begin
                steady_high[seen]    = period_high;
                steady_low[seen]     = period_low;
                steady_periods[seen] = 0;
              end
              if (period_high < steady_high[seen]) steady_high[seen] = period_high;
              if (period_low < steady_low[seen]) steady_low[seen] = period_low;
              steady_periods[seen]++;
            end else if (rate != 0) begin
              if (period_high < switch_high) switch_high = period_high;
              if (period_low < switch_low) switch_low = period_low;
              switch_periods++;
            end
          end
          if (seen == 0) begin
            if (now - last_rise_ns > longest_switch) longest_switch = now - last_rise_ns;
          end else if (rate == 0) begin
            rate       = seen;
            first_rate = seen;
          end else if (seen != rate) begin
            rate = seen;
            switch_rates.push_back(seen);
            switch_pairs.push_back(int'(u_video.output_pairs));
          end
        end
        if (mux_clock === 1'b1) begin
          last_rise_ns = now;
          period_high  = -1.0;
          period_low   = -1.0;
        end
        last_clean = 1'b1;
        toggles++;
      end
      last_level   = mux_clock;
      last_edge_ns = now;
    end
  end

  // ==========================================================================
  // Case and plan
  // ==========================================================================

  localparam string CASE_FOLDER = "tests/cases/switch";
  localparam int    FRAMES      = 5;
  localparam int    WIDTH       = 64;
  localparam int    HEIGHT      = 16;
  localparam int    PAIRS       = WIDTH * HEIGHT / 2;
  localparam int    IDLE_ROUNDS = 12;

  frame_config_t plan[FRAMES];
  int            use_state[FRAMES];
  int unsigned   read_base[FRAMES];
  int unsigned   write_base[FRAMES];
  logic [127:0]  tables[TABLE_WORDS];
  int            errors = 0;
  int            pending_misses = 0;
  int            status = -1;
  int            frame_switches = -1;
  bit            finished = 1'b0;

  function automatic void report(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t switch_sim: %s", $time, text);
  endfunction

  // Frames 2 and 3 at 90 Hz, the rest at 120 Hz
  function automatic void make_plan();
    for (int frame = 0; frame < FRAMES; frame++) begin
      plan[frame] = base_config(WIDTH, HEIGHT, 48);
      plan[frame].sched_base  = 100;
      plan[frame].sched_slope = 512;
      plan[frame].state_base0 = 'h0001_0000;
      plan[frame].state_base1 = 'h0002_0000;
      plan[frame].refresh_90  = (frame == 2 || frame == 3) ? 1 : 0;
    end
  endfunction

  // The case's own record of each frame must agree with the plan
  task automatic load_case();
    logic [31:0] values[8];
    $readmemh({CASE_FOLDER, "/case_info.hex"}, values, 0, 1);
    if (values[0] != FRAMES) report($sformatf("the case holds %0d frames, the plan %0d", values[0], FRAMES));
    u_ring.block_pixels = values[1];
    for (int frame = 0; frame < FRAMES; frame++) begin
      $readmemh($sformatf("%s/frame_%0d_info.hex", CASE_FOLDER, frame), values);
      if (values[0] != plan[frame].width || values[1] != plan[frame].height || values[2] != plan[frame].out_delay
          || values[3] != plan[frame].enable || values[4] != plan[frame].refresh_90) begin
        report($sformatf("frame %0d of the case differs from the plan", frame));
      end
      use_state[frame]  = values[5];
      write_base[frame] = values[6];
      read_base[frame]  = values[7];
      u_video.load_frame(CASE_FOLDER, frame, WIDTH, HEIGHT, 1'b0, 1'b0);
      u_axi.load_frame(CASE_FOLDER, frame, WIDTH * HEIGHT / 16);
    end
    $readmemh({CASE_FOLDER, "/tables.hex"}, tables);
  endtask

  // ==========================================================================
  // Ring steps
  // ==========================================================================

  task automatic write_config(input frame_config_t settings);
    byte data[];
    data = new[6];
    data[0] = byte'(settings.enable | (settings.refresh_90 << 1));
    data[1] = byte'(settings.out_delay);
    data[2] = byte'(settings.width);
    data[3] = byte'(settings.width >> 8);
    data[4] = byte'(settings.height);
    data[5] = byte'(settings.height >> 8);
    u_ring.write(REG_CONTROL, data);
    u_ring.write_bytes(REG_U0, settings.u0, 4);
    u_ring.write_bytes(REG_V0, settings.v0, 4);
    u_ring.write_bytes(REG_A, settings.a, 3);
    u_ring.write_bytes(REG_B, settings.b, 3);
    u_ring.write_bytes(REG_C, settings.c, 3);
    u_ring.write_bytes(REG_D, settings.d, 3);
    u_ring.write8(REG_SCHED_BASE, settings.sched_base);
    u_ring.write_bytes(REG_SCHED_SLOPE, settings.sched_slope, 2);
    u_ring.write_bytes(REG_STATE_BASE0, settings.state_base0, 4);
    u_ring.write_bytes(REG_STATE_BASE1, settings.state_base1, 4);
  endtask

  task automatic wait_busy_clear(input int mask, input string what);
    int busy;
    busy = mask;
    for (int poll = 0; poll < 400 && (busy & mask) != 0; poll++) begin
      u_ring.read8(REG_BUSY, busy);
    end
    if ((busy & mask) != 0) report($sformatf("BUSY.%s never cleared", what));
  endtask

  // COMMIT in mid-frame stays pending until the frame has left
  task automatic commit_in_frame();
    int busy;
    u_ring.write8(REG_COMMIT, 1);
    u_ring.read8(REG_BUSY, busy);
    if ((busy & 1) == 0) begin
      pending_misses++;
      $display("ERROR %0t switch_sim: BUSY is %02h after a COMMIT in mid-frame", $time, busy);
    end
  endtask

  task automatic load_tables();
    byte data[];
    data = new[16];
    for (int colour = 0; colour < 3; colour++) begin
      u_ring.write8(REG_TABLE_SELECT, colour);
      u_ring.write8(REG_TABLE_ADDR, 0);
      for (int address = 0; address < 256; address++) begin
        for (int index = 0; index < 16; index++) data[index] = byte'(tables[256 * colour + address] >> (8 * index));
        u_ring.write(REG_TABLE_DATA, data);
        wait (u_ring.requests.size() < 8);
      end
    end
    u_ring.flush();
    wait_busy_clear(2, "TABLE_BUSY");
  endtask

  // ==========================================================================
  // Frame steps
  // ==========================================================================

  // Lead-in long enough for the first state rows at the memory's latencies
  function automatic frame_timing_t timing_of(int frame);
    frame_timing_t timing;
    real           period_ns;
    real           prefetch_ns;
    int            lead_in;
    period_ns   = (plan[frame].refresh_90 ? PIX90_PS : PIX120_PS) / 1000.0;
    prefetch_ns = u_axi.write_latency + u_axi.read_latency + WIDTH / 2 + 200;
    lead_in     = int'($ceil(prefetch_ns / period_ns));
    timing.vsync_high = 1;
    timing.lead_in    = ((lead_in > 64) ? lead_in : 64) + 4;
    timing.line_gap   = 16;
    timing.tail       = plan[frame].out_delay + 40;
    timing.lines      = HEIGHT;
    return timing;
  endfunction

  task automatic send_frame(input int frame);
    u_video.wait_sent();
    u_axi.begin_frame(frame, 1'b1, use_state[frame] != 0, read_base[frame], write_base[frame], WIDTH * HEIGHT, 1'b0);
    u_video.queue_frame(frame, timing_of(frame), plan[frame].out_delay, -1);
  endtask

  task automatic wait_line(input int frame, input int line);
    wait ((u_video.drv_position >>> 16) == frame && (u_video.drv_position & 'hFFFF) >= line + 1);
  endtask

  // Blank held from the COMMIT until the mux passes the new rate
  task automatic open_switch();
    hold_blank = hold_blank_data;
  endtask

  task automatic close_switch(input bit to_90);
    if (hold_blank_data) wait (rate == (to_90 ? 90 : 120));
    hold_blank = 1'b0;
  endtask

  // The source follows the switch with a short blank of 36 periods of the new clock
  task automatic follow_switch(input bit to_90);
    u_video.wait_sent();
    u_video.refresh_90 = to_90;
    u_video.queue_idle(36);
    u_video.wait_sent();
  endtask

  // ==========================================================================
  // Items
  // ==========================================================================

  task automatic item(input bit good, input string name, input string text);
    $display("%s %s: %s", good ? "PASS" : "FAIL", name, text);
  endtask

  task automatic report_items();
    bit    good;
    bit    steady_seen;
    bit    switch_good;
    real   steady_min_high;
    real   steady_min_low;
    string text;

    // Steady clock, over the whole periods at either rate
    steady_seen     = steady_periods.exists(120) && steady_periods.exists(90);
    steady_min_high = 1.0e9;
    steady_min_low  = 1.0e9;
    foreach (steady_periods[seen]) begin
      if (steady_high[seen] < steady_min_high) steady_min_high = steady_high[seen];
      if (steady_low[seen] < steady_min_low) steady_min_low = steady_low[seen];
    end
    switch_good = steady_seen && switch_periods > 0 && switch_high >= steady_min_high - PHASE_MATCH_NS
                  && switch_low >= steady_min_low - PHASE_MATCH_NS;

    good = toggles > 100 && unknown_after_start == 0 && shortest_high >= PHASE_LIMIT_NS - 0.0001
           && shortest_low >= PHASE_LIMIT_NS - 0.0001;
    text = $sformatf("shortest high %0.3f ns, low %0.3f ns over %0d edges, limit %0.3f ns", shortest_high, shortest_low,
                     toggles, PHASE_LIMIT_NS);
    if (short_phases > 0) text = {text, $sformatf(", %0d short phases, the first ending at %0.3f ns", short_phases,
                                                  first_short_ns)};
    if (unknown_after_start > 0) text = {text, $sformatf(", %0d changes to X after the start", unknown_after_start)};
    if (!good && switch_good
        && (steady_min_high < PHASE_LIMIT_NS - 0.0001 || steady_min_low < PHASE_LIMIT_NS - 0.0001)) begin
      text = {text, "; the steady clock is as short, so the shortfall is the cells' duty-cycle distortion, not the switch"};
    end
    item(good, "mux_phases", text);

    text = "";
    foreach (RATES[index]) begin
      if (steady_periods.exists(RATES[index])) begin
        text = {text, $sformatf("%s%0d Hz high %0.3f ns, low %0.3f ns over %0d periods", (text == "") ? "" : ", ",
                                RATES[index], steady_high[RATES[index]], steady_low[RATES[index]],
                                steady_periods[RATES[index]])};
      end
    end
    item(steady_seen, "steady_phases", (text == "") ? "no whole period at a steady rate" : text);

    text = $sformatf("shortest high %0.3f ns, low %0.3f ns over %0d irregular periods", switch_high, switch_low,
                     switch_periods);
    text = {text, $sformatf(", against the steady clock's high %0.3f ns and low %0.3f ns", steady_min_high,
                            steady_min_low)};
    item(switch_good, "switch_phases", text);

    // 120 to 90 after frame 1 and back after frame 3, each while no pair was due
    good = first_rate == 120 && frame_switches == 2 && pending_misses == 0 && longest_switch <= SWITCH_LIMIT_NS;
    if (good) good = switch_rates[0] == 90 && switch_pairs[0] == 2 * PAIRS && switch_rates[1] == 120
                     && switch_pairs[1] == 4 * PAIRS;
    text = $sformatf("starts at %0d Hz", first_rate);
    for (int index = 0; index < switch_rates.size() && index < 2; index++) begin
      text = {text, $sformatf(", to %0d Hz after %0d pairs", switch_rates[index], switch_pairs[index])};
    end
    text = {text, $sformatf(" (expected 90 after %0d, 120 after %0d), longest switch period %0.3f ns (limit %0.3f)",
                            2 * PAIRS, 4 * PAIRS, longest_switch, SWITCH_LIMIT_NS)};
    if (pending_misses > 0) text = {text, $sformatf(", %0d mid-frame COMMITs not pending", pending_misses)};
    item(good, "switch_points", text);

    good = frame_switches == 2 && switch_rates.size() == 2 + 2 * IDLE_ROUNDS;
    for (int index = 2; index < switch_rates.size(); index++) begin
      if (switch_rates[index] != (index % 2 ? 120 : 90) || switch_pairs[index] != FRAMES * PAIRS) good = 1'b0;
    end
    item(good, "idle_switches", $sformatf("%0d of %0d switches after the last frame, with the clocks at drifting phases",
                                          switch_rates.size() - ((frame_switches < 0) ? switch_rates.size() : frame_switches),
                                          2 * IDLE_ROUNDS));

    good = u_video.errors == 0 && u_video.output_pairs == FRAMES * PAIRS && u_video.matched_pixels == 2 * FRAMES * PAIRS;
    item(good, "frames_match", $sformatf("%0d of %0d pairs out, %0d of %0d pixels as the reference model, %0d video errors",
                                         u_video.output_pairs, FRAMES * PAIRS, u_video.matched_pixels, 2 * FRAMES * PAIRS,
                                         u_video.errors));

    good = status == 0;
    if (status < 0) text = "STATUS was not read";
    else text = $sformatf("STATUS %02h, INGRESS_OVERFLOW %0d, EGRESS_UNDERFLOW %0d", status,
                          (status >> ST_INGRESS_OVERFLOW) & 1, (status >> ST_EGRESS_UNDERFLOW) & 1);
    item(good, "status", text);

    good = finished && errors == 0 && u_axi.errors == 0 && u_ring.errors == 0;
    item(good, "state_and_ring", $sformatf("%0d state beats written, %0d read, %0d AXI, %0d ring and %0d harness errors%s",
                                           u_axi.w_count, u_axi.r_count, u_axi.errors, u_ring.errors, errors,
                                           finished ? "" : ", scenario stopped before its end"));
    $display("END switch_sim at %0.1f ns", $realtime);
  endtask

  // ==========================================================================
  // Scenario
  // ==========================================================================

  initial begin
    #1;
    $timeformat(-9, 1, " ns", 12);
    make_plan();
    load_case();
    u_core_clock.phase_ps   = 500;
    u_pix120_clock.phase_ps = 1300;
    u_pix90_clock.phase_ps  = 2100;
    u_ring_clock.phase_ps   = 3700;
    u_scan_clock.phase_ps   = 2500;
    hold_blank_data     = $test$plusargs("hold_blank_data");
    reset_before_clocks = $test$plusargs("reset_before_clocks");

    // A reset asserted while the clocks run reaches the synchronously reset
    // registers at any point of their clock. With +reset_before_clocks it is
    // asserted first, so that the annotated runs see no check trip while
    // every register is still leaving X.
    if (reset_before_clocks) begin
      rst_core_n = 1'b0;
      rst_pix_n  = 1'b0;
      rst_ring_n = 1'b0;
      #(RESET_AHEAD_NS);
    end
    clocks_started = 1'b1;

    // Resets
    rst_core_n = 1'b0;
    rst_pix_n  = 1'b0;
    rst_ring_n = 1'b0;
    #100.25;
    rst_core_n = 1'b1;
    rst_pix_n  = 1'b1;
    rst_ring_n = 1'b1;
    wait (u_video.edges_out_of_reset >= 3 && u_ring.edges_out_of_reset >= 3 && u_axi.edges_out_of_reset >= 3);

    // Tables load with the ring at 500 MHz to keep the run short
    u_ring_clock.period_ps = RING_FAST_PS;
    load_tables();
    u_ring_clock.period_ps = RING_PS;
    write_config(plan[0]);
    u_ring.write8(REG_COMMIT, 1);
    wait_busy_clear(1, "COMMIT_PENDING");

    // REFRESH_90 written alone in mid-frame
    send_frame(0);
    wait_line(0, 5);
    u_ring.write8(REG_CONTROL, plan[0].enable | (1 << 1));

    // COMMIT in mid-frame, switch to 90 Hz in the blank after the frame
    send_frame(1);
    wait_line(1, 5);
    open_switch();
    commit_in_frame();
    follow_switch(1'b1);
    wait_busy_clear(1, "COMMIT_PENDING");
    close_switch(1'b1);

    send_frame(2);
    send_frame(3);
    wait_line(3, 5);
    u_ring.write8(REG_CONTROL, plan[4].enable);
    open_switch();
    commit_in_frame();
    follow_switch(1'b0);
    wait_busy_clear(1, "COMMIT_PENDING");
    close_switch(1'b0);
    send_frame(4);
    u_video.wait_sent();
    u_video.wait_cycles(160);
    frame_switches = switch_rates.size();

    // More switches with no frame, at the phases that the clocks drift to
    for (int round = 0; round < 2 * IDLE_ROUNDS; round++) begin
      open_switch();
      u_ring.write8(REG_CONTROL, plan[0].enable | ((1 - round % 2) << 1));
      u_ring.write8(REG_COMMIT, 1);
      wait_busy_clear(1, "COMMIT_PENDING");
      follow_switch(round % 2 == 0);
      close_switch(round % 2 == 0);
    end

    // Drain, then STATUS over the ring
    for (int cycle = 0; cycle < 2000 && !u_axi.idle(); cycle++) @(negedge core_clk);
    u_ring.flush();
    u_ring.read8(REG_STATUS, status);
    u_axi.final_check();
    finished = 1'b1;
    report_items();
    $finish;
  end

  initial begin
    #(300_000.0);
    report_items();
    $finish;
  end

  // A pixel clock that keeps turning X leaves nothing to learn from the rest
  initial begin
    wait (unknown_after_start >= 100);
    report($sformatf("the mux output turned X %0d times, run stopped", unknown_after_start));
    report_items();
    $finish;
  end

endmodule
