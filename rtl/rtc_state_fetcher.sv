// ----------------------------------------------------------------------------
// rtc_state_fetcher.sv  State row prefetch into the window
// ----------------------------------------------------------------------------

module rtc_state_fetcher (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         frame_start,
  input  logic         frame_ready,
  input  logic         frame_reads,
  input  logic [7:0]   row_beats,
  input  logic [11:0]  height,
  input  logic [19:0]  step_d,
  input  logic [27:0]  read_base,
  input  logic [27:0]  mid_row0,
  input  logic         mid_ready,
  input  logic         master_idle,

  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [27:0]  rd_req_addr,
  output logic [3:0]   rd_req_len,

  input  logic         rbeat_valid,
  output logic         rbeat_ready,
  input  logic [127:0] rbeat_data,

  input  logic [7:0]   slot_valid,
  input  logic [87:0]  slot_row,
  input  logic         line_done,
  output logic         alloc_valid,
  output logic [10:0]  alloc_row,
  output logic         release_valid,
  output logic [7:0]   release_mask,

  output logic         fill_valid,
  input  logic         fill_ready,
  output logic [2:0]   fill_slot,
  output logic [6:0]   fill_word,
  output logic         fill_last,
  output logic [127:0] fill_data
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    PREPARE,
    SCAN,
    ADDRESS,
    ALLOCATE,
    ISSUE
  } state_t;

  typedef struct packed {
    logic        ok;
    logic [10:0] low;
    logic [10:0] high;
  } range_t;

  state_t      state;
  logic [1:0]  settle;
  logic        shift;
  logic        advance;
  logic        choose;
  logic [2:0]  advances;
  logic        discard;
  logic        prepare_last;
  logic [2:0]  multiply_count;
  logic [7:0]  remaining;
  logic        load_request;
  logic        just_loaded;

  // ==========================================================================
  // Frame constants
  // ==========================================================================

  logic [10:0] last_row;
  logic [6:0]  last_word;

  always_ff @(posedge clk) begin
    last_row  <= 11'(height - 12'd1);
    last_word <= 7'(row_beats - 8'd1);
  end

  // ==========================================================================
  // Row ranges of the window line and the next
  // ==========================================================================

  range_t      current;
  range_t      upcoming;
  logic [27:0] mid_ahead;
  logic [11:0] line_ahead;
  logic [10:0] base_ahead;
  range_t      ahead;
  logic        range_clk;

  // The range of the line after next settles two cycles after each shift
  always_ff @(posedge clk) begin
    if (mid_ahead[27]) begin
      base_ahead <= '0;
    end else if (mid_ahead[26:14] >= {2'b00, last_row}) begin
      base_ahead <= last_row;
    end else begin
      base_ahead <= mid_ahead[24:14];
    end
    ahead.ok   <= line_ahead <= {1'b0, last_row};
    ahead.low  <= (base_ahead < 11'd3) ? 11'd0 : base_ahead - 11'd3;
    ahead.high <= ({1'b0, base_ahead} + 12'd3 > {1'b0, last_row}) ? last_row : base_ahead + 11'd3;
  end

  rtc_clock_gate u_range_gate (
    .clk         (clk),
    .enable      (shift | (state == WAIT)),
    .test_enable (test_en),
    .gclk        (range_clk)
  );

  always_ff @(posedge range_clk) begin
    if (state == WAIT) begin
      mid_ahead  <= mid_row0;
      line_ahead <= '0;
    end else begin
      current    <= upcoming;
      upcoming   <= ahead;
      mid_ahead  <= mid_ahead + {{8{step_d[19]}}, step_d};
      line_ahead <= line_ahead + 12'd1;
    end
  end

  // ==========================================================================
  // Slot choice
  // ==========================================================================

  // Rows of a range sit in consecutive slots, so the lowest missing row is
  // the first free slot counted from the range's low slot.
  function automatic logic [3:0] first_free(input range_t range, input logic [7:0] occupied);
    logic [2:0] span;
    logic [7:0] free;
    logic [2:0] offset;
    first_free = '0;
    span       = 3'(range.high - range.low);
    for (int index = 0; index < 8; index++) begin
      offset      = 3'(index) - range.low[2:0];
      free[index] = range.ok & (offset <= span) & ~occupied[index];
    end
    for (int step = 7; step >= 0; step--) begin
      if (free[3'(step) + range.low[2:0]]) begin
        first_free = {1'b1, 3'(step)};
      end
    end
  endfunction

  logic [3:0]  pick_current;
  logic [3:0]  pick_upcoming;
  logic [10:0] row;

  always_ff @(posedge clk) begin
    pick_current  <= first_free(current, slot_valid);
    pick_upcoming <= first_free(upcoming, slot_valid);
  end

  // Slots whose rows leave the window at a line end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= advance & ~frame_start;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_release
    logic [10:0] held;

    assign held = slot_row[11*slot +: 11];

    always_ff @(posedge clk) begin
      release_mask[slot] <= ~upcoming.ok | (held < upcoming.low) | (held > upcoming.high);
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  assign shift        = (state == PREPARE && settle == 2'd0) || advance;
  assign prepare_last = line_ahead == 12'd1;
  assign advance      = state == SCAN && settle == 2'd0 && advances != 3'd0;
  assign choose       = state == SCAN && settle == 2'd0 && advances == 3'd0
                        && (pick_current[3] || pick_upcoming[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= IDLE;
      settle   <= '0;
      advances <= '0;
      discard  <= 1'b0;
    end else if (frame_start) begin
      state    <= WAIT;
      settle   <= '0;
      advances <= '0;
      discard  <= 1'b1;
    end else begin
      if (master_idle) begin
        discard <= 1'b0;
      end
      advances <= advances + 3'(line_done) - 3'(advance);
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      case (state)
        WAIT: begin
          if (frame_ready && !frame_reads) begin
            state <= IDLE;
          end else if (frame_ready && mid_ready && master_idle && !discard) begin
            state  <= PREPARE;
            settle <= 2'd3;
          end
        end
        PREPARE: begin
          if (shift) begin
            settle <= 2'd3;
            if (prepare_last) begin
              state <= SCAN;
            end
          end
        end
        SCAN: begin
          if (advance) begin
            settle <= 2'd3;
          end else if (choose) begin
            state <= ADDRESS;
          end
        end
        ADDRESS: begin
          if (multiply_count == 3'd7) begin
            state <= ALLOCATE;
          end
        end
        ALLOCATE: begin
          state <= ISSUE;
        end
        ISSUE: begin
          if (remaining == 8'd0) begin
            state  <= SCAN;
            settle <= 2'd2;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Row address
  // ==========================================================================

  logic        address_clk;
  logic [10:0] chosen;
  logic [27:0] row_address;
  logic [27:0] multiplicand;
  logic [7:0]  multiplier;

  assign chosen = pick_current[3] ? current.low + 11'(pick_current[2:0])
                                  : upcoming.low + 11'(pick_upcoming[2:0]);

  rtc_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (choose | (state == ADDRESS)),
    .test_enable (test_en),
    .gclk        (address_clk)
  );

  // Row start in beats is STATE_BASE + row * W/16, one partial product a
  // cycle.
  always_ff @(posedge address_clk) begin
    if (choose) begin
      row            <= chosen;
      multiplicand   <= 28'(chosen);
      multiply_count <= '0;
      multiplier     <= row_beats;
      row_address    <= read_base;
    end else begin
      multiplicand   <= multiplicand << 1;
      multiply_count <= multiply_count + 3'd1;
      multiplier     <= multiplier >> 1;
      if (multiplier[0]) begin
        row_address <= row_address + multiplicand;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= state == ADDRESS && multiply_count == 3'd7 && !frame_start;
    end
  end

  assign alloc_row = row;

  // ==========================================================================
  // Bursts
  // ==========================================================================

  logic        burst_clk;
  logic [27:0] next_address;
  logic [8:0]  to_boundary;
  logic [4:0]  burst_length;

  assign load_request = state == ISSUE && remaining != 8'd0 && !just_loaded
                        && (!rd_req_valid || rd_req_ready);
  assign to_boundary  = 9'd256 - {1'b0, next_address[7:0]};

  // Bursts stop at 16 beats, at the row end and at each 4 KB boundary
  always_ff @(posedge clk) begin
    if (remaining <= 8'd16 && {1'b0, remaining} <= to_boundary) begin
      burst_length <= 5'(remaining);
    end else if (to_boundary < 9'd16) begin
      burst_length <= 5'(to_boundary);
    end else begin
      burst_length <= 5'd16;
    end
  end

  rtc_clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (alloc_valid | load_request | ~rst_n),
    .test_enable (test_en),
    .gclk        (burst_clk)
  );

  always_ff @(posedge burst_clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (alloc_valid) begin
      next_address <= row_address;
      remaining    <= row_beats;
    end else begin
      next_address <= next_address + 28'(burst_length);
      remaining    <= remaining - 8'(burst_length);
      rd_req_addr  <= next_address;
      rd_req_len   <= 4'(burst_length - 5'd1);
    end
  end

  // The burst length is registered, so a request waits one cycle after the
  // one before it.
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      rd_req_valid <= 1'b0;
      just_loaded  <= 1'b0;
    end else begin
      rd_req_valid <= load_request | (rd_req_valid & ~rd_req_ready);
      just_loaded  <= load_request | alloc_valid;
    end
  end

  // ==========================================================================
  // Beats into the window
  // ==========================================================================

  logic       queue_clk;
  logic [2:0] queue_slot [8];
  logic [2:0] queue_write_ptr;
  logic [2:0] queue_read_ptr;
  logic [3:0] queue_count;
  logic       queue_empty;
  logic       fill_done;

  assign queue_empty = queue_count == 4'd0;
  assign fill_valid  = rbeat_valid & ~discard & ~queue_empty;
  assign rbeat_ready = discard | queue_empty | fill_ready;
  assign fill_slot   = queue_slot[queue_read_ptr];
  assign fill_last   = fill_word == last_word;
  assign fill_data   = rbeat_data;
  assign fill_done   = fill_valid & fill_ready;

  rtc_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (alloc_valid),
    .test_enable (test_en),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_slot[queue_write_ptr] <= row[2:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_count     <= '0;
      fill_word       <= '0;
    end else begin
      queue_write_ptr <= queue_write_ptr + 3'(alloc_valid);
      queue_read_ptr  <= queue_read_ptr + 3'(fill_done & fill_last);
      queue_count     <= queue_count + 4'(alloc_valid) - 4'(fill_done & fill_last);
      if (fill_done) begin
        fill_word <= fill_last ? 7'd0 : fill_word + 7'd1;
      end
    end
  end

endmodule
