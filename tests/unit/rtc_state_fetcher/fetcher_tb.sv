// ----------------------------------------------------------------------------
// fetcher_tb.sv  Unit testbench of the state fetcher
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         frame_start = 1'b0;
  logic         frame_ready = 1'b0;
  logic         frame_reads = 1'b0;
  logic [7:0]   row_beats;
  logic [11:0]  height;
  logic [19:0]  step_d;
  logic [27:0]  read_base;
  logic [27:0]  mid_row0;
  logic         mid_ready = 1'b0;
  logic         master_idle = 1'b1;
  logic         rd_req_valid;
  logic         rd_req_ready = 1'b0;
  logic [27:0]  rd_req_addr;
  logic [3:0]   rd_req_len;
  logic         rbeat_valid = 1'b0;
  logic         rbeat_ready;
  logic [127:0] rbeat_data;
  logic [7:0]   slot_valid;
  logic [87:0]  slot_row;
  logic         line_done = 1'b0;
  logic         alloc_valid;
  logic [10:0]  alloc_row;
  logic         release_valid;
  logic [7:0]   release_mask;
  logic         fill_valid;
  logic         fill_ready = 1'b0;
  logic [2:0]   fill_slot;
  logic [6:0]   fill_word;
  logic         fill_last;
  logic [127:0] fill_data;

  always #0.5 clk = ~clk;

  rtc_state_fetcher dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (1'b0),
    .frame_start   (frame_start),
    .frame_ready   (frame_ready),
    .frame_reads   (frame_reads),
    .row_beats     (row_beats),
    .height        (height),
    .step_d        (step_d),
    .read_base     (read_base),
    .mid_row0      (mid_row0),
    .mid_ready     (mid_ready),
    .master_idle   (master_idle),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ready  (rd_req_ready),
    .rd_req_addr   (rd_req_addr),
    .rd_req_len    (rd_req_len),
    .rbeat_valid   (rbeat_valid),
    .rbeat_ready   (rbeat_ready),
    .rbeat_data    (rbeat_data),
    .slot_valid    (slot_valid),
    .slot_row      (slot_row),
    .line_done     (line_done),
    .alloc_valid   (alloc_valid),
    .alloc_row     (alloc_row),
    .release_valid (release_valid),
    .release_mask  (release_mask),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_slot     (fill_slot),
    .fill_word     (fill_word),
    .fill_last     (fill_last),
    .fill_data     (fill_data)
  );

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors < 12) begin
      $display("BENCH FAIL %s at %0t", text, $time);
    end
  endfunction

  // ==========================================================================
  // Row ranges
  // ==========================================================================

  function automatic longint wrap28(longint value);
    longint low;
    low = value & 64'h0fff_ffff;
    return (low >= 64'h0800_0000) ? low - 64'h1000_0000 : low;
  endfunction

  function automatic void line_rows(int y, output int low, output int high);
    longint mid;
    longint row;
    int     base;
    mid  = wrap28(longint'($signed(mid_row0)) + longint'($signed(step_d)) * y);
    row  = mid >>> 14;
    base = (row < 0) ? 0 : (row > height - 1) ? height - 1 : int'(row);
    low  = (base - 3 < 0) ? 0 : base - 3;
    high = (base + 3 > height - 1) ? height - 1 : base + 3;
  endfunction

  function automatic bit in_line(int row, int y);
    int low;
    int high;
    if (y >= height) begin
      return 1'b0;
    end
    line_rows(y, low, high);
    return row >= low && row <= high;
  endfunction

  // ==========================================================================
  // Window model
  // ==========================================================================

  int slot_holds [8];
  bit slot_ready [8];
  bit slot_stale [8];
  int next_word [8];
  int window_line;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    assign slot_valid[slot]        = slot_holds[slot] >= 0;
    assign slot_row[11*slot +: 11] = 11'(slot_holds[slot] < 0 ? 0 : slot_holds[slot]);
  end

  function automatic bit row_ready(int row);
    return slot_holds[row % 8] == row && slot_ready[row % 8];
  endfunction

  function automatic logic [127:0] beat_word(longint address);
    return {4{32'(address)}};
  endfunction

  // ==========================================================================
  // Memory model
  // ==========================================================================

  typedef struct {
    longint address;
    int     beats;
    int     due;
  } burst_t;

  burst_t bursts [$];
  int     cycle;
  int     beat_index;
  int     latency_max;
  int     requests;
  int     beats_dropped;
  bit     hold_idle;
  bit     discarding;

  int     releases;
  int     frame_requests;

  // ==========================================================================
  // Bench at the rising edge
  // ==========================================================================

  always @(posedge clk) begin
    cycle++;
    if (rst_n && rd_req_valid && rd_req_ready) begin
      longint first;
      longint last;
      first = rd_req_addr;
      last  = first + rd_req_len;
      requests++;
      frame_requests++;
      if (!frame_reads || hold_idle) begin
        fail($sformatf("read at %0h before the master was idle or in a frame without state", first));
      end
      if ((first >> 8) != (last >> 8)) begin
        fail($sformatf("burst at %0h of %0d beats crosses 4 KB", first, rd_req_len + 1));
      end
      bursts.push_back('{address: first, beats: rd_req_len + 1, due: cycle + 2 + $urandom % latency_max});
    end
    if (rst_n && rbeat_valid && rbeat_ready) begin
      if (discarding) begin
        beats_dropped++;
      end
      beat_index++;
      if (beat_index == bursts[0].beats) begin
        void'(bursts.pop_front());
        beat_index = 0;
      end
    end
    // The window clears at the frame start, whatever else that edge brings
    if (frame_start) begin
      discarding = bursts.size() != 0 || rbeat_valid;
      for (int slot = 0; slot < 8; slot++) begin
        slot_holds[slot] = -1;
        slot_ready[slot] = 1'b0;
        slot_stale[slot] = 1'b0;
      end
    end else begin
      if (rst_n && fill_valid && fill_ready) begin
        check_fill();
      end
      if (rst_n && alloc_valid) begin
        check_alloc();
      end
      if (rst_n && release_valid) begin
        check_release();
      end
    end
  end

  task automatic check_fill();
    longint address;
    int     row;
    int     word;
    address = longint'(fill_data[31:0]);
    if (discarding) begin
      fail("a beat of the last frame reached the window");
    end
    row  = slot_holds[fill_slot];
    word = next_word[fill_slot];
    if (row < 0 || slot_ready[fill_slot]) begin
      fail($sformatf("beat into slot %0d that is not loading", fill_slot));
      return;
    end
    if (address != ((longint'(read_base) + longint'(row) * row_beats + word) & 64'h0fff_ffff)
        || fill_word != 7'(word) || fill_last != (word == row_beats - 1)) begin
      fail($sformatf("beat %0h into row %0d word %0d (word %0d, last %0d)", address, row, word,
                     fill_word, fill_last));
    end
    next_word[fill_slot] = word + 1;
    if (fill_last) begin
      if (slot_stale[fill_slot]) begin
        slot_holds[fill_slot] = -1;
        slot_stale[fill_slot] = 1'b0;
      end else begin
        slot_ready[fill_slot] = 1'b1;
      end
    end
  endtask

  task automatic check_alloc();
    int row;
    row = int'(alloc_row);
    if (slot_holds[row % 8] >= 0) begin
      fail($sformatf("row %0d loaded into slot %0d that holds row %0d", row, row % 8, slot_holds[row % 8]));
    end
    if (!in_line(row, releases) && !in_line(row, releases + 1)) begin
      fail($sformatf("row %0d loaded while line %0d is read", row, releases));
    end
    slot_holds[row % 8] = row;
    slot_ready[row % 8] = 1'b0;
    slot_stale[row % 8] = 1'b0;
    next_word[row % 8]  = 0;
  endtask

  // The fetcher takes line ends one by one, perhaps behind the pixels
  task automatic check_release();
    releases++;
    for (int slot = 0; slot < 8; slot++) begin
      int row;
      row = slot_holds[slot];
      if (row < 0) begin
        continue;
      end
      if (release_mask[slot] && in_line(row, releases)) begin
        fail($sformatf("row %0d released though line %0d needs it", row, releases));
      end
      if (!release_mask[slot] && !in_line(row, releases)) begin
        fail($sformatf("row %0d kept though line %0d does not need it", row, releases));
      end
      if (release_mask[slot]) begin
        if (slot_ready[slot]) begin
          slot_holds[slot] = -1;
          slot_ready[slot] = 1'b0;
        end else begin
          slot_stale[slot] = 1'b1;
        end
      end
    end
  endtask

  // ==========================================================================
  // Bench at the falling edge
  // ==========================================================================

  int ready_chance;

  always @(negedge clk) begin
    rd_req_ready = ($urandom % 100) < ready_chance;
    fill_ready   = ($urandom % 100) < ready_chance;
    if (bursts.size() != 0 && bursts[0].due <= cycle) begin
      rbeat_valid = 1'b1;
      rbeat_data  = beat_word(bursts[0].address + beat_index);
    end else begin
      rbeat_valid = 1'b0;
    end
    master_idle = bursts.size() == 0 && !rbeat_valid && !hold_idle;
  end

  // ==========================================================================
  // Frames
  // ==========================================================================

  int lines_done;

  task automatic run_frame(int beats, int rows, longint base, longint mid, longint d, bit reads,
                           int lines, bit cut);
    int idle_wait;
    int low;
    int high;
    @(negedge clk);
    row_beats      = 8'(beats);
    height         = 12'(rows);
    read_base      = 28'(base);
    mid_row0       = 28'(mid);
    step_d         = 20'(d);
    window_line    = 0;
    releases       = 0;
    frame_requests = 0;
    idle_wait      = $urandom % 60;
    hold_idle      = idle_wait != 0;
    frame_start = 1'b1;
    frame_ready = 1'b0;
    mid_ready   = 1'b0;
    @(negedge clk);
    frame_start = 1'b0;
    repeat ($urandom % 20) @(negedge clk);
    frame_reads = reads;
    frame_ready = 1'b1;
    mid_ready   = 1'b1;
    repeat (idle_wait) @(negedge clk);
    hold_idle = 1'b0;
    while (!master_idle) begin
      @(negedge clk);
    end
    discarding = 1'b0;
    if (!reads) begin
      repeat (200) @(negedge clk);
      if (frame_requests != 0) begin
        fail("a frame without state read memory");
      end
      return;
    end

    // Each line ends once its rows are in and the pixels have read them
    for (int y = 0; y < lines; y++) begin
      int waited;
      line_rows(y, low, high);
      waited = 0;
      for (int row = low; row <= high; row++) begin
        while (!row_ready(row)) begin
          @(negedge clk);
          waited++;
          if (waited > 20000) begin
            fail($sformatf("line %0d never got row %0d", y, row));
            return;
          end
        end
      end
      if (cut && y == lines / 2) begin
        return;
      end
      repeat ($urandom % (4 * beats + 20)) @(negedge clk);
      line_done = 1'b1;
      @(negedge clk);
      line_done   = 1'b0;
      window_line = y + 1;
      lines_done++;
    end

    // The last line end is still to be taken
    repeat (40) @(negedge clk);
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    ready_chance = 70;
    latency_max  = 30;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // Identity at several widths, with rows across 4 KB boundaries
    run_frame(16, 12, 'h0000f0, 'h0, 'h4000, 1'b1, 12, 1'b0);
    run_frame(128, 10, 'h123458, 'h0, 'h4000, 1'b1, 10, 1'b0);
    run_frame(3, 16, 'h0000fe, 'h2000, 'h4000, 1'b1, 16, 1'b0);
    run_frame(1, 9, 'h0, 'h0, 'h4000, 1'b1, 9, 1'b0);

    // Half and double speed, backwards, and offsets beyond the frame
    run_frame(20, 16, 'h0, 'h8000, 'h2000, 1'b1, 16, 1'b0);
    run_frame(20, 24, 'h40, 'h0, 'h8000, 1'b1, 24, 1'b0);
    run_frame(12, 14, 'h80, 'h34000, -'h4000, 1'b1, 14, 1'b0);
    run_frame(8, 12, 'h0, -'h40000, 'h4000, 1'b1, 12, 1'b0);
    run_frame(8, 12, 'h0, 'h100000, 'h0, 1'b1, 12, 1'b0);

    // A frame without state, and a frame cut short with reads open
    run_frame(16, 12, 'h0, 'h0, 'h4000, 1'b0, 0, 1'b0);
    latency_max = 200;
    run_frame(64, 20, 'h700, 'h0, 'h4000, 1'b1, 20, 1'b1);
    run_frame(16, 12, 'h200, 'h0, 'h5000, 1'b1, 12, 1'b0);
    latency_max = 30;

    // Random poses and slow ports
    for (int index = 0; index < 4; index++) begin
      ready_chance = 30 + $urandom % 70;
      run_frame(1 + $urandom % 40, 8 + $urandom % 16, longint'($urandom % 'h100000),
                longint'($urandom % 'h40000) - 'h8000, longint'($urandom % 'h8000) - 'h1000, 1'b1,
                8, 1'b0);
    end

    if (beats_dropped == 0) begin
      fail("no beat of a finished frame was dropped");
    end
    $display("%0d bursts, %0d lines, %0d beats dropped after a frame start", requests, lines_done,
             beats_dropped);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
