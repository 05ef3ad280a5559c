// ----------------------------------------------------------------------------
// clocks_tb.sv  Unit testbench of clock selection and reset synchronizers
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb;

  localparam realtime CORE_NS   = 1.0;
  localparam realtime PIX120_NS = 3.367;
  localparam realtime PIX90_NS  = 4.4893;
  localparam realtime RING_NS   = 20.0;
  localparam realtime SCAN_NS   = 10.0;
  localparam realtime PHASE_NS  = PIX120_NS / 2.0;
  localparam realtime RESET_NS  = 40.0;

  // ==========================================================================
  // Clocks, resets and device under test
  // ==========================================================================

  logic core_clk = 1'b0;
  logic pix_120 = 1'b0;
  logic pix_90 = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_pix_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic refresh_90;
  logic core_clock;
  logic pixel_clock;
  logic ring_clock;
  logic core_rst_core_n;
  logic core_rst_pix_n;
  logic core_rst_ring_n;
  logic pix_rst_core_n;
  logic pix_rst_pix_n;
  logic pix_rst_ring_n;
  logic pix_rst_select_n;
  logic ring_rst_core_n;
  logic ring_rst_pix_n;
  logic ring_rst_ring_n;

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #($urandom_range(1000) / 1000.0);
    forever #(PIX120_NS / 2.0) pix_120 = ~pix_120;
  end

  initial begin
    #($urandom_range(1000) / 500.0);
    forever #(PIX90_NS / 2.0) pix_90 = ~pix_90;
  end

  always #(CORE_NS / 2.0) core_clk = ~core_clk;
  always #(RING_NS / 2.0) ring_clk = ~ring_clk;
  always #(SCAN_NS / 2.0) scan_clk = ~scan_clk;

  rtc_clocks dut (
    .core_clk         (core_clk),
    .pix_120          (pix_120),
    .pix_90           (pix_90),
    .ring_clk         (ring_clk),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .refresh_90       (refresh_90),
    .rst_core_n       (rst_core_n),
    .rst_pix_n        (rst_pix_n),
    .rst_ring_n       (rst_ring_n),
    .core_clock       (core_clock),
    .pixel_clock      (pixel_clock),
    .ring_clock       (ring_clock),
    .core_rst_core_n  (core_rst_core_n),
    .core_rst_pix_n   (core_rst_pix_n),
    .core_rst_ring_n  (core_rst_ring_n),
    .pix_rst_core_n   (pix_rst_core_n),
    .pix_rst_pix_n    (pix_rst_pix_n),
    .pix_rst_ring_n   (pix_rst_ring_n),
    .pix_rst_select_n (pix_rst_select_n),
    .ring_rst_core_n  (ring_rst_core_n),
    .ring_rst_pix_n   (ring_rst_pix_n),
    .ring_rst_ring_n  (ring_rst_ring_n)
  );

  // Refresh select register of the pixel domain, loaded by the bench as a
  // committed set would load it
  logic load = 1'b0;
  logic load_value = 1'b0;
  logic select_q;

  always_ff @(posedge pixel_clock) begin
    if (!pix_rst_select_n) begin
      select_q <= 1'b0;
    end else if (load) begin
      select_q <= load_value;
    end
  end

  assign refresh_90 = select_q;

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

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Pixel clock phases and the source of each period. A period that spans a
  // switch belongs to neither source and is not counted.
  bit      phase_check = 1'b0;
  realtime last_rise = 0.0;
  realtime last_fall = 0.0;
  int      periods_120 = 0;
  int      periods_90 = 0;
  int      periods_scan = 0;
  realtime shortest_phase = 100.0;

  function automatic bit near(realtime value, realtime target);
    return value > target - 0.01 && value < target + 0.01;
  endfunction

  always @(posedge pixel_clock) begin
    realtime now;
    realtime period;
    now = $realtime;
    if (phase_check) begin
      period = now - last_rise;
      if (now - last_fall < shortest_phase) shortest_phase = now - last_fall;
      check(now - last_fall >= PHASE_NS - 0.001, $sformatf("pixel clock low for %0.3f ns", now - last_fall));
      if (near(period, PIX120_NS)) periods_120++;
      else if (near(period, PIX90_NS)) periods_90++;
      else if (near(period, SCAN_NS)) periods_scan++;
    end
    last_rise = now;
  end

  always @(negedge pixel_clock) begin
    realtime now;
    now = $realtime;
    if (phase_check) begin
      if (now - last_rise < shortest_phase) shortest_phase = now - last_rise;
      check(now - last_rise >= PHASE_NS - 0.001, $sformatf("pixel clock high for %0.3f ns", now - last_rise));
    end
    last_fall = now;
  end

  // Select reset and the overlap of the separately synchronized resets
  bit select_low_seen = 1'b0;
  bit synced_overlap_seen = 1'b0;

  always @(pix_rst_select_n or pix_rst_ring_n or pix_rst_pix_n or pix_rst_core_n) begin
    if (!pix_rst_select_n) select_low_seen = 1'b1;
    if (!pix_rst_ring_n && !(pix_rst_pix_n && pix_rst_core_n)) synced_overlap_seen = 1'b1;
  end

  task automatic clear_monitors();
    periods_120         = 0;
    periods_90          = 0;
    periods_scan        = 0;
    select_low_seen     = 1'b0;
    synced_overlap_seen = 1'b0;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic commit_select(logic value);
    @(negedge pixel_clock);
    load       = 1'b1;
    load_value = value;
    @(negedge pixel_clock);
    load       = 1'b0;
  endtask

  // Waits long enough for a switch and two synchronizer stages in either mode
  task automatic settle();
    #200;
  endtask

  // A reset pulse at a random point between clock edges
  task automatic pulse(ref logic reset_n, input realtime length);
    #($urandom_range(1000) / 100.0);
    reset_n = 1'b0;
    #(length);
    reset_n = 1'b1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  initial begin
    // Power-up with every reset asserted
    #100;
    check(!pix_rst_select_n, "select reset asserted at power-up");
    rst_core_n = 1'b1;
    rst_pix_n  = 1'b1;
    rst_ring_n = 1'b1;
    settle();
    check(pix_rst_select_n && select_q == 1'b0, "select at its default after power-up");
    phase_check = 1'b1;

    // 120 Hz branch after reset, then the committed 90 Hz select
    clear_monitors();
    #100;
    check(periods_120 > 20 && periods_90 == 0, $sformatf("%0d periods of pix_120 after reset", periods_120));
    commit_select(1'b1);
    settle();
    clear_monitors();
    #100;
    check(periods_90 > 15 && periods_120 == 0, $sformatf("%0d periods of pix_90 after the select", periods_90));

    // Each reset alone keeps the select and the clock
    clear_monitors();
    pulse(rst_ring_n, RESET_NS);
    settle();
    pulse(rst_pix_n, RESET_NS);
    settle();
    pulse(rst_core_n, RESET_NS);
    settle();
    check(!select_low_seen, "no select reset from one reset alone");
    check(select_q == 1'b1 && periods_120 == 0, "pix_90 kept through each reset alone");

    // A ring reset that ends just before a pixel reset begins. The two
    // synchronized resets overlap in the pixel domain, but the ports never
    // did, so neither the select nor the mux moves.
    clear_monitors();
    #($urandom_range(1000) / 100.0);
    rst_ring_n = 1'b0;
    #(RESET_NS);
    rst_ring_n = 1'b1;
    #0.3;
    rst_pix_n = 1'b0;
    #(RESET_NS);
    rst_pix_n = 1'b1;
    settle();
    check(synced_overlap_seen, "synchronized ring and pixel resets overlapped");
    check(!select_low_seen, "no select reset when the port resets do not overlap");
    check(select_q == 1'b1 && periods_120 == 0, "pix_90 kept through resets in turn");

    // Ring and core reset together: the select and the mux return to 120 Hz
    clear_monitors();
    fork
      pulse(rst_core_n, RESET_NS);
      begin
        #(RESET_NS / 2.0);
        pulse(rst_ring_n, RESET_NS);
      end
    join
    settle();
    check(select_low_seen, "select reset by ring and core reset together");
    check(select_q == 1'b0, "select at its default after ring and core reset");
    clear_monitors();
    #100;
    check(periods_120 > 20 && periods_90 == 0, "pix_120 after ring and core reset");

    // Ring and pixel reset together, shortest overlap the bench can time
    commit_select(1'b1);
    settle();
    clear_monitors();
    #($urandom_range(1000) / 100.0);
    rst_pix_n = 1'b0;
    #(RESET_NS - 0.2);
    rst_ring_n = 1'b0;
    #0.4;
    rst_pix_n = 1'b1;
    #(RESET_NS);
    rst_ring_n = 1'b1;
    settle();
    check(select_low_seen && select_q == 1'b0, "select reset by a short overlap of ring and pixel reset");
    check(shortest_phase >= PHASE_NS - 0.001, $sformatf("shortest pixel clock phase %0.3f ns", shortest_phase));

    // Scan mode: scan_clk on the pixel tree and the select reset bypassed
    phase_check = 1'b0;
    commit_select(1'b1);
    settle();
    scan_mode = 1'b1;
    #100;
    phase_check = 1'b1;
    clear_monitors();
    #100;
    check(periods_scan >= 9 && periods_90 == 0 && periods_120 == 0, "scan_clk on the pixel tree in scan mode");
    rst_ring_n = 1'b0;
    rst_core_n = 1'b0;
    #0.1;
    check(!pix_rst_select_n, "select reset follows the ports in scan mode");
    rst_ring_n = 1'b1;
    #0.1;
    check(pix_rst_select_n, "select reset released with the ports in scan mode");
    rst_core_n = 1'b1;

    $display("clocks: %0d checks, %0d errors, shortest pixel clock phase %0.3f ns", checks, errors, shortest_phase);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #100us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
