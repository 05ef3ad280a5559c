// ----------------------------------------------------------------------------
// tb_axi_memory.sv  AXI4 slave memory and protocol checker
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_axi_memory
  import tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_core_n,

  input  logic [3:0]   axi_arid,
  input  logic [31:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [3:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  input  logic [3:0]   axi_awid,
  input  logic [31:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready
);

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int READY_HIGH     = 0;
  localparam int READY_TOGGLE   = 1;
  localparam int READY_OPPOSITE = 2;
  localparam int READY_RANDOM   = 3;

  int          ready_mode;
  bit          ar_hold;
  bit          aw_hold;
  bit          w_hold;
  int          read_latency;
  int          write_latency;

  // Each read burst takes read_latency plus a draw from 0 to read_spread cycles, from its own sequence
  int          read_spread;
  int unsigned spread_state;

  // Each write response takes write_latency plus a draw from 0 to write_spread cycles, from its own sequence
  int          write_spread;
  int unsigned write_spread_state;
  int          beat_spacing;
  int          read_error_beat;
  int          write_error_beat;
  int unsigned random_state;

  // Read latency by address: a burst that starts at or above a step's address takes the latency of the last such step
  typedef struct {
    int unsigned from;
    int          latency;
  } latency_step_t;

  latency_step_t latency_steps[$];

  // A burst that reads hold_address returns no data while hold_reads is set
  bit          hold_reads;
  int unsigned hold_address;
  int          held_bursts;
  real         held_data_ns;

  // ==========================================================================
  // State
  // ==========================================================================

  typedef struct {
    int unsigned address;
    int          length;
    longint      first_cycle;
    bit          held;
  } burst_t;

  typedef struct {
    int unsigned address;
    longint      cycle;
  } address_t;

  typedef struct {
    logic [127:0] data;
    longint       cycle;
  } data_t;

  typedef struct {
    logic [1:0] resp;
    longint     cycle;
  } response_t;

  typedef struct {
    int          frame;
    int unsigned base;
    int          beats;
    int          got;
    bit          truncatable;
    bit          must_truncate;
    bit          damaged;
    bit          closed;
  } write_frame_t;

  logic [127:0] memory[int unsigned];
  logic [127:0] expected_beats[MAX_FRAMES * MAX_BEATS];

  // Beats taken into each frame's writes over the run
  int           stored_beats[MAX_FRAMES];

  burst_t       read_queue[$];
  address_t     aw_queue[$];
  data_t        w_queue[$];
  response_t    b_queue[$];
  write_frame_t write_frames[$];

  longint cycle;
  int     edges_out_of_reset;
  int     edges_in_reset;
  bit     armed;
  bit     started;
  int     errors;

  int     read_beat;
  longint read_gap_until;
  longint b_gap_until;
  int     ar_count;
  int     aw_count;
  int     w_count;
  int     r_count;
  int     b_count;
  int     write_index;

  // Frame whose reads are now allowed
  int          read_frame;
  bit          read_enabled;
  bit          read_state;
  int unsigned read_base;
  int unsigned read_bytes;
  int          read_frame_bursts;

  // Channel samples from the last falling edge
  logic         prev_arvalid, prev_awvalid, prev_wvalid, prev_rready, prev_bready;
  logic [48:0]  prev_ar;
  logic [48:0]  prev_aw;
  logic [144:0] prev_w;
  longint      aw_start[int];
  longint      w_start[int];

  initial begin
    ready_mode       = READY_HIGH;
    ar_hold          = 1'b0;
    aw_hold          = 1'b0;
    w_hold           = 1'b0;
    read_latency     = 40;
    write_latency    = 20;
    read_spread      = 0;
    spread_state     = 32'h5EED_0A11;
    beat_spacing     = 0;
    read_error_beat  = -1;
    write_error_beat = -1;
    random_state     = 32'h1234_5678;
    hold_reads       = 1'b0;
    hold_address     = 0;
    held_bursts      = 0;
    held_data_ns     = -1.0;
    write_spread       = 0;
    write_spread_state = 32'h0B5E_55ED;
    cycle              = 0;
    edges_out_of_reset = 0;
    edges_in_reset     = 0;
    armed              = 1'b0;
    started            = 1'b0;
    errors             = 0;
    read_beat      = 0;
    read_gap_until = 0;
    b_gap_until    = 0;
    ar_count       = 0;
    aw_count       = 0;
    w_count        = 0;
    r_count        = 0;
    b_count        = 0;
    write_index    = 0;
    read_frame        = -1;
    read_enabled      = 1'b0;
    read_state        = 1'b0;
    read_base         = 0;
    read_bytes        = 0;
    read_frame_bursts = 0;
    prev_arvalid = 1'b0;
    prev_awvalid = 1'b0;
    prev_wvalid  = 1'b0;
    prev_rready  = 1'b0;
    prev_bready  = 1'b0;
    prev_ar      = '0;
    prev_aw      = '0;
    prev_w       = '0;
    axi_arready  = 1'b0;
    axi_awready  = 1'b0;
    axi_wready   = 1'b0;
    axi_rid      = 4'h0;
    axi_rdata    = '0;
    axi_rresp    = 2'b00;
    axi_rlast    = 1'b0;
    axi_rvalid   = 1'b0;
    axi_bid      = 4'h0;
    axi_bresp    = 2'b00;
    axi_bvalid   = 1'b0;
    for (int frame = 0; frame < MAX_FRAMES; frame++) stored_beats[frame] = 0;
  end

  function automatic void report(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t axi: %s", $time, text);
    end
  endfunction

  // ==========================================================================
  // Expectations from the scenario
  // ==========================================================================

  function automatic void load_frame(input string folder, input int frame, input int beats);
    string path;
    int    file;
    path = $sformatf("%s/frame_%0d_wr.hex", folder, frame);
    file = $fopen(path, "r");
    if (file == 0) begin
      report($sformatf("cannot open %s", path));
      return;
    end
    $fclose(file);
    $readmemh(path, expected_beats, frame * MAX_BEATS, frame * MAX_BEATS + beats - 1);
  endfunction

  // Called as the frame's vsync is queued
  function automatic void begin_frame(input int frame, input bit enable, input bit use_state, input int unsigned read_from,
                             input int unsigned write_to, input int bytes, input bit truncatable);
    write_frame_t entry;

    // Writes of an earlier frame that was cut short end before this frame's. A frame that lost pairs can still be
    // writing its last beats after the next vsync, in order at its own base, so it stays open.
    foreach (write_frames[index]) begin
      if (write_frames[index].truncatable && !write_frames[index].damaged) write_frames[index].closed = 1'b1;
    end
    read_frame        = frame;
    read_enabled      = enable;
    read_state        = use_state;
    read_base         = read_from;
    read_bytes        = bytes;
    read_frame_bursts = 0;
    if (enable) begin
      entry.frame         = frame;
      entry.base          = write_to;
      entry.beats         = bytes / 16;
      entry.got           = 0;
      entry.truncatable   = truncatable;
      entry.must_truncate = 1'b0;
      entry.damaged       = 1'b0;
      entry.closed        = 1'b0;
      write_frames.push_back(entry);
    end
  endfunction

  // A reset or an expected drop may cut the frame's writes short
  function automatic void allow_truncation(int frame, bit must);
    foreach (write_frames[index]) begin
      if (write_frames[index].frame == frame) begin
        write_frames[index].truncatable   = 1'b1;
        write_frames[index].must_truncate = must;
      end
    end
  endfunction

  // Pairs lost to an ingress overflow: the frame writes its beats in order from its base, fewer of them and with data
  // that no model predicts
  function automatic void allow_damage(int frame);
    foreach (write_frames[index]) begin
      if (write_frames[index].frame == frame) begin
        write_frames[index].truncatable = 1'b1;
        write_frames[index].damaged     = 1'b1;
      end
    end
  endfunction

  // Writes of a frame that starts while an earlier frame still reads, so that the read checks stay with the earlier
  // frame. Frames between them write nothing. The beats are taken in order from the base, and their data is left to
  // the scenario, because whether the frame lost pairs is known only once it has arrived.
  function automatic void expect_writes(input int frame, input int unsigned base, input int beats);
    write_frame_t entry;
    entry = '{frame: frame, base: base, beats: beats, got: 0, truncatable: 1'b1, must_truncate: 1'b0, damaged: 1'b1,
              closed: 1'b0};
    write_frames.push_back(entry);
  endfunction

  // Beats at the frame's base that differ from the model's
  function automatic int differing_beats(input int frame, input int unsigned base, input int beats);
    int count;
    count = 0;
    for (int beat = 0; beat < beats; beat++) begin
      if (!memory.exists((base >> 4) + beat)
          || memory[(base >> 4) + beat] !== expected_beats[frame * MAX_BEATS + beat]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int beats_written(int frame);
    foreach (write_frames[index]) begin
      if (write_frames[index].frame == frame) return write_frames[index].got;
    end
    return -1;
  endfunction

  function automatic bit idle();
    return read_queue.size() == 0 && aw_queue.size() == 0 && w_queue.size() == 0 && b_queue.size() == 0
           && !axi_rvalid && !axi_bvalid && !prev_arvalid && !prev_awvalid && !prev_wvalid;
  endfunction

  // State buffer writes end in order (Specification, Encoder)
  function automatic void finish_frame(write_frame_t entry);
    if (entry.must_truncate && entry.got == entry.beats) begin
      report($sformatf("frame %0d wrote all %0d beats, but the write buffer was meant to overflow", entry.frame, entry.beats));
    end else if (!entry.truncatable && entry.got != entry.beats) begin
      report($sformatf("frame %0d wrote %0d of %0d state beats", entry.frame, entry.got, entry.beats));
    end
  endfunction

  // Frames whose writes are over are checked and dropped, so that a miss is reported with its own scenario
  function automatic void retire_frames();
    while (write_frames.size() > 0) begin
      finish_frame(write_frames.pop_front());
    end
  endfunction

  function automatic void final_check();
    retire_frames();
    if (!idle()) begin
      report("transfers still open at the end of the run");
    end
  endfunction

  // ==========================================================================
  // Reset count in the core domain
  // ==========================================================================

  always @(posedge core_clk) begin
    if (!rst_core_n) begin
      if (edges_in_reset < 1000) edges_in_reset++;
      edges_out_of_reset = 0;
      armed = 1'b1;
    end else begin
      edges_in_reset = 0;
      if (edges_out_of_reset < 1000) edges_out_of_reset++;
      if (edges_out_of_reset >= 3) started = 1'b1;
    end
  end

  // ==========================================================================
  // Transfers
  // ==========================================================================

  function automatic int burst_latency(int unsigned address);
    for (int step = latency_steps.size() - 1; step >= 0; step--) begin
      if (address >= latency_steps[step].from) return latency_steps[step].latency;
    end
    if (read_spread <= 0) return read_latency;
    spread_state = xorshift(spread_state);
    return read_latency + int'(spread_state % (read_spread + 1));
  endfunction

  function automatic int response_latency();
    if (write_spread <= 0) return write_latency;
    write_spread_state = xorshift(write_spread_state);
    return write_latency + int'(write_spread_state % (write_spread + 1));
  endfunction

  function automatic void store_write(int unsigned address, logic [127:0] data);
    bit done;
    memory[address >> 4] = data;

    // Every written beat equals the model's (Specification, Encoder)
    done = 1'b0;
    while (!done && write_frames.size() > 0) begin
      if (write_frames[0].got < write_frames[0].beats && !write_frames[0].closed
          && address == write_frames[0].base + 16 * write_frames[0].got) begin
        if (!write_frames[0].damaged
            && data !== expected_beats[write_frames[0].frame * MAX_BEATS + write_frames[0].got]) begin
          report($sformatf("frame %0d state beat %0d at %08h is %032h, expected %032h", write_frames[0].frame,
                           write_frames[0].got, address, data,
                           expected_beats[write_frames[0].frame * MAX_BEATS + write_frames[0].got]));
        end
        write_frames[0].got++;
        stored_beats[write_frames[0].frame]++;
        done = 1'b1;
      end else if (write_frames[0].got == write_frames[0].beats || write_frames[0].truncatable) begin
        finish_frame(write_frames.pop_front());
      end else begin
        report($sformatf("state write to %08h, expected %08h (frame %0d beat %0d)", address,
                         write_frames[0].base + 16 * write_frames[0].got, write_frames[0].frame, write_frames[0].got));
        done = 1'b1;
      end
    end
    if (!done) begin
      report($sformatf("state write to %08h while no frame writes state", address));
    end
  endfunction

  function automatic void check_read_request(int unsigned address, int length);
    bit open_writes;

    // Read bursts (Interface Specification, Reads)
    if (address[3:0] != 0) report($sformatf("AR address %08h is not 16-byte aligned", address));
    if ((address & 32'hFFF) + 16 * (length + 1) > 4096) report($sformatf("AR burst at %08h of %0d beats crosses 4 KB", address, length + 1));

    // State validity: a frame reads only with ENABLE and valid state
    if (!read_enabled || !read_state) begin
      report($sformatf("AR at %08h in frame %0d, which must read no state", address, read_frame));
      return;
    end
    if (address < read_base || address + 16 * (length + 1) > read_base + read_bytes) begin
      report($sformatf("AR at %08h for %0d beats is outside the state buffer %08h of frame %0d", address, length + 1,
                       read_base, read_frame));
    end

    // First read waits for the write responses (review finding DR-1, Resets)
    if (read_frame_bursts == 0) begin
      open_writes = aw_queue.size() > 0 || w_queue.size() > 0 || b_queue.size() > 0;
      if (open_writes) begin
        report($sformatf("first AR of frame %0d came with write responses outstanding", read_frame));
      end
      foreach (write_frames[index]) begin
        if (write_frames[index].frame != read_frame && !write_frames[index].truncatable
            && write_frames[index].got != write_frames[index].beats) begin
          report($sformatf("first AR of frame %0d came before frame %0d had written its state", read_frame,
                           write_frames[index].frame));
        end
      end
      if (read_queue.size() > 1) begin
        report($sformatf("first AR of frame %0d came with reads outstanding", read_frame));
      end
    end
    read_frame_bursts++;
  endfunction

  function automatic logic ready_bit(int channel);
    case (ready_mode)
      READY_HIGH:     return 1'b1;
      READY_TOGGLE:   return cycle[0];
      READY_OPPOSITE: return (channel == 2) ? !cycle[0] : cycle[0];
      default: begin
        random_state = xorshift(random_state);
        return random_state[7:5] != 0;
      end
    endcase
  endfunction

  function automatic int gap();
    if (ready_mode == READY_TOGGLE || ready_mode == READY_OPPOSITE) return 1;
    if (ready_mode == READY_RANDOM) begin
      random_state = xorshift(random_state);
      return random_state[2:1];
    end
    return 0;
  endfunction

  always @(negedge core_clk) begin
    bit ar_handshake, aw_handshake, w_handshake, r_handshake, b_handshake;
    bit in_reset;
    bit entering;
    logic [48:0]  ar_now;
    logic [48:0]  aw_now;
    logic [144:0] w_now;
    address_t     aw_entry;
    data_t        w_entry;
    response_t    b_entry;
    burst_t       burst;

    cycle++;
    in_reset = !armed || edges_out_of_reset < 3;
    entering = edges_in_reset == 1 || (!started && edges_in_reset == 2);

    // Handshakes at the rising edge just passed
    ar_handshake = !in_reset && prev_arvalid === 1'b1 && axi_arready;
    aw_handshake = !in_reset && prev_awvalid === 1'b1 && axi_awready;
    w_handshake  = !in_reset && prev_wvalid === 1'b1 && axi_wready;
    r_handshake  = !in_reset && axi_rvalid && prev_rready === 1'b1;
    b_handshake  = !in_reset && axi_bvalid && prev_bready === 1'b1;

    ar_now = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};
    aw_now = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst};
    w_now  = {axi_wdata, axi_wstrb, axi_wlast};

    if (!rst_core_n) begin
      read_queue.delete();
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      aw_start.delete();
      w_start.delete();
      read_beat = 0;
    end

    if (armed && in_reset) begin
      // No request from the second edge after the fall until the reset ends. In the first cycle any value is allowed,
      // and at the start of a run in the first two (Interface Specification, Request channels).
      if (!entering && (axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0)) begin
        report($sformatf("VALID is not low while rst_core_n resets the AXI port (AR %b AW %b W %b, edge %0d %s)",
                         axi_arvalid, axi_awvalid, axi_wvalid,
                         (edges_in_reset == 0) ? edges_out_of_reset : edges_in_reset,
                         (edges_in_reset == 0) ? "after the rise" : "after the fall"));
      end
    end else if (armed) begin
      // Known outputs after reset
      if ($isunknown({axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready})) begin
        report("an AXI control output is unknown");
      end

      // BREADY is high out of reset (Interface Specification, Writes)
      if (axi_bready !== 1'b1) begin
        report("axi_bready is low while the core is out of reset");
      end

      // VALID is held until READY, payload stable (Interface Specification, Request channels; review finding DR-2)
      if (prev_arvalid === 1'b1 && !ar_handshake && (axi_arvalid !== 1'b1 || ar_now !== prev_ar)) begin
        report("AR request withdrawn or changed before its handshake");
      end
      if (prev_awvalid === 1'b1 && !aw_handshake && (axi_awvalid !== 1'b1 || aw_now !== prev_aw)) begin
        report("AW request withdrawn or changed before its handshake");
      end
      if (prev_wvalid === 1'b1 && !w_handshake && (axi_wvalid !== 1'b1 || w_now !== prev_w)) begin
        report("W beat withdrawn or changed before its handshake");
      end
    end

    // Read requests
    if (ar_handshake) begin
      int latency;
      ar_count++;
      burst.address     = prev_ar[44:13];
      burst.length      = prev_ar[12:5];
      latency           = burst_latency(burst.address);
      burst.first_cycle = cycle - 1 + ((latency - burst.length > 1) ? latency - burst.length : 1);
      burst.held        = hold_reads && hold_address >= burst.address
                          && hold_address < burst.address + 16 * (burst.length + 1);
      if (burst.held) held_bursts++;
      read_queue.push_back(burst);

      // Fixed AR fields (Interface Specification, Ports)
      if (prev_ar[48:45] != 4'd0 || prev_ar[4:2] != 3'd4 || prev_ar[1:0] != 2'd1 || prev_ar[12:5] > 15) begin
        report($sformatf("AR fields id %0d len %0d size %0d burst %0d", prev_ar[48:45], prev_ar[12:5], prev_ar[4:2],
                         prev_ar[1:0]));
      end
      check_read_request(burst.address, burst.length);

      // At most 16 bursts outstanding (Interface Specification, Reads)
      if (read_queue.size() > 16) report("more than 16 read bursts outstanding");
    end

    // Read data
    if (r_handshake) begin
      r_count++;
      read_beat++;
      read_gap_until = cycle + gap() + beat_spacing;
      if (read_beat > read_queue[0].length) begin
        void'(read_queue.pop_front());
        read_beat = 0;
      end
    end

    // Write requests
    if (aw_handshake) begin
      aw_count++;
      aw_entry.address = prev_aw[44:13];
      aw_entry.cycle   = cycle;
      aw_queue.push_back(aw_entry);

      // Single-beat writes (Interface Specification, Writes)
      if (prev_aw[48:45] != 4'd0 || prev_aw[12:5] != 0 || prev_aw[4:2] != 3'd4 || prev_aw[1:0] != 2'd1
          || prev_aw[16:13] != 0) begin
        report($sformatf("AW fields id %0d addr %08h len %0d size %0d burst %0d", prev_aw[48:45], prev_aw[44:13],
                         prev_aw[12:5], prev_aw[4:2], prev_aw[1:0]));
      end
    end
    if (w_handshake) begin
      w_count++;
      w_entry.data  = prev_w[144:17];
      w_entry.cycle = cycle;
      w_queue.push_back(w_entry);
      if (prev_w[16:1] != 16'hFFFF || prev_w[0] != 1'b1) begin
        report($sformatf("W beat strobes %04h last %b", prev_w[16:1], prev_w[0]));
      end
    end
    while (aw_queue.size() > 0 && w_queue.size() > 0) begin
      int latency;
      aw_entry = aw_queue.pop_front();
      w_entry  = w_queue.pop_front();
      store_write(aw_entry.address, w_entry.data);
      latency       = response_latency();
      b_entry.resp  = (write_index == write_error_beat) ? 2'b10 : 2'b00;
      b_entry.cycle = w_entry.cycle - 1 + ((latency > 1) ? latency : 1);
      b_queue.push_back(b_entry);
      write_index++;
    end
    if (b_handshake) begin
      b_count++;
      void'(b_queue.pop_front());
      b_gap_until = cycle + gap();
    end

    // AW and W of a beat rise together (Interface Specification, Writes)
    if (!in_reset) begin
      if (axi_awvalid === 1'b1 && (prev_awvalid !== 1'b1 || aw_handshake)) aw_start[aw_count] = cycle;
      if (axi_wvalid === 1'b1 && (prev_wvalid !== 1'b1 || w_handshake)) w_start[w_count] = cycle;
      if (aw_start.exists(aw_count) && w_start.exists(aw_count)) begin
        if (aw_start[aw_count] != w_start[aw_count]) begin
          report($sformatf("AWVALID and WVALID of write %0d rose in cycles %0d and %0d", aw_count,
                           aw_start[aw_count], w_start[aw_count]));
        end
        aw_start.delete(aw_count);
        w_start.delete(aw_count);
      end
      if (aw_start.exists(aw_count) && w_count > aw_count) begin
        report($sformatf("AWVALID of write %0d rose after its W beat", aw_count));
        aw_start.delete(aw_count);
      end
      if (w_start.exists(w_count) && aw_count > w_count) begin
        report($sformatf("WVALID of write %0d rose after its AW request", w_count));
        w_start.delete(w_count);
      end
    end

    // Samples for the next edge
    prev_arvalid = in_reset ? 1'b0 : axi_arvalid;
    prev_awvalid = in_reset ? 1'b0 : axi_awvalid;
    prev_wvalid  = in_reset ? 1'b0 : axi_wvalid;
    prev_rready  = axi_rready;
    prev_bready  = axi_bready;
    prev_ar      = ar_now;
    prev_aw      = aw_now;
    prev_w       = w_now;

    // Slave outputs, away from the sampling edge
    axi_arready = ready_bit(0) && !ar_hold;
    axi_awready = ready_bit(1) && !aw_hold;
    axi_wready  = ready_bit(2) && !w_hold;

    if (!rst_core_n) begin
      axi_rvalid = 1'b0;
      axi_bvalid = 1'b0;
    end else begin
      if (!axi_rvalid || r_handshake) begin
        axi_rvalid = 1'b0;
        if (read_queue.size() > 0 && cycle >= read_queue[0].first_cycle + read_beat && cycle >= read_gap_until
            && !(read_queue[0].held && hold_reads)) begin
          burst      = read_queue[0];
          if (burst.held && held_data_ns < 0.0) held_data_ns = $realtime;
          axi_rvalid = 1'b1;
          axi_rdata  = memory.exists((burst.address >> 4) + read_beat) ? memory[(burst.address >> 4) + read_beat] : '0;
          axi_rlast  = read_beat == burst.length;
          axi_rresp  = (r_count == read_error_beat) ? 2'b10 : 2'b00;
        end
      end
      if (!axi_bvalid || b_handshake) begin
        axi_bvalid = 1'b0;
        if (b_queue.size() > 0 && cycle >= b_queue[0].cycle && cycle >= b_gap_until) begin
          axi_bvalid = 1'b1;
          axi_bresp  = b_queue[0].resp;
        end
      end
    end
  end

endmodule
