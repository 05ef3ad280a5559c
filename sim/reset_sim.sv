// ----------------------------------------------------------------------------
// reset_sim.sv  Control outputs known after reset from X
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_sim;

  // ==========================================================================
  // Clocks and timeline
  // ==========================================================================

  logic core_clk;
  logic pix_120;
  logic pix_90;
  logic ring_clk;
  logic scan_clk;
  bit   clocks_started = 1'b0;
  real  core_period_ns;

  tb_clock #(.PERIOD_PS(1000))  u_core_clock   (.start(clocks_started), .clock(core_clk));
  tb_clock #(.PERIOD_PS(3367))  u_pix120_clock (.start(clocks_started), .clock(pix_120));
  tb_clock #(.PERIOD_PS(4489))  u_pix90_clock  (.start(clocks_started), .clock(pix_90));
  tb_clock #(.PERIOD_PS(20000)) u_ring_clock   (.start(clocks_started), .clock(ring_clk));
  tb_clock #(.PERIOD_PS(10000)) u_scan_clock   (.start(clocks_started), .clock(scan_clk));

  // The resets are held 100 ns, against the 60 ns minimum. By 60 ns every
  // domain has taken its reset at an edge of its clock.
  localparam real START_NS   = 1.4;
  localparam real ASSERT_NS  = 5.0;
  localparam real ACTED_NS   = ASSERT_NS + 60.0;
  localparam real RELEASE_NS = ASSERT_NS + 100.0;
  localparam real END_NS     = RELEASE_NS + 4000.0;

  // ==========================================================================
  // Design with idle inputs
  // ==========================================================================

  // The resets start unknown, like every register of the design
  logic         rst_core_n;
  logic         rst_pix_n;
  logic         rst_ring_n;

  logic [3:0]   axi_arid, axi_awid;
  logic [31:0]  axi_araddr, axi_awaddr;
  logic [7:0]   axi_arlen, axi_awlen;
  logic [2:0]   axi_arsize, axi_awsize;
  logic [1:0]   axi_arburst, axi_awburst;
  logic         axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_wlast, axi_bready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;

  logic         axi_arready = 1'b0;
  logic [3:0]   axi_rid     = 4'h0;
  logic [127:0] axi_rdata   = '0;
  logic [1:0]   axi_rresp   = 2'b00;
  logic         axi_rlast   = 1'b0;
  logic         axi_rvalid  = 1'b0;
  logic         axi_awready = 1'b0;
  logic         axi_wready  = 1'b0;
  logic [3:0]   axi_bid     = 4'h0;
  logic [1:0]   axi_bresp   = 2'b00;
  logic         axi_bvalid  = 1'b0;

  logic         pixin_de      = 1'b0;
  logic [47:0]  pixin_data    = '0;
  logic         fs_vsync_in   = 1'b0;
  logic         pixout_de;
  logic [47:0]  pixout_data;
  logic         fs_vsync_out;

  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data  = 8'h00;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  logic         scan_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = 16'h0000;
  logic [15:0]  scan_out;

  whewellite_rtc dut (.*);

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  localparam int OUTPUTS = 8;

  string names[OUTPUTS] = '{"axi_arvalid", "axi_awvalid", "axi_wvalid", "axi_rready", "axi_bready", "pixout_de",
                            "fs_vsync_out", "ring_out_valid"};

  wire [OUTPUTS-1:0] controls = {ring_out_valid, fs_vsync_out, pixout_de, axi_bready, axi_rready, axi_wvalid,
                                 axi_awvalid, axi_arvalid};

  bit  watching = 1'b0;
  int  unknown_at_start = 0;
  int  unknown_count[OUTPUTS];
  real first_unknown_ns[OUTPUTS];

  function automatic void check_controls();
    for (int index = 0; index < OUTPUTS; index++) begin
      if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
        if (unknown_count[index] == 0) first_unknown_ns[index] = $realtime;
        unknown_count[index]++;
      end
    end
  endfunction

  always @(controls) begin
    if (watching) check_controls();
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Clocks start at 1 ns, once every source has set its own initial state
  initial begin
    #1;
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_count[index]    = 0;
      first_unknown_ns[index] = -1.0;
    end
    u_core_clock.phase_ps   = 500;
    if ($value$plusargs("period_ns=%f", core_period_ns)) u_core_clock.period_ps = int'(core_period_ns * 1000.0);
    $display("core clock period %0d ps", u_core_clock.period_ps);
    u_pix120_clock.phase_ps = 1300;
    u_pix90_clock.phase_ps  = 2100;
    u_ring_clock.phase_ps   = 3700;
    u_scan_clock.phase_ps   = 2500;
    clocks_started = 1'b1;

    // The outputs start unknown before the first clock edge, or the check
    // below would prove nothing
    #(START_NS - 1.0);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (controls[index] !== 1'b0 && controls[index] !== 1'b1) unknown_at_start++;
    end

    #(ASSERT_NS - START_NS);
    rst_core_n = 1'b0;
    rst_pix_n  = 1'b0;
    rst_ring_n = 1'b0;

    #(ACTED_NS - ASSERT_NS);
    watching = 1'b1;
    check_controls();

    #(RELEASE_NS - ACTED_NS);
    rst_core_n = 1'b1;
    rst_pix_n  = 1'b1;
    rst_ring_n = 1'b1;

    #(END_NS - RELEASE_NS);
    check_controls();
    $display("%s x_start: %0d of %0d control outputs unknown at %0.1f ns, before the first clock edge",
             (unknown_at_start == OUTPUTS) ? "PASS" : "FAIL", unknown_at_start, OUTPUTS, START_NS);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] == 0) begin
        $display("PASS %s: known from %0.1f ns through the release at %0.1f ns to %0.1f ns, %b at the end",
                 names[index], ACTED_NS, RELEASE_NS, END_NS, controls[index]);
      end else begin
        $display("FAIL %s: X or Z at %0.1f ns, found %0d times, reset acted at %0.1f ns, released at %0.1f ns",
                 names[index], first_unknown_ns[index], unknown_count[index], ACTED_NS, RELEASE_NS);
      end
    end
    $display("END reset_sim at %0.1f ns", $realtime);
    $finish;
  end

endmodule
