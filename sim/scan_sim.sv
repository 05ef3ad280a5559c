// ----------------------------------------------------------------------------
// scan_sim.sv  Shift through every scan chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_sim;

  import tb_pkg::*;

  localparam int CHAINS = 16;
  localparam int HEADER = 64;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  logic scan_clk;
  bit   clock_started = 1'b0;

  tb_clock #(.PERIOD_PS(10000)) u_scan_clock (.start(clock_started), .clock(scan_clk));

  // The functional clocks stay low. The resets stay released, so that the
  // pixel mux's select reaches its enables.
  logic         core_clk   = 1'b0;
  logic         pix_120    = 1'b0;
  logic         pix_90     = 1'b0;
  logic         ring_clk   = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_pix_n  = 1'b1;
  logic         rst_ring_n = 1'b1;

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

  logic         scan_mode = 1'b1;
  logic         scan_en   = 1'b1;
  logic [15:0]  scan_in   = 16'h0000;
  logic [15:0]  scan_out;

  whewellite_rtc dut (.*);

  // ==========================================================================
  // Chain table
  // ==========================================================================

  int    listed = 0;
  int    length[CHAINS];
  string domain[CHAINS];
  int    longest = 0;
  int    total = 0;

  task automatic read_chains();
    string path;
    string first;
    string last;
    int    file;
    int    index;
    int    count;
    int    stages;
    string name;
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = -1;
    if (!$value$plusargs("chains=%s", path)) path = "scan_chains.txt";
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL chain_table: cannot open %s", path);
      return;
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %s %d %s %s\n", index, name, stages, first, last);
      if (count != 5) break;
      if (index >= 0 && index < CHAINS && length[index] < 0) begin
        length[index] = stages;
        domain[index] = name;
        listed++;
        total += stages;
        if (stages > longest) longest = stages;
      end
    end
    $fclose(file);
    $display("%s chain_table: %0d of %0d chains listed in %s, %0d stages, the longest %0d",
             (listed == CHAINS) ? "PASS" : "FAIL", listed, CHAINS, path, total, longest);
  endtask

  // ==========================================================================
  // Shift pattern
  // ==========================================================================

  // A random header of its own for each chain fixes the delay and tells the
  // chains apart. Then 0011 repeated and its complement toggle every stage,
  // each chain one step along, and a run of ones and one of zeros hold every
  // stage steady long enough for the pixel mux's enables to settle.
  int unsigned header[CHAINS][HEADER];
  int          toggle_cycles;
  int          steady_cycles;
  int          cycles;

  function automatic bit pattern_bit(int chain, int cycle);
    int position;
    if (cycle < HEADER) return header[chain][cycle][0];
    position = cycle - HEADER;
    if (position < toggle_cycles) return ((position + chain) >> 1) & 1;
    position -= toggle_cycles;
    if (position < toggle_cycles) return !(((position + chain) >> 1) & 1);
    position -= toggle_cycles;
    return position < steady_cycles;
  endfunction

  function automatic void make_pattern();
    int unsigned state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545_F491 + 32'h0001_0DCD * (chain + 1);
      for (int cycle = 0; cycle < HEADER; cycle++) begin
        state = xorshift(state);
        header[chain][cycle] = state >> 7;
      end
    end
    toggle_cycles = longest + 4;
    steady_cycles = longest + 8;
    cycles = HEADER + 2 * toggle_cycles + 2 * steady_cycles + longest + 8;
  endfunction

  // ==========================================================================
  // Pixel clock in shift mode
  // ==========================================================================

`ifdef GATE_LEVEL
  wire pixel_clock = dut.\u_clocks.u_pix_gfmux.u_combine .Y;
  wire enable_90   = ~dut.\u_clocks.u_pix_gfmux.enable1_q$_DFF_N_ .QN;
`else
  wire pixel_clock = dut.u_clocks.u_pix_gfmux.clk_out;
  wire enable_90   = dut.u_clocks.u_pix_gfmux.enable1_q;
`endif

  bit shifting = 1'b0;
  int clock_samples = 0;
  int clock_misses = 0;
  int cycles_90_on = 0;
  int cycles_90_off = 0;
  int enable_changes = 0;
  int pixel_rises = 0;
  int scan_rises = 0;

  // Both phases of every cycle, 1 ns after each scan_clk edge
  always @(scan_clk) begin
    logic level;
    level = scan_clk;
    if (shifting) begin
      #1;
      clock_samples++;
      if (pixel_clock !== level) clock_misses++;
      if (level === 1'b1) begin
        scan_rises++;
        if (enable_90 === 1'b1) cycles_90_on++;
        if (enable_90 === 1'b0) cycles_90_off++;
      end
    end
  end

  always @(posedge pixel_clock) begin
    if (shifting) pixel_rises++;
  end

  always @(enable_90) begin
    if (shifting) enable_changes++;
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  logic [CHAINS-1:0] samples[$];

  function automatic int misses(int chain, int delay, bit invert, int from, int to);
    int count;
    count = 0;
    for (int cycle = from; cycle < to && cycle < samples.size(); cycle++) begin
      if (cycle - delay >= 0 && samples[cycle][chain] !== (pattern_bit(chain, cycle - delay) ^ invert)) count++;
    end
    return count;
  endfunction

  // Delay and polarity at which the header comes out, for a chain that fails
  function automatic string measured(int chain);
    for (int delay = 1; delay <= longest + 64; delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        if (misses(chain, delay, invert, delay, delay + HEADER) == 0) begin
          return $sformatf("its header comes out after %0d cycles, %s", delay, invert ? "inverted" : "not inverted");
        end
      end
    end
    return "its header never comes out";
  endfunction

  // Polarity of each chain that passed, to go with the netlist
  int polarity_file = 0;

  task automatic report_chain(int chain);
    int  wrong;
    bit  invert;
    int  window;
    if (length[chain] <= 0) begin
      $display("FAIL chain_%0d: not listed", chain);
      return;
    end

    // Every stage inverts, because the scan flops have only QN
    invert = length[chain] % 2;
    window = samples.size() - length[chain];
    wrong  = misses(chain, length[chain], invert, length[chain], samples.size());
    if (wrong == 0) begin
      $display("PASS chain_%0d: %0d stages (%s), %s, %0d cycles compared", chain, length[chain], domain[chain],
               invert ? "inverting" : "non-inverting", window);
      if (polarity_file != 0) begin
        $fdisplay(polarity_file, "%2d %-6s %6d %s", chain, domain[chain], length[chain],
                  invert ? "inverting" : "non-inverting");
      end
    end else begin
      $display("FAIL chain_%0d: listed %0d stages (%s), %s; %0d of %0d cycles wrong, %s", chain, length[chain],
               domain[chain], invert ? "inverting" : "non-inverting", wrong, window, measured(chain));
    end
  endtask

  initial begin
    bit    good;
    string path;
    #1;
    read_chains();
    make_pattern();
    u_scan_clock.phase_ps = 2500;
    clock_started = 1'b1;

    // Act 4 ns after each rising edge: sample the outputs, then drive the
    // next bits. The clock check runs between two such points.
    @(posedge scan_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #4;
      shifting = 1'b1;
      samples.push_back(scan_out);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern_bit(chain, cycle);
      @(posedge scan_clk);
    end
    #4;
    shifting = 1'b0;

    if ($value$plusargs("polarity=%s", path)) polarity_file = $fopen(path, "w");
    for (int chain = 0; chain < CHAINS; chain++) report_chain(chain);
    if (polarity_file != 0) $fclose(polarity_file);

    // Review finding DR-6: scan_clk on every cycle, with either enable of the mux
    good = clock_misses == 0 && clock_samples > 0 && pixel_rises == scan_rises && cycles_90_on > 0 && cycles_90_off > 0;
    $display("%s pixel_clock: equal to scan_clk at %0d of %0d samples, %0d rising edges for %0d of scan_clk, %s",
             good ? "PASS" : "FAIL", clock_samples - clock_misses, clock_samples, pixel_rises, scan_rises,
             $sformatf("the pix_90 enable on for %0d cycles and off for %0d, %0d changes", cycles_90_on, cycles_90_off,
                       enable_changes));
    $display("END scan_sim at %0.1f ns", $realtime);
    $finish;
  end

endmodule
