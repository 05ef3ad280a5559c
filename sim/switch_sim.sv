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
  real  core_period_ns;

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

`ifdef TRACE_CELLS
  switch_trace u_trace ();
`endif
  // The AXI memory stands for the interconnect's port registers, whose clock
  // the chip balances to the block's own mean clock arrival, from which the
  // port budgets count. An annotated run gives it core_clk delayed by the
  // specification's core insertion limit (+axi_clock_delay_ns), because its
  // falling-edge sampling of the unbalanced clock fell among the outputs'
  // changes at 952 ps.
  real  axi_clock_delay_ns = 0.0;
  logic axi_clock_late;
  wire  axi_clock = (axi_clock_delay_ns > 0.0) ? axi_clock_late : core_clk;

  initial void'($value$plusargs("axi_clock_delay_ns=%f", axi_clock_delay_ns));

  always @(core_clk) axi_clock_late <= #(axi_clock_delay_ns) core_clk;

  tb_axi_memory  u_axi (.*, .core_clk(axi_clock));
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
  int   runt_notes    = 0;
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

  // Figures of one reset case, cleared as its COMMIT is written
  real  window_high        = 1.0e9;
  real  window_low         = 1.0e9;
  int   window_short       = 0;
  int   window_unknown     = 0;
  real  window_longest     = 0.0;
  int   window_pix90_highs = 0;
  real  window_return_ns   = -1.0;

  // A high phase longer than midway between the two clocks' high phases
  // is one of pix_90
  localparam real PIX90_HIGH_MIN_NS = (PIX120_PS + PIX90_PS) / 4000.0;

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
      if (toggles > 0) begin
        unknown_after_start++;
        window_unknown++;
      end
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
          if (last_level === 1'b1 && phase < window_high) window_high = phase;
          if (last_level === 1'b0 && phase < window_low) window_low = phase;
          if (last_level === 1'b1) period_high = phase;
          else period_low = phase;
          if (last_level === 1'b1 && phase > PIX90_HIGH_MIN_NS) window_pix90_highs++;
          if (phase < PHASE_LIMIT_NS - 0.0001) begin
            short_phases++;
            window_short++;
            if (first_short_ns < 0.0) first_short_ns = now;
          end

          // Phases far below the limit are not duty-cycle distortion
          if (phase < PHASE_LIMIT_NS - 0.01 && runt_notes++ < 20) begin
            $display("NOTE switch_sim: %s phase of %0.4f ns ending at %0.4f ns", (last_level === 1'b1) ? "high" : "low",
                     phase, now);
          end
        end
        if (mux_clock === 1'b1 && last_rise_ns >= 0.0) begin
          seen = rate_of(now - last_rise_ns);
          if (seen != 120) window_return_ns = now;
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
            if (now - last_rise_ns > window_longest) window_longest = now - last_rise_ns;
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

  // A copy of the bench's first five switch frames, because the bench's own
  // switch case carries more frames than this plan
  localparam string CASE_FOLDER = "tests/cases/switch_sim";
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

  task automatic poll_busy(input int mask, output bit cleared);
    int busy;
    busy = mask;
    for (int poll = 0; poll < 400 && (busy & mask) != 0; poll++) begin
      u_ring.read8(REG_BUSY, busy);
    end
    cleared = (busy & mask) == 0;
  endtask

  task automatic wait_busy_clear(input int mask, input string what);
    bit cleared;
    poll_busy(mask, cleared);
    if (!cleared) report($sformatf("BUSY.%s never cleared", what));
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

  // Switch with no frame
  task automatic idle_switch(input bit to_90);
    open_switch();
    u_ring.write8(REG_CONTROL, plan[0].enable | (to_90 << 1));
    u_ring.write8(REG_COMMIT, 1);
    wait_busy_clear(1, "COMMIT_PENDING");
    follow_switch(to_90);
    close_switch(to_90);
  endtask

  // ==========================================================================
  // Resets in a switch
  // ==========================================================================

  // A reset follows the stop of 120 Hz by at most 3.434 ns (low phase,
  // margin, one poll and two steps), under the 4.489 ns that pix_90 needs
  localparam int  RESET_ROUNDS       = 3;
  localparam real RESET_MIN_NS       = 60.0;
  localparam real STOP_MARGIN_NS     = 0.3;
  localparam real RESET_STEP_NS      = 0.6;
  localparam real POLL_NS            = 0.25;
  localparam real CHANGEOVER_WAIT_NS = 5000.0;
  localparam int  SETTLE_PERIODS     = 24;
  localparam int  HANDOVER_PERIODS   = 2;

  // The third case asserts the resets once pix_90's first falling edge after
  // the stop has set the 90 Hz enable's first synchronizer stage, ahead of
  // its second falling edge, in eight rounds at drifting phases. Its frame
  // follows the last round.
  localparam int  IN_SYNC_ROUNDS     = 8;
  localparam real IN_SYNC_NS         = 0.5;
  localparam real IN_SYNC_STEP_NS    = 0.5;

  typedef struct {
    int     placed;
    int     ended;
    int     commits;
    int     direct;
    int     handed_over;
    real    earliest_return;
    real    latest_return;
    real    high;
    real    low;
    int     short_phases;
    int     unknown;
    real    longest;
    real    shortest_pulse;
    real    longest_pulse;
    string  offsets;
    string  phases;
    string  rates;
    string  other_periods;
    string  pix90_highs;
    int     frames;
    longint pairs;
    longint pixels;
    int     video_errors;
    int     beats;
    int     other_errors;
  } reset_case_t;

  reset_case_t reset_cases[3];

  real pix90_fall_ns = -1.0;

  always @(negedge pix_90) pix90_fall_ns = $realtime;

  function automatic void clear_case(inout reset_case_t record);
    record = '{placed: 0, ended: 0, commits: 0, direct: 0, handed_over: 0, earliest_return: 1.0e9, latest_return: 0.0,
               high: 1.0e9, low: 1.0e9, short_phases: 0, unknown: 0, longest: 0.0,
               shortest_pulse: 1.0e9, longest_pulse: 0.0, offsets: "", phases: "", rates: "", other_periods: "",
               pix90_highs: "", frames: 0, pairs: 0, pixels: 0, video_errors: 0, beats: 0, other_errors: 0};
  endfunction

  function automatic void clear_window();
    window_high        = 1.0e9;
    window_low         = 1.0e9;
    window_short       = 0;
    window_unknown     = 0;
    window_longest     = 0.0;
    window_pix90_highs = 0;
    window_return_ns   = -1.0;
  endfunction

  // Resets change only away from the clock edges, so that every domain sees
  // one order of reset and clock
  function automatic bit near_edge(real now);
    real margin;
    margin = 0.002;
    return (now - u_core_clock.last_edge < margin) || (u_core_clock.next_edge - now < margin)
        || (now - u_pix120_clock.last_edge < margin) || (u_pix120_clock.next_edge - now < margin)
        || (now - u_pix90_clock.last_edge < margin) || (u_pix90_clock.next_edge - now < margin)
        || (now - u_ring_clock.last_edge < margin) || (u_ring_clock.next_edge - now < margin);
  endfunction

  task automatic step_off_edges();
    while (near_edge($realtime)) #0.003;
  endtask

  // Pulse of the minimum length, and the phase of pix_90 at its assertion
  task automatic pulse_reset(input bit with_ring, output real start_ns, output real length_ns, output real pix90_phase);
    step_off_edges();
    start_ns    = $realtime;
    pix90_phase = start_ns - u_pix90_clock.last_edge + (pix_90 ? 0.0 : (PIX90_PS / 2) / 1000.0);
    rst_pix_n   = 1'b0;
    if (with_ring) rst_ring_n = 1'b0;
    #(RESET_MIN_NS);
    step_off_edges();
    rst_pix_n  = 1'b1;
    rst_ring_n = 1'b1;
    length_ns  = $realtime - start_ns;
  endtask

  // The old clock has stopped at the mux output once its low phase runs past
  // the margin with no whole period at another rate
  task automatic wait_changeover(input real low_ns, input int first_change, output bit found, output real stop_ns);
    real give_up_ns;
    found      = 1'b0;
    stop_ns    = -1.0;
    give_up_ns = $realtime + CHANGEOVER_WAIT_NS;
    while (!found && $realtime < give_up_ns) begin
      #(POLL_NS);
      if (mux_clock === 1'b0 && $realtime - last_edge_ns > low_ns + STOP_MARGIN_NS
          && switch_rates.size() == first_change) begin
        found   = 1'b1;
        stop_ns = last_edge_ns;
      end
    end
  endtask

  // A 120 to 90 Hz switch with a reset asserted once 120 Hz has stopped at
  // the mux output. pix_90 is enabled only at its second falling edge after
  // that stop, so the reset is usually ahead of the new clock. A reset of the
  // select there must bring back 120 Hz, and a pixel reset alone must reach
  // 90 Hz, with no short phase and within the switch limit. Item
  // resets_direct also asks for no whole period at the other rate on the
  // way. With in_sync the reset comes after that first falling edge, while
  // the 90 Hz enable is in its synchronizer.
  task automatic reset_in_switch(input bit with_ring, input bit in_sync, input int round, inout reset_case_t record);
    int    first_change;
    int    end_rate;
    int    other_rate;
    int    periods;
    int    other_periods;
    bit    found;
    bit    cleared;
    bit    good;
    real   period_ns;
    real   stop_ns;
    real   start_ns;
    real   length_ns;
    real   pix90_phase;
    real   fall_ns;
    string rates;

    end_rate   = with_ring ? 120 : 90;
    other_rate = with_ring ? 90 : 120;
    period_ns  = ((end_rate == 90) ? PIX90_PS : PIX120_PS) / 1000.0;
    clear_window();
    first_change = switch_rates.size();
    rates        = $sformatf("%0d", rate);

    // COMMIT and reset
    open_switch();
    u_ring.write8(REG_CONTROL, plan[0].enable | (1 << 1));
    u_ring.write8(REG_COMMIT, 1);
    wait_changeover((PIX120_PS - PIX120_PS / 2) / 1000.0, first_change, found, stop_ns);
    other_periods = 0;
    if (found && in_sync) begin
      fall_ns = pix90_fall_ns;
      if (fall_ns < stop_ns) begin
        @(negedge pix_90);
        fall_ns = $realtime;
      end
      if (fall_ns + IN_SYNC_NS + round * IN_SYNC_STEP_NS > $realtime) begin
        #(fall_ns + IN_SYNC_NS + round * IN_SYNC_STEP_NS - $realtime);
      end
    end else if (found) begin
      #(round * RESET_STEP_NS);
    end
    if (found) begin
      other_periods = steady_periods.exists(other_rate) ? steady_periods[other_rate] : 0;
      pulse_reset(with_ring, start_ns, length_ns, pix90_phase);
      record.placed++;
      if (length_ns < record.shortest_pulse) record.shortest_pulse = length_ns;
      if (length_ns > record.longest_pulse) record.longest_pulse = length_ns;
      record.offsets = {record.offsets, (record.offsets == "") ? "" : ", ", $sformatf("%0.3f", start_ns - stop_ns)};
      record.phases  = {record.phases, (record.phases == "") ? "" : ", ", $sformatf("%0.3f", pix90_phase)};
    end
    wait (u_video.edges_out_of_reset >= 3 && u_ring.edges_out_of_reset >= 3);

    // A pixel reset alone keeps the select, so the switch goes on
    if (!with_ring) begin
      poll_busy(1, cleared);
      if (cleared) record.commits++;
      follow_switch(1'b1);
    end
    close_switch(end_rate == 90);

    // Settle on the rate that the case ends on
    periods = steady_periods.exists(end_rate) ? steady_periods[end_rate] : 0;
    #(SETTLE_PERIODS * period_ns);
    good = found && rate == end_rate && $realtime - last_rise_ns < 2.0 * period_ns
           && steady_periods.exists(end_rate) && steady_periods[end_rate] - periods >= SETTLE_PERIODS - 4;
    other_periods = (steady_periods.exists(other_rate) ? steady_periods[other_rate] : 0) - other_periods;

    // Reached directly: no whole period at the other rate on the way
    if (other_periods == 0 && switch_rates.size() == first_change + (with_ring ? 0 : 1)) record.direct++;
    record.other_periods = {record.other_periods, (record.other_periods == "") ? "" : ", ",
                            $sformatf("%0d", other_periods)};

    // Handed over: a joint reset lets pix_90 pass at most HANDOVER_PERIODS
    // periods before 120 Hz is back. Each pix_90 high phase at the output
    // counts as one period, because its gate closes only in the low phase.
    if (with_ring) begin
      if (good && window_pix90_highs <= HANDOVER_PERIODS) record.handed_over++;
      record.pix90_highs = {record.pix90_highs, (record.pix90_highs == "") ? "" : ", ",
                            $sformatf("%0d", window_pix90_highs)};
      if (found && window_return_ns > stop_ns) begin
        if (window_return_ns - stop_ns < record.earliest_return) record.earliest_return = window_return_ns - stop_ns;
        if (window_return_ns - stop_ns > record.latest_return) record.latest_return = window_return_ns - stop_ns;
      end
    end
    for (int index = first_change; index < switch_rates.size(); index++) begin
      rates = {rates, $sformatf(" to %0d", switch_rates[index])};
    end
    if (switch_rates.size() == first_change) rates = {rates, " kept"};
    if (good) record.ended++;
    record.rates = {record.rates, (record.rates == "") ? "" : ", ", rates};

    // Phases of the window
    if (window_high < record.high) record.high = window_high;
    if (window_low < record.low) record.low = window_low;
    if (window_longest > record.longest) record.longest = window_longest;
    record.short_phases += window_short;
    record.unknown      += window_unknown;
  endtask

  // Configuration sent again, then frame 0 of the case. After the pixel reset
  // it is the block's frame 0 again, with its target as state.
  task automatic frame_after_reset(inout reset_case_t record);
    longint pairs;
    longint pixels;
    int     video_errors;
    int     other_errors;
    pairs        = u_video.output_pairs;
    pixels       = u_video.matched_pixels;
    video_errors = u_video.errors;
    other_errors = errors + u_axi.errors + u_ring.errors;

    write_config(plan[0]);
    u_video.expect_delay(plan[0].out_delay);
    u_ring.write8(REG_COMMIT, 1);
    wait_busy_clear(1, "COMMIT_PENDING");
    send_frame(0);
    u_video.wait_sent();
    u_video.wait_cycles(160);
    for (int cycle = 0; cycle < 2000 && !u_axi.idle(); cycle++) @(negedge core_clk);
    record.beats += (u_axi.beats_written(0) > 0) ? u_axi.beats_written(0) : 0;
    u_axi.final_check();

    record.frames++;
    record.pairs        += u_video.output_pairs - pairs;
    record.pixels       += u_video.matched_pixels - pixels;
    record.video_errors += u_video.errors - video_errors;
    record.other_errors += errors + u_axi.errors + u_ring.errors - other_errors;
  endtask

  // Figures of the frames and switches before the reset cases
  bit     scenario_done = 1'b0;
  int     scenario_switches;
  longint scenario_pairs;
  longint scenario_pixels;
  int     scenario_video_errors;

  function automatic void end_scenario();
    scenario_done         = 1'b1;
    scenario_switches     = switch_rates.size();
    scenario_pairs        = u_video.output_pairs;
    scenario_pixels       = u_video.matched_pixels;
    scenario_video_errors = u_video.errors;
  endfunction

  // ==========================================================================
  // Port guard
  // ==========================================================================

  // Once the first reset has ended, no port may carry an unknown value where
  // its valid or the clock's own protocol makes it count, and the state
  // requests must stay inside the two state buffers. Each domain is sampled
  // at the rising edge of its own clock, ahead of that edge's changes.
  bit    guard_on       = 1'b0;
  int    guard_faults   = 0;
  string guard_first    = "";
  int    status_after_resets = -1;

  function automatic void guard_fault(string what);
    if (guard_faults == 0) guard_first = $sformatf("%s at %0.3f ns", what, $realtime);
    guard_faults++;
  endfunction

  function automatic bit in_state_buffer(logic [31:0] address, logic [7:0] length);
    longint first;
    longint last;
    first = address;
    last  = first + 16 * (length + 1);
    return (first >= plan[0].state_base0 && last <= plan[0].state_base0 + WIDTH * HEIGHT)
        || (first >= plan[0].state_base1 && last <= plan[0].state_base1 + WIDTH * HEIGHT);
  endfunction

  always @(posedge core_clk) begin
    if (guard_on) begin
      if ($isunknown({axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready})) guard_fault("AXI VALID or READY unknown");
      if (axi_arvalid === 1'b1) begin
        if ($isunknown({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst})) guard_fault("AR request unknown");
        else if (!in_state_buffer(axi_araddr, axi_arlen)) guard_fault($sformatf("AR at %08h for %0d beats", axi_araddr,
                                                                                 axi_arlen + 1));
      end
      if (axi_awvalid === 1'b1) begin
        if ($isunknown({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst})) guard_fault("AW request unknown");
        else if (!in_state_buffer(axi_awaddr, axi_awlen)) guard_fault($sformatf("AW at %08h for %0d beats", axi_awaddr,
                                                                                 axi_awlen + 1));
      end
      if (axi_wvalid === 1'b1 && $isunknown({axi_wdata, axi_wstrb, axi_wlast})) guard_fault("state write-back unknown");
    end
  end

  always @(posedge mux_clock) begin
    if (guard_on) begin
      if ($isunknown({pixout_de, fs_vsync_out})) guard_fault("pixel output DE or VSYNC unknown");
      if (pixout_de === 1'b1 && $isunknown(pixout_data)) guard_fault("pixel output data unknown");
    end
  end

  always @(posedge ring_clk) begin
    if (guard_on) begin
      if ($isunknown(ring_out_valid)) guard_fault("ring output VALID unknown");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) guard_fault("ring output data unknown");
    end
  end

  // ==========================================================================
  // Pixel mux enables
  // ==========================================================================

  // A netlist keeps the enable registers' names, with inverted outputs
`ifdef GATE_LEVEL
  wire mux_enable0 = ~dut.\u_clocks.u_pix_gfmux.enable0_q$_DFF_N_ .QN;
  wire mux_enable1 = ~dut.\u_clocks.u_pix_gfmux.enable1_q$_DFF_N_ .QN;
`else
  wire mux_enable0 = dut.u_clocks.u_pix_gfmux.enable0_q;
  wire mux_enable1 = dut.u_clocks.u_pix_gfmux.enable1_q;
`endif

  int  enables_together    = 0;
  real enables_together_ns = -1.0;
  real enables_since_ns    = -1.0;
  real enables_longest_ns  = 0.0;

  always @(mux_enable0 or mux_enable1) begin
    if (guard_on && mux_enable0 === 1'b1 && mux_enable1 === 1'b1) begin
      if (enables_since_ns < 0.0) begin
        if (enables_together == 0) enables_together_ns = $realtime;
        enables_together++;
        enables_since_ns = $realtime;
      end
    end else if (enables_since_ns >= 0.0) begin
      if ($realtime - enables_since_ns > enables_longest_ns) enables_longest_ns = $realtime - enables_since_ns;
      enables_since_ns = -1.0;
    end
  end

`ifndef GATE_LEVEL
  // ==========================================================================
  // Core copy of the pixel set
  // ==========================================================================

  // The core copies the pixel set on every frame start, and also while the
  // pixel reset acts in the core, when clearing the frame toggle looks like
  // a start. +inject_set=unknown or =random replaces every copy taken in
  // reset by unknown or random values, and +inject_set=start (a deliberate
  // fault) the copy of the third real frame start. Requests, beats and
  // pixels are counted from each copy in reset to the next real start.
  string       inject_mode     = "";
  int          copies_in_reset = 0;
  int          copies_injected = 0;
  int          real_starts     = 0;
  bit          after_reset_copy = 1'b0;
  int          requests_after_copy = 0;
  int          pixels_after_copy   = 0;
  logic [27:0] inject_wide [4];
  logic [19:0] inject_step [4];
  logic [15:0] inject_slope;
  logic [11:0] inject_size [2];
  logic [7:0]  inject_base;
  logic        inject_enable;

  initial void'($value$plusargs("inject_set=%s", inject_mode));

  task automatic inject_copy();
    bit unknown;
    unknown = inject_mode != "random";
    foreach (inject_wide[index]) inject_wide[index] = unknown ? 'x : 28'($urandom);
    foreach (inject_step[index]) inject_step[index] = unknown ? 'x : 20'($urandom);
    foreach (inject_size[index]) inject_size[index] = unknown ? 'x : 12'($urandom);
    inject_slope  = unknown ? 'x : 16'($urandom);
    inject_base   = unknown ? 'x : 8'($urandom);
    inject_enable = unknown ? 'x : 1'($urandom);
    force dut.u_frame.frame_enable      = inject_enable;
    force dut.u_frame.frame_width       = inject_size[0];
    force dut.u_frame.frame_height      = inject_size[1];
    force dut.u_frame.frame_u0          = inject_wide[0];
    force dut.u_frame.frame_v0          = inject_wide[1];
    force dut.u_frame.frame_step_a      = inject_step[0];
    force dut.u_frame.frame_step_b      = inject_step[1];
    force dut.u_frame.frame_step_c      = inject_step[2];
    force dut.u_frame.frame_step_d      = inject_step[3];
    force dut.u_frame.frame_sched_base  = inject_base;
    force dut.u_frame.frame_sched_slope = inject_slope;
    force dut.u_frame.read_base         = inject_wide[2];
    force dut.u_frame.write_base        = inject_wide[3];
    #0.001;
    release dut.u_frame.frame_enable;
    release dut.u_frame.frame_width;
    release dut.u_frame.frame_height;
    release dut.u_frame.frame_u0;
    release dut.u_frame.frame_v0;
    release dut.u_frame.frame_step_a;
    release dut.u_frame.frame_step_b;
    release dut.u_frame.frame_step_c;
    release dut.u_frame.frame_step_d;
    release dut.u_frame.frame_sched_base;
    release dut.u_frame.frame_sched_slope;
    release dut.u_frame.read_base;
    release dut.u_frame.write_base;
    copies_injected++;
  endtask

  always @(posedge dut.u_frame.config_clk) begin
    bit in_reset;
    in_reset = !dut.u_frame.rst_n;
    if (in_reset) begin
      copies_in_reset++;
      after_reset_copy = 1'b1;
    end else begin
      real_starts++;
      after_reset_copy = 1'b0;
    end
    if ((in_reset && (inject_mode == "unknown" || inject_mode == "random"))
        || (!in_reset && inject_mode == "start" && real_starts == 3)) begin
      #0.01;
      inject_copy();
    end
  end

  always @(posedge core_clk) begin
    if (after_reset_copy) begin
      requests_after_copy += (axi_arvalid === 1'b1 && axi_arready === 1'b1) + (axi_awvalid === 1'b1 && axi_awready === 1'b1)
                             + (axi_wvalid === 1'b1 && axi_wready === 1'b1);
    end
  end

  always @(posedge mux_clock) begin
    if (after_reset_copy && pixout_de === 1'b1) pixels_after_copy++;
  end
`endif

  // ==========================================================================
  // Items
  // ==========================================================================

  task automatic item(input bit good, input string name, input string text);
    $display("%s %s: %s", good ? "PASS" : "FAIL", name, text);
  endtask

  // With +handover_mux (ECO 4 and later) resets_handover decides and
  // resets_direct is information, otherwise the other way round. A line of
  // information starts with INFO, so that sim/run.sh does not count it.
  bit handover_mux;

  initial handover_mux = $test$plusargs("handover_mux");

  task automatic rule_item(input bit decides, input bit good, input string name, input string text);
    if (decides) item(good, name, text);
    else $display("INFO %s: %s, %s", name, good ? "met" : "not met", text);
  endtask

  function automatic bit reset_phases_good(reset_case_t record, int rounds = RESET_ROUNDS);
    return record.placed == rounds && record.short_phases == 0 && record.unknown == 0
           && record.high >= PHASE_LIMIT_NS - 0.0001 && record.low >= PHASE_LIMIT_NS - 0.0001
           && record.longest <= SWITCH_LIMIT_NS;
  endfunction

  function automatic string reset_text(string resets, reset_case_t record, int rounds = RESET_ROUNDS);
    string text;
    text = $sformatf("%0d of %0d %s pulses of %0.3f to %0.3f ns", record.placed, rounds, resets,
                     record.shortest_pulse, record.longest_pulse);
    text = {text, $sformatf(" at %s ns after 120 Hz stopped (pix_90 phase %s ns)", record.offsets, record.phases)};
    text = {text, $sformatf(", rates %s", record.rates)};
    text = {text, $sformatf(", shortest high %0.4f ns, low %0.4f ns, longest switch period %0.3f ns (limit %0.3f)",
                            record.high, record.low, record.longest, SWITCH_LIMIT_NS)};
    if (record.short_phases > 0) text = {text, $sformatf(", %0d short phases", record.short_phases)};
    if (record.unknown > 0) text = {text, $sformatf(", %0d changes to X", record.unknown)};
    return text;
  endfunction

  task automatic report_items();
    bit    good;
    bit    steady_seen;
    bit    switch_good;
    real   steady_min_high;
    real   steady_min_low;
    real   joint_high;
    real   joint_low;
    real   joint_longest;
    real   joint_earliest;
    real   joint_latest;
    string text;

    if (!scenario_done) end_scenario();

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
    text = $sformatf("shortest high %0.4f ns, low %0.4f ns over %0d edges, limit %0.3f ns", shortest_high, shortest_low,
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
        text = {text, $sformatf("%s%0d Hz high %0.4f ns, low %0.4f ns over %0d periods", (text == "") ? "" : ", ",
                                RATES[index], steady_high[RATES[index]], steady_low[RATES[index]],
                                steady_periods[RATES[index]])};
      end
    end
    item(steady_seen, "steady_phases", (text == "") ? "no whole period at a steady rate" : text);

    text = $sformatf("shortest high %0.4f ns, low %0.4f ns over %0d irregular periods", switch_high, switch_low,
                     switch_periods);
    text = {text, $sformatf(", against the steady clock's high %0.4f ns and low %0.4f ns", steady_min_high,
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

    good = frame_switches == 2 && scenario_switches == 2 + 2 * IDLE_ROUNDS;
    for (int index = 2; index < scenario_switches; index++) begin
      if (switch_rates[index] != (index % 2 ? 120 : 90) || switch_pairs[index] != FRAMES * PAIRS) good = 1'b0;
    end
    item(good, "idle_switches", $sformatf("%0d of %0d switches after the last frame, with the clocks at drifting phases",
                                          scenario_switches - ((frame_switches < 0) ? scenario_switches : frame_switches),
                                          2 * IDLE_ROUNDS));

    good = scenario_video_errors == 0 && scenario_pairs == FRAMES * PAIRS && scenario_pixels == 2 * FRAMES * PAIRS;
    item(good, "frames_match", $sformatf("%0d of %0d pairs out, %0d of %0d pixels as the reference model, %0d video errors",
                                         scenario_pairs, FRAMES * PAIRS, scenario_pixels, 2 * FRAMES * PAIRS,
                                         scenario_video_errors));

    good = status == 0;
    if (status < 0) text = "STATUS was not read";
    else text = $sformatf("STATUS %02h, INGRESS_OVERFLOW %0d, EGRESS_UNDERFLOW %0d", status,
                          (status >> ST_INGRESS_OVERFLOW) & 1, (status >> ST_EGRESS_UNDERFLOW) & 1);
    item(good, "status", text);

    good = finished && errors == 0 && u_axi.errors == 0 && u_ring.errors == 0;
    item(good, "state_and_ring", $sformatf("%0d state beats written, %0d read, %0d AXI, %0d ring and %0d harness errors%s",
                                           u_axi.w_count, u_axi.r_count, u_axi.errors, u_ring.errors, errors,
                                           finished ? "" : ", scenario stopped before its end"));

    // rst_pix_n alone in a switch to 90 Hz
    good = reset_phases_good(reset_cases[0]) && reset_cases[0].ended == RESET_ROUNDS
           && reset_cases[0].commits == RESET_ROUNDS;
    text = {reset_text("rst_pix_n", reset_cases[0]),
            $sformatf(", whole 120 Hz periods after the reset %s, 90 Hz reached in %0d",
                      reset_cases[0].other_periods, reset_cases[0].ended)};
    text = {text, $sformatf(", COMMIT acknowledged in %0d", reset_cases[0].commits)};
    item(good, "pixel_reset_in_switch", text);

    // rst_ring_n with rst_pix_n in a switch to 90 Hz, then frames again
    good = reset_phases_good(reset_cases[1]) && reset_cases[1].ended == RESET_ROUNDS
           && reset_cases[1].frames == RESET_ROUNDS && reset_cases[1].pairs == RESET_ROUNDS * PAIRS
           && reset_cases[1].pixels == 2 * RESET_ROUNDS * PAIRS && reset_cases[1].video_errors == 0
           && reset_cases[1].beats == RESET_ROUNDS * WIDTH * HEIGHT / 16 && reset_cases[1].other_errors == 0;
    text = {reset_text("rst_ring_n with rst_pix_n", reset_cases[1]),
            $sformatf(", whole 90 Hz periods after the reset %s, 120 Hz again in %0d",
                      reset_cases[1].other_periods, reset_cases[1].ended)};
    text = {text, $sformatf("; after the configuration was sent again, %0d frames, %0d of %0d pairs out, %0d of %0d",
                            reset_cases[1].frames, reset_cases[1].pairs, RESET_ROUNDS * PAIRS, reset_cases[1].pixels,
                            2 * RESET_ROUNDS * PAIRS)};
    text = {text, $sformatf(" pixels as the reference model, %0d of %0d state beats, %0d video and %0d other errors",
                            reset_cases[1].beats, RESET_ROUNDS * WIDTH * HEIGHT / 16, reset_cases[1].video_errors,
                            reset_cases[1].other_errors)};
    item(good, "ring_pixel_reset_in_switch", text);

    // The same, with the 90 Hz enable already in its synchronizer
    good = reset_phases_good(reset_cases[2], IN_SYNC_ROUNDS) && reset_cases[2].ended == IN_SYNC_ROUNDS
           && reset_cases[2].frames == 1 && reset_cases[2].pairs == PAIRS
           && reset_cases[2].pixels == 2 * PAIRS && reset_cases[2].video_errors == 0
           && reset_cases[2].beats == WIDTH * HEIGHT / 16 && reset_cases[2].other_errors == 0;
    text = {reset_text("rst_ring_n with rst_pix_n", reset_cases[2], IN_SYNC_ROUNDS),
            $sformatf(", whole 90 Hz periods after the reset %s, 120 Hz again in %0d",
                      reset_cases[2].other_periods, reset_cases[2].ended)};
    text = {text, $sformatf("; after the configuration was sent again, %0d frame, %0d of %0d pairs out, %0d of %0d",
                            reset_cases[2].frames, reset_cases[2].pairs, PAIRS, reset_cases[2].pixels, 2 * PAIRS)};
    text = {text, $sformatf(" pixels as the reference model, %0d of %0d state beats, %0d video and %0d other errors",
                            reset_cases[2].beats, WIDTH * HEIGHT / 16, reset_cases[2].video_errors,
                            reset_cases[2].other_errors)};
    item(good, "ring_pixel_reset_in_sync", text);

    // The three cases again, each round without a whole period at the rate
    // that it leaves or turns back from
    good = reset_cases[0].direct == RESET_ROUNDS && reset_cases[1].direct == RESET_ROUNDS
           && reset_cases[2].direct == IN_SYNC_ROUNDS;
    rule_item(!handover_mux, good, "resets_direct", $sformatf("rst_pix_n reached 90 Hz directly in %0d of %0d, rst_ring_n with rst_pix_n kept 120 Hz in %0d of %0d and, in the synchronizer, in %0d of %0d",
                                                              reset_cases[0].direct, RESET_ROUNDS, reset_cases[1].direct,
                                                              RESET_ROUNDS, reset_cases[2].direct, IN_SYNC_ROUNDS));

    // The same cases under the hand-over rule: the pixel reset alone as
    // above, a joint reset back at 120 Hz after pix_90 has passed at most
    // HANDOVER_PERIODS periods, every phase whole, and the two enables never
    // high together
    good = reset_cases[0].direct == RESET_ROUNDS
           && reset_phases_good(reset_cases[1]) && reset_cases[1].handed_over == RESET_ROUNDS
           && reset_phases_good(reset_cases[2], IN_SYNC_ROUNDS) && reset_cases[2].handed_over == IN_SYNC_ROUNDS
           && enables_together == 0;
    joint_high     = (reset_cases[1].high < reset_cases[2].high) ? reset_cases[1].high : reset_cases[2].high;
    joint_low      = (reset_cases[1].low < reset_cases[2].low) ? reset_cases[1].low : reset_cases[2].low;
    joint_longest  = (reset_cases[1].longest > reset_cases[2].longest) ? reset_cases[1].longest : reset_cases[2].longest;
    joint_earliest = (reset_cases[1].earliest_return < reset_cases[2].earliest_return) ? reset_cases[1].earliest_return
                                                                                       : reset_cases[2].earliest_return;
    joint_latest   = (reset_cases[1].latest_return > reset_cases[2].latest_return) ? reset_cases[1].latest_return
                                                                                   : reset_cases[2].latest_return;
    text = $sformatf("rst_pix_n reached 90 Hz directly in %0d of %0d", reset_cases[0].direct, RESET_ROUNDS);
    text = {text, $sformatf(", rst_ring_n with rst_pix_n back at 120 Hz after %s pix_90 periods in %0d of %0d",
                            reset_cases[1].pix90_highs, reset_cases[1].handed_over, RESET_ROUNDS)};
    text = {text, $sformatf(" and, in the synchronizer, after %s in %0d of %0d (at most %0d)", reset_cases[2].pix90_highs,
                            reset_cases[2].handed_over, IN_SYNC_ROUNDS, HANDOVER_PERIODS)};
    text = {text, $sformatf(", shortest high %0.4f ns, low %0.4f ns (limit %0.3f), longest switch period %0.3f ns (limit %0.3f)",
                            joint_high, joint_low, PHASE_LIMIT_NS, joint_longest, SWITCH_LIMIT_NS)};
    if (reset_cases[1].short_phases + reset_cases[2].short_phases > 0) begin
      text = {text, $sformatf(", %0d short phases", reset_cases[1].short_phases + reset_cases[2].short_phases)};
    end
    if (reset_cases[1].unknown + reset_cases[2].unknown > 0) begin
      text = {text, $sformatf(", %0d changes to X", reset_cases[1].unknown + reset_cases[2].unknown)};
    end
    if (joint_latest > 0.0) text = {text, $sformatf(", 120 Hz back %0.3f to %0.3f ns after it stopped", joint_earliest,
                                                    joint_latest)};
    text = {text, $sformatf(", mux enables high together %0d times", enables_together)};
    if (enables_together > 0) text = {text, $sformatf(", the first at %0.3f ns, the longest for %0.3f ns",
                                                      enables_together_ns, enables_longest_ns)};
    rule_item(handover_mux, good, "resets_handover", text);

    // Ports after the first reset, and STATUS after the reset cases
    good = guard_faults == 0 && status_after_resets == 0;
    text = $sformatf("%0d faults", guard_faults);
    if (guard_faults > 0) text = {text, ", the first ", guard_first};
    if (status_after_resets < 0) text = {text, ", STATUS was not read after the reset cases"};
    else text = {text, $sformatf(", STATUS %02h after the reset cases", status_after_resets)};
`ifndef GATE_LEVEL
    text = {text, $sformatf("; %0d copies of the pixel set in a reset (%0d replaced, %s), then %0d AXI transfers and %0d pixels before the next frame start",
                            copies_in_reset, copies_injected, (inject_mode == "") ? "none" : inject_mode,
                            requests_after_copy, pixels_after_copy)};
`endif
    item(good, "port_values", text);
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
    clear_case(reset_cases[0]);
    clear_case(reset_cases[1]);
    clear_case(reset_cases[2]);
    u_core_clock.phase_ps   = 500;
    if ($value$plusargs("period_ns=%f", core_period_ns)) u_core_clock.period_ps = int'(core_period_ns * 1000.0);
    $display("core clock period %0d ps", u_core_clock.period_ps);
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
    guard_on = 1'b1;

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
    for (int round = 0; round < 2 * IDLE_ROUNDS; round++) idle_switch(round % 2 == 0);

    // Drain, then STATUS over the ring
    for (int cycle = 0; cycle < 2000 && !u_axi.idle(); cycle++) @(negedge core_clk);
    u_ring.flush();
    u_ring.read8(REG_STATUS, status);
    u_axi.final_check();
    end_scenario();

    // Resets in a switch from 120 to 90 Hz, at drifting phases
    for (int round = 0; round < RESET_ROUNDS; round++) begin
      reset_in_switch(1'b0, 1'b0, round, reset_cases[0]);
      idle_switch(1'b0);
    end
    for (int round = 0; round < RESET_ROUNDS; round++) begin
      reset_in_switch(1'b1, 1'b0, round, reset_cases[1]);
      frame_after_reset(reset_cases[1]);
    end
    for (int round = 0; round < IN_SYNC_ROUNDS; round++) begin
      reset_in_switch(1'b1, 1'b1, round, reset_cases[2]);
    end
    frame_after_reset(reset_cases[2]);
    u_ring.flush();
    u_ring.read8(REG_STATUS, status_after_resets);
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
