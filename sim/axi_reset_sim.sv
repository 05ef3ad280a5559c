// ----------------------------------------------------------------------------
// axi_reset_sim.sv  AXI request VALIDs at core resets in traffic
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module axi_reset_sim;

  import tb_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam int  RING_PS        = 20000;
  localparam int  RING_FAST_PS   = 2000;
  localparam real RESET_AHEAD_NS = 20.0;

  logic core_clk;
  logic pix_120;
  logic pix_90;
  logic ring_clk;
  logic scan_clk;
  bit   clocks_started = 1'b0;
  real  core_period_ns;

  tb_clock #(.PERIOD_PS(1000))    u_core_clock   (.start(clocks_started), .clock(core_clk));
  tb_clock #(.PERIOD_PS(3368))    u_pix120_clock (.start(clocks_started), .clock(pix_120));
  tb_clock #(.PERIOD_PS(4489))    u_pix90_clock  (.start(clocks_started), .clock(pix_90));
  tb_clock #(.PERIOD_PS(RING_PS)) u_ring_clock   (.start(clocks_started), .clock(ring_clk));
  tb_clock #(.PERIOD_PS(10000))   u_scan_clock   (.start(clocks_started), .clock(scan_clk));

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

  bit           reset_before_clocks = 1'b0;

  whewellite_rtc dut (.*);

  // The AXI memory runs on core_clk delayed by +axi_clock_delay_ns in the
  // annotated runs, as in the switch runs. The pins below are sampled on
  // core_clk at the port, 650 ps ahead of each rising edge.
  real  axi_clock_delay_ns = 0.0;
  logic axi_clock_late;
  wire  axi_clock = (axi_clock_delay_ns > 0.0) ? axi_clock_late : core_clk;

  initial void'($value$plusargs("axi_clock_delay_ns=%f", axi_clock_delay_ns));

  always @(core_clk) axi_clock_late <= #(axi_clock_delay_ns) core_clk;

  tb_axi_memory  u_axi (.*, .core_clk(axi_clock));
  tb_video       u_video (.*);
  tb_ring_master u_ring (.*);

  // ==========================================================================
  // Case and plan
  // ==========================================================================

  localparam string CASE_FOLDER = "tests/cases/reset_sweep";
  localparam int    FRAMES      = 2;
  localparam int    WIDTH       = 32;
  localparam int    HEIGHT      = 8;
  localparam int    BEATS       = WIDTH * HEIGHT / 16;

  frame_config_t plan[FRAMES];
  int            use_state[FRAMES];
  int unsigned   read_base[FRAMES];
  int unsigned   write_base[FRAMES];
  logic [127:0]  tables[TABLE_WORDS];
  int            errors = 0;

  function automatic void report(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t axi_reset_sim: %s", $time, text);
  endfunction

  task automatic load_case();
    logic [31:0] values[8];
    $readmemh({CASE_FOLDER, "/case_info.hex"}, values, 0, 1);
    u_ring.block_pixels = values[1];
    for (int frame = 0; frame < FRAMES; frame++) begin
      plan[frame] = base_config(WIDTH, HEIGHT, 64);
      $readmemh($sformatf("%s/frame_%0d_info.hex", CASE_FOLDER, frame), values);
      if (values[0] != plan[frame].width || values[1] != plan[frame].height || values[2] != plan[frame].out_delay
          || values[3] != plan[frame].enable || values[4] != plan[frame].refresh_90) begin
        report($sformatf("frame %0d of the case differs from the plan", frame));
      end
      use_state[frame]  = values[5];
      write_base[frame] = values[6];
      read_base[frame]  = values[7];
      u_video.load_frame(CASE_FOLDER, frame, WIDTH, HEIGHT, 1'b0, 1'b0);
      u_axi.load_frame(CASE_FOLDER, frame, BEATS);
    end
    if (use_state[0] != 0 || use_state[1] == 0) report("frame 0 of the case must read no state and frame 1 must");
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
    for (int poll = 0; poll < 400 && (busy & mask) != 0; poll++) u_ring.read8(REG_BUSY, busy);
    if ((busy & mask) != 0) report($sformatf("BUSY.%s never cleared", what));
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

  function automatic frame_timing_t timing_of(int frame);
    frame_timing_t timing;
    real           prefetch_ns;
    int            lead_in;
    prefetch_ns = u_axi.write_latency + u_axi.read_latency + WIDTH / 2 + 200;
    lead_in     = int'($ceil(prefetch_ns / (u_pix120_clock.period_ps / 1000.0)));
    timing.vsync_high = 1;
    timing.lead_in    = ((lead_in > 64) ? lead_in : 64) + 4;
    timing.line_gap   = 16;
    timing.tail       = plan[frame].out_delay + 40;
    timing.lines      = HEIGHT;
    return timing;
  endfunction

  // After a core reset the block numbers the next frame 0 again
  task automatic send_frame(input int frame);
    u_video.wait_sent();
    u_axi.begin_frame(frame, 1'b1, use_state[frame] != 0, read_base[frame], write_base[frame], WIDTH * HEIGHT, 1'b0);
    u_video.queue_frame(frame, timing_of(frame), plan[frame].out_delay, -1);
  endtask

  // ==========================================================================
  // Request VALID pins
  // ==========================================================================

  localparam int  PINS            = 3;
  localparam real SAMPLE_AHEAD_NS = 0.65;

  string pin_names[PINS] = '{"axi_arvalid", "axi_awvalid", "axi_wvalid"};

  wire [PINS-1:0] pins = {axi_wvalid, axi_awvalid, axi_arvalid};

  int  bound_ps = 350;
  real bound_ns;

  initial void'($value$plusargs("bound_ps=%d", bound_ps));

  // Figures of the case in progress, from the fall to the second core edge
  // after the rise
  bit              in_reset          = 1'b0;
  bit              after_rise        = 1'b0;
  real             fall_ns           = 0.0;
  real             rise_ns           = 0.0;
  real             last_core_edge_ns = 0.0;
  int              edges_after_fall  = 0;
  int              edges_after_rise  = 0;
  logic [PINS-1:0] previous_pins;
  logic [PINS-1:0] pins_at_fall;
  real             low_since_ns[PINS];
  real             pulse_start_ns[PINS];

  // Whole-run figures
  real             worst_settle_ns[PINS];
  int              high_at_fall[PINS];
  int              late_pins         = 0;
  string           late_first        = "";
  int              pulses            = 0;
  real             widest_pulse_ns   = 0.0;
  int              wide_pulses       = 0;
  string           wide_first        = "";
  int              samples_checked   = 0;
  int              samples_high      = 0;
  string           sample_first      = "";
  int              first_samples     = 0;
  int              first_high        = 0;
  int              release_faults    = 0;
  string           release_first     = "";

  // Sample of the next edge, kept so that a fall between it and the edge
  // gives it to that case as its first-edge sample
  real             sample_edge_ns    = -1.0;
  logic [PINS-1:0] sample_pins;

  always @(posedge core_clk) begin
    last_core_edge_ns = $realtime;
    if (in_reset) edges_after_fall++;
    if (after_rise) edges_after_rise++;
  end

  function automatic void end_pulse(int index, real now);
    real width;
    if (pulse_start_ns[index] < 0.0) return;
    width = now - pulse_start_ns[index];
    if (width > widest_pulse_ns) widest_pulse_ns = width;
    if (width >= bound_ns) begin
      if (wide_pulses == 0) wide_first = $sformatf("%s high %0.3f ns from %0.3f ns", pin_names[index], width,
                                                   pulse_start_ns[index]);
      wide_pulses++;
    end
    pulse_start_ns[index] = -1.0;
  endfunction

  always @(pins) begin
    real now;
    now = $realtime;
    for (int index = 0; index < PINS; index++) begin
      if (pins[index] !== previous_pins[index]) begin
        if (in_reset) begin
          if (pins[index] === 1'b0) begin
            low_since_ns[index] = now;
            end_pulse(index, now);
          end else if (previous_pins[index] === 1'b0) begin
            low_since_ns[index]   = -1.0;
            pulse_start_ns[index] = now;
            pulses++;
          end
        end else if (after_rise && pins[index] !== 1'b0) begin
          if (release_faults == 0) release_first = $sformatf("%s %b at %0.3f ns, %0.3f ns after the rise",
                                                             pin_names[index], pins[index], now, now - rise_ns);
          release_faults++;
        end
      end
    end
    previous_pins = pins;
  end

  // The interconnect samples each pin 650 ps before every core edge
  task automatic take_sample();
    int edge_number;
    sample_edge_ns = $realtime + SAMPLE_AHEAD_NS;
    sample_pins    = pins;
    if (!in_reset) return;
    edge_number = edges_after_fall + 1;
    if (edge_number == 1) begin
      first_samples++;
      if (pins !== '0) first_high++;
    end else begin
      samples_checked++;
      if (pins !== '0) begin
        if (samples_high == 0) sample_first = $sformatf("AR %b AW %b W %b at edge %0d after the fall at %0.3f ns",
                                                        pins[0], pins[1], pins[2], edge_number, fall_ns);
        samples_high++;
      end
    end
  endtask

  initial begin
    wait (clocks_started);
    forever begin
      @(posedge core_clk);
      #(u_core_clock.period_ps / 1000.0 - SAMPLE_AHEAD_NS);
      take_sample();
    end
  end

  // ==========================================================================
  // Core resets in traffic
  // ==========================================================================

  // Each case asserts rst_core_n at its own phase after a core edge at the
  // port, with ARVALID or with AWVALID and WVALID high. AWVALID and WVALID
  // are held by READY low and ARVALID is caught in its cycle. Neither is held
  // alone, because the memory does not clear its count of AW against W
  // beats at a reset.
  localparam int  CASES              = 12;
  localparam real PHASE_SKEW_NS      = 0.017;
  localparam real RESET_MIN_NS       = 60.0;
  localparam real RELEASE_PHASE      = 0.75;
  localparam real CATCH_WAIT_NS      = 6000.0;
  localparam int  TRAFFIC_HANDSHAKES = 3;
  localparam int  HELD_CYCLES        = 2;
  localparam int  TARGET_AR          = 0;
  localparam int  TARGET_AW_W        = 1;

  int  cases_placed      = 0;
  real phases_ns[$];
  real shortest_reset_ns = 1.0e9;
  real longest_reset_ns  = 0.0;
  int  flowing_cases     = 0;
  int  fall_reports      = 0;
  int  fall_report_cases = 0;
  int  recovery_beats    = -1;
  bit  finished          = 1'b0;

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

  function automatic logic target_high(int target);
    return (target == TARGET_AR) ? axi_arvalid : axi_awvalid & axi_wvalid;
  endfunction

  // Wakes a wait on the pins now and then, so that it can give up
  bit tick = 1'b0;

  always #50 tick = !tick;

  // Next moment at the phase after a core edge with the target still high,
  // or a miss after CATCH_WAIT_NS. A held AWVALID and WVALID wait a few
  // cycles first, so that the memory has sampled them high.
  task automatic catch_target(input int target, input real phase_ns, output bit caught);
    real give_up_ns;
    real period_ns;
    real moment_ns;
    period_ns  = u_core_clock.period_ps / 1000.0;
    give_up_ns = $realtime + CATCH_WAIT_NS;
    caught     = 1'b0;
    while (!caught && $realtime < give_up_ns) begin
      if (target_high(target) !== 1'b1) begin
        @(pins or tick);
        continue;
      end
      if (target == TARGET_AW_W) repeat (HELD_CYCLES) @(posedge core_clk);
      moment_ns = last_core_edge_ns + phase_ns;
      while (moment_ns <= $realtime) moment_ns += period_ns;
      #(moment_ns - $realtime);
      caught = target_high(target) === 1'b1 && !near_edge($realtime);
    end
  endtask

  task automatic open_case(input int number);
    int    memory_errors;
    real   period_ns;
    real   release_ns;
    real   length_ns;
    string text;
    period_ns        = u_core_clock.period_ps / 1000.0;
    in_reset         = 1'b1;
    after_rise       = 1'b0;
    fall_ns          = $realtime;
    edges_after_fall = 0;
    pins_at_fall     = pins;
    previous_pins    = pins;
    rst_core_n       = 1'b0;
    phases_ns.push_back($realtime - last_core_edge_ns);
    for (int index = 0; index < PINS; index++) begin
      low_since_ns[index]   = (pins_at_fall[index] === 1'b0) ? fall_ns : -1.0;
      pulse_start_ns[index] = -1.0;
      if (pins_at_fall[index] === 1'b1) high_at_fall[index]++;
    end

    // A sample taken before the fall for an edge after it is the first-edge sample
    if (sample_edge_ns > fall_ns) begin
      first_samples++;
      if (sample_pins !== '0) first_high++;
    end

    // The memory takes the reset at its first rising edge after the fall. At
    // a falling edge ahead of that it still checks the channels, and reports
    // a VALID that the gate has taken low as withdrawn. Such reports are
    // counted apart.
    memory_errors = u_axi.errors;
    @(posedge axi_clock);
    if (u_axi.errors > memory_errors) begin
      fall_reports += u_axi.errors - memory_errors;
      fall_report_cases++;
    end

    // The reset rises three quarters of a period after a core edge, as at
    // power-on. The memory counts its edges out of reset on its late clock,
    // so a rise less than 350 ps after a core edge would have it ask for
    // BREADY one core edge early.
    #(fall_ns + RESET_MIN_NS - $realtime);
    release_ns = last_core_edge_ns + RELEASE_PHASE * period_ns;
    if (release_ns <= $realtime) release_ns += period_ns;
    #(release_ns - $realtime);
    step_off_edges();
    rise_ns = $realtime;
    for (int index = 0; index < PINS; index++) end_pulse(index, rise_ns);
    in_reset   = 1'b0;
    rst_core_n = 1'b1;
    length_ns  = rise_ns - fall_ns;
    if (length_ns < shortest_reset_ns) shortest_reset_ns = length_ns;
    if (length_ns > longest_reset_ns) longest_reset_ns = length_ns;

    // Low from the fall plus the bound until the rise
    text = "";
    for (int index = 0; index < PINS; index++) begin
      real settle_ns;
      settle_ns = (low_since_ns[index] < 0.0) ? length_ns : low_since_ns[index] - fall_ns;
      if (settle_ns > worst_settle_ns[index]) worst_settle_ns[index] = settle_ns;
      if (settle_ns > bound_ns) begin
        if (late_pins == 0) late_first = $sformatf("%s low only %0.3f ns after the fall at %0.3f ns", pin_names[index],
                                                   settle_ns, fall_ns);
        late_pins++;
      end
      text = {text, $sformatf(" %s %0.1f ps", pin_names[index], 1000.0 * settle_ns)};
    end
    $display("NOTE case %0d: fall at %0.3f ns, %0.3f ns after a core edge, AR %b AW %b W %b at the fall, low after%s",
             number, fall_ns, phases_ns[$], pins_at_fall[0], pins_at_fall[1], pins_at_fall[2], text);

    // No VALID until the second core edge after the rise
    after_rise       = 1'b1;
    edges_after_rise = 0;
    wait (edges_after_rise >= 2);
    after_rise = 1'b0;
  endtask

  // Handshakes of one channel counted by the memory, or a miss after CATCH_WAIT_NS
  task automatic wait_handshakes(ref int count, input int wanted, output bit reached);
    real give_up_ns;
    give_up_ns = $realtime + CATCH_WAIT_NS;
    while (count < wanted && $realtime < give_up_ns) @(negedge axi_clock or tick);
    reached = count >= wanted;
  endtask

  task automatic run_case(input int number);
    int  target;
    int  reads;
    int  writes;
    real phase_ns;
    bit  flowing;
    bit  caught;
    target   = (number % 2 == 0) ? TARGET_AR : TARGET_AW_W;
    phase_ns = number * (u_core_clock.period_ps / 1000.0) / CASES + PHASE_SKEW_NS;
    reads    = u_axi.ar_count;
    writes   = u_axi.w_count;

    // ARVALID rises in frame 1, whose reads follow frame 0's writes. The
    // writes are held in frame 0. Either waits for a few handshakes of its
    // channel, so that transfers are open at the fall.
    send_frame(0);
    if (target == TARGET_AR) begin
      send_frame(1);
      wait_handshakes(u_axi.ar_count, reads + TRAFFIC_HANDSHAKES, flowing);
    end else begin
      wait_handshakes(u_axi.w_count, writes + TRAFFIC_HANDSHAKES, flowing);
      u_axi.aw_hold = 1'b1;
      u_axi.w_hold  = 1'b1;
    end
    if (flowing) flowing_cases++;
    catch_target(target, phase_ns, caught);
    if (!caught) begin
      report($sformatf("case %0d: %s never high at %0.3f ns after a core edge", number,
                       (target == TARGET_AR) ? "ARVALID" : "AWVALID with WVALID", phase_ns));
    end else begin
      u_axi.allow_truncation(0, 1'b0);
      u_axi.allow_truncation(1, 1'b0);
      open_case(number);
      cases_placed++;
    end
    u_axi.aw_hold = 1'b0;
    u_axi.w_hold  = 1'b0;
    u_video.drop_queue();
    u_video.queue_idle(plan[0].out_delay + 40);
    wait (u_video.edges_out_of_reset >= 3 && u_axi.edges_out_of_reset >= 3);
  endtask

  // One whole frame 0 after the last case
  task automatic recovery_frame();
    send_frame(0);
    u_video.wait_sent();
    u_video.wait_cycles(160);
    for (int cycle = 0; cycle < 2000 && !u_axi.idle(); cycle++) @(negedge core_clk);
    recovery_beats = u_axi.beats_written(0);
    u_axi.final_check();
  endtask

  // ==========================================================================
  // Items
  // ==========================================================================

  task automatic item(input bit good, input string name, input string text);
    $display("%s %s: %s", good ? "PASS" : "FAIL", name, text);
  endtask

  function automatic int distinct_phases();
    real seen[$];
    bit  known;
    foreach (phases_ns[index]) begin
      known = 1'b0;
      foreach (seen[other]) begin
        if (phases_ns[index] > seen[other] - 0.005 && phases_ns[index] < seen[other] + 0.005) known = 1'b1;
      end
      if (!known) seen.push_back(phases_ns[index]);
    end
    return seen.size();
  endfunction

  task automatic report_items();
    bit    good;
    string text;
    real   first_phase;
    real   last_phase;

    first_phase = 1.0e9;
    last_phase  = -1.0;
    foreach (phases_ns[index]) begin
      if (phases_ns[index] < first_phase) first_phase = phases_ns[index];
      if (phases_ns[index] > last_phase) last_phase = phases_ns[index];
    end
    good = cases_placed == CASES && distinct_phases() >= 10 && shortest_reset_ns >= RESET_MIN_NS;
    item(good, "cases", $sformatf("%0d of %0d core resets placed at %0d distinct phases, %0.3f to %0.3f ns after a core edge of %0d ps, held %0.3f to %0.3f ns",
                                  cases_placed, CASES, distinct_phases(), first_phase, last_phase, u_core_clock.period_ps,
                                  shortest_reset_ns, longest_reset_ns));

    good = cases_placed > 0 && late_pins == 0;
    text = $sformatf("latest fall after the reset AR %0.1f ps, AW %0.1f ps, W %0.1f ps, bound %0d ps",
                     1000.0 * worst_settle_ns[0], 1000.0 * worst_settle_ns[1], 1000.0 * worst_settle_ns[2], bound_ps);
    if (late_pins > 0) text = {text, $sformatf(", %0d pins late, the first %s", late_pins, late_first)};
    item(good, "bound", text);

    good = cases_placed > 0 && wide_pulses == 0;
    text = $sformatf("%0d pulses started after a fall, widest %0.1f ps, bound %0d ps", pulses, 1000.0 * widest_pulse_ns,
                     bound_ps);
    if (wide_pulses > 0) text = {text, $sformatf(", %0d as wide or wider, the first %s", wide_pulses, wide_first)};
    item(good, "pulse_width", text);

    good = samples_checked > 0 && samples_high == 0;
    text = $sformatf("%0d samples from the second edge after a fall to the rise, %0d not low; %0d of %0d first-edge samples high",
                     samples_checked, samples_high, first_high, first_samples);
    if (samples_high > 0) text = {text, ", the first ", sample_first};
    item(good, "samples", text);

    good = high_at_fall[0] >= 3 && high_at_fall[1] >= 3 && high_at_fall[2] >= 3;
    item(good, "coverage", $sformatf("high at the fall in %0d cases (AR), %0d (AW) and %0d (W) of %0d, at least 3 each",
                                     high_at_fall[0], high_at_fall[1], high_at_fall[2], cases_placed));

    good = cases_placed > 0 && release_faults == 0;
    text = $sformatf("%0d changes from the rise to the second core edge after it", release_faults);
    if (release_faults > 0) text = {text, ", the first ", release_first};
    item(good, "release", text);

    good = finished && flowing_cases == CASES && recovery_beats == BEATS && errors == 0
           && u_axi.errors == fall_reports && u_ring.errors == 0 && u_video.errors == 0;
    text = $sformatf("%0d handshakes of the channel before the fall in %0d of %0d cases, %0d of %0d state beats in the frame after the last",
                     TRAFFIC_HANDSHAKES, flowing_cases, CASES, recovery_beats, BEATS);
    text = {text, $sformatf(", %0d AR, %0d AW, %0d W and %0d R handshakes", u_axi.ar_count, u_axi.aw_count,
                            u_axi.w_count, u_axi.r_count)};
    text = {text, $sformatf(", %0d AXI errors besides %0d at the memory's falling edge ahead of its first rising edge after a fall (in %0d cases), %0d ring, %0d video and %0d harness errors",
                            u_axi.errors - fall_reports, fall_reports, fall_report_cases, u_ring.errors, u_video.errors,
                            errors)};
    if (!finished) text = {text, ", run stopped before its end"};
    item(good, "traffic", text);
    $display("END axi_reset_sim at %0.1f ns", $realtime);
  endtask

  // ==========================================================================
  // Scenario
  // ==========================================================================

  initial begin
    #1;
    $timeformat(-9, 1, " ns", 12);
    for (int index = 0; index < PINS; index++) begin
      worst_settle_ns[index] = 0.0;
      high_at_fall[index]    = 0;
      low_since_ns[index]    = -1.0;
      pulse_start_ns[index]  = -1.0;
    end
    bound_ns = bound_ps / 1000.0;
    load_case();
    u_core_clock.phase_ps   = 500;
    if ($value$plusargs("period_ns=%f", core_period_ns)) u_core_clock.period_ps = int'(core_period_ns * 1000.0);
    $display("core clock period %0d ps, bound %0d ps", u_core_clock.period_ps, bound_ps);
    u_pix120_clock.phase_ps = 1300;
    u_pix90_clock.phase_ps  = 2100;
    u_ring_clock.phase_ps   = 3700;
    u_scan_clock.phase_ps   = 2500;
    reset_before_clocks = $test$plusargs("reset_before_clocks");

    // Asserted ahead of the clocks with +reset_before_clocks, as in the
    // switch runs, so that no check trips while the registers leave X
    if (reset_before_clocks) begin
      rst_core_n = 1'b0;
      rst_pix_n  = 1'b0;
      rst_ring_n = 1'b0;
      #(RESET_AHEAD_NS);
    end
    clocks_started = 1'b1;

    // Power-on reset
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
    write_config(plan[0]);
    u_ring.write8(REG_COMMIT, 1);
    wait_busy_clear(1, "COMMIT_PENDING");
    u_ring_clock.period_ps = RING_PS;

    for (int number = 0; number < CASES; number++) run_case(number);
    recovery_frame();
    finished = 1'b1;
    report_items();
    $finish;
  end

  initial begin
    #(200_000.0);
    report_items();
    $finish;
  end

endmodule
