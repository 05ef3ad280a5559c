// ----------------------------------------------------------------------------
// rtc_state_window.sv  Eight-row state window in four banks
// ----------------------------------------------------------------------------

module rtc_state_window
  import rtc_pkg::*;
#(
  parameter int BLOCK_PIXELS = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_en,

  input  logic                            frame_start,

  input  logic                            samp_valid,
  output logic                            samp_ready,
  input  pixel_tag_t                      samp_tag,
  input  logic [10:0]                     samp_x0,
  input  logic [1:0]                      samp_x1_mode,
  input  logic [10:0]                     samp_y0,
  input  logic [10:0]                     samp_y1,
  input  logic                            samp_single_row,

  input  logic                            alloc_valid,
  input  logic [10:0]                     alloc_row,
  input  logic                            release_valid,
  input  logic [7:0]                      release_mask,
  output logic [7:0]                      slot_valid,
  output logic [7:0]                      slot_avail,
  output logic [87:0]                     slot_row,

  input  logic                            fill_valid,
  output logic                            fill_ready,
  input  logic [2:0]                      fill_slot,
  input  logic [6:0]                      fill_word,
  input  logic                            fill_last,
  input  logic [127:0]                    fill_data,

  output logic                            line_done,

  output logic                            dec_valid,
  output pixel_tag_t                      dec_tag,
  output logic [8*BLOCK_PIXELS-1:0]       block_y0,
  output logic [8*BLOCK_PIXELS-1:0]       block_y1,
  output logic [23:0]                     anchor_next_y0,
  output logic [23:0]                     anchor_next_y1,
  output logic [$clog2(BLOCK_PIXELS)-1:0] k0,
  output logic [1:0]                      x1_mode
);

  localparam int LOG2L = $clog2(BLOCK_PIXELS);
  localparam bit WIDE  = BLOCK_PIXELS == 32;

  // A pixel is planned on entry, issued from one register stage, and its
  // words are selected when the bank outputs hold them three cycles later.
  typedef struct packed {
    pixel_tag_t  tag;
    logic [4:0]  x0;
    logic [1:0]  x1_mode;
    logic [1:0]  parity;
  } token_t;

  // ==========================================================================
  // Slot table
  // ==========================================================================

  logic [7:0]  slot_stale;
  logic        drain;
  logic        drain_last;
  logic [2:0]  drain_slot;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic        alloc_here;
    logic        release_here;
    logic        done_here;
    logic        row_clk;
    logic [10:0] row_q;

    assign alloc_here   = alloc_valid & (alloc_row[2:0] == 3'(slot));
    assign release_here = release_valid & release_mask[slot];
    assign done_here    = drain & drain_last & (drain_slot == 3'(slot));

    // A slot released while its row is still arriving is freed only when
    // the last word lands, so no late beat meets the next row.
    always_ff @(posedge clk) begin
      if (!rst_n || frame_start) begin
        slot_valid[slot] <= 1'b0;
        slot_avail[slot] <= 1'b0;
        slot_stale[slot] <= 1'b0;
      end else if (alloc_here) begin
        slot_valid[slot] <= 1'b1;
        slot_avail[slot] <= 1'b0;
        slot_stale[slot] <= 1'b0;
      end else if (done_here) begin
        if (slot_stale[slot] || release_here) begin
          slot_valid[slot] <= 1'b0;
          slot_stale[slot] <= 1'b0;
        end else begin
          slot_avail[slot] <= 1'b1;
        end
      end else if (release_here) begin
        if (slot_avail[slot]) begin
          slot_valid[slot] <= 1'b0;
          slot_avail[slot] <= 1'b0;
        end else if (slot_valid[slot]) begin
          slot_stale[slot] <= 1'b1;
        end
      end
    end

    rtc_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (alloc_here),
      .test_enable (test_en),
      .gclk        (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= alloc_row;
    end

    assign slot_row[11*slot +: 11] = row_q;
  end

  // ==========================================================================
  // Read plan
  // ==========================================================================

  logic [5:0]  pair_main;
  logic [5:0]  pair_next;
  logic        anchor_wanted;
  logic        next_wanted;
  logic        enter;
  logic [3:0]  plan_need;
  logic [3:0]  plan_read;
  logic [7:0]  plan_addr [4];
  logic [15:0] plan_key [4];
  logic [1:0]  plan_anchor_need;
  logic [1:0]  plan_anchor;
  logic [7:0]  plan_anchor_addr [2];
  logic [15:0] plan_anchor_key [2];
  logic [15:0] bank_tag [4];
  logic [3:0]  bank_tag_valid;
  logic [15:0] anchor_tag [2];
  logic [1:0]  anchor_tag_valid;

  assign pair_main     = samp_x0[10:5];
  assign pair_next     = pair_main + 6'd1;
  assign anchor_wanted = samp_x1_mode == 2'd2;
  assign next_wanted   = anchor_wanted & ((BLOCK_PIXELS == 16) | samp_x0[3]);
  assign enter         = samp_valid & samp_ready;

  // Bank {p, q} serves the row of parity p, which is y0 or else y1
  for (genvar parity = 0; parity < 2; parity++) begin : g_plan_row
    logic        uses_y0;
    logic        row_used;
    logic [10:1] row;

    assign uses_y0  = samp_y0[0] == 1'(parity);
    assign row_used = samp_tag.use_state & (uses_y0 | ~samp_single_row);
    assign row      = uses_y0 ? samp_y0[10:1] : samp_y1[10:1];

    for (genvar half = 0; half < 2; half++) begin : g_plan_bank
      localparam int BANK = 2 * parity + half;
      logic       main_here;
      logic [5:0] pair;

      if (WIDE) begin : g_wide
        assign main_here = 1'b1;
        assign pair      = pair_main;
      end else begin : g_narrow
        assign main_here = samp_x0[4] == 1'(half);
        assign pair      = main_here ? pair_main : pair_main + 6'(samp_x0[4]);
      end

      assign plan_need[BANK] = row_used & (main_here | next_wanted);
      assign plan_key[BANK]  = {row, pair};
      assign plan_addr[BANK] = {row[2:1], pair};
    end

    assign plan_anchor_need[parity] = WIDE & row_used & anchor_wanted;
    assign plan_anchor_key[parity]  = {row, pair_next};
    assign plan_anchor_addr[parity] = {row[2:1], pair_next};
    assign plan_anchor[parity]      = plan_anchor_need[parity]
                                    & (~anchor_tag_valid[parity] | (anchor_tag[parity] != plan_anchor_key[parity]));
  end

  // The even bank of a row that reads its next anchor must read the block's
  // first word again afterwards.
  for (genvar bank = 0; bank < 4; bank++) begin : g_plan_read
    logic forced;

    if (bank % 2 == 0) begin : g_even
      assign forced = plan_anchor[bank / 2];
    end else begin : g_odd
      assign forced = 1'b0;
    end

    assign plan_read[bank] = plan_need[bank]
                           & (~bank_tag_valid[bank] | (bank_tag[bank] != plan_key[bank]) | forced);
  end

  // Tags name the word that each bank output will hold once every planned
  // pixel has issued.
  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      bank_tag_valid   <= '0;
      anchor_tag_valid <= '0;
    end else if (enter) begin
      bank_tag_valid   <= bank_tag_valid | plan_need;
      anchor_tag_valid <= anchor_tag_valid | plan_anchor_need;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_tag
    logic        tag_clk;
    logic [15:0] tag_q;

    rtc_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (enter & plan_need[bank]),
      .test_enable (test_en),
      .gclk        (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= plan_key[bank];
    end

    assign bank_tag[bank] = tag_q;
  end

  if (WIDE) begin : g_anchor_tag
    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      logic        tag_clk;
      logic [15:0] tag_q;

      rtc_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (enter & plan_anchor_need[parity]),
        .test_enable (test_en),
        .gclk        (tag_clk)
      );

      always_ff @(posedge tag_clk) begin
        tag_q <= plan_anchor_key[parity];
      end

      assign anchor_tag[parity] = tag_q;
    end
  end else begin : g_no_anchor_tag
    assign anchor_tag[0] = '0;
    assign anchor_tag[1] = '0;
  end

  // ==========================================================================
  // Issue stage
  // ==========================================================================

  logic        issue_clk;
  logic        issue_valid;
  token_t      issue_token;
  logic [3:0]  issue_read;
  logic [7:0]  issue_addr [4];
  logic [1:0]  issue_anchor;
  logic [7:0]  issue_anchor_addr [2];
  logic        anchor_done;
  logic        buffer_full;
  logic        anchor_phase;
  logic        hold;
  logic        leave;
  logic [3:0]  bank_read;
  logic [7:0]  bank_read_addr [4];

  // A full fetch buffer holds the issue for one cycle so that its oldest
  // word reaches its bank.
  assign anchor_phase = issue_valid & (|issue_anchor) & ~anchor_done;
  assign hold         = issue_valid & (buffer_full | anchor_phase);
  assign samp_ready   = ~hold;
  assign leave        = issue_valid & ~hold;

  rtc_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (samp_ready | ~rst_n),
    .test_enable (test_en),
    .gclk        (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= samp_valid;
    end
  end

  always_ff @(posedge issue_clk) begin
    issue_token.tag     <= samp_tag;
    issue_token.x0      <= samp_x0[4:0];
    issue_token.x1_mode <= samp_x1_mode;
    issue_token.parity  <= {samp_y1[0], samp_y0[0]};
    issue_read          <= plan_read;
    issue_addr          <= plan_addr;
    issue_anchor        <= plan_anchor;
    issue_anchor_addr   <= plan_anchor_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || samp_ready) begin
      anchor_done <= 1'b0;
    end else if (anchor_phase && !buffer_full) begin
      anchor_done <= 1'b1;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_read
    if (bank % 2 == 0) begin : g_even
      assign bank_read[bank]      = issue_valid & ~buffer_full
                                  & (anchor_phase ? issue_anchor[bank / 2] : issue_read[bank]);
      assign bank_read_addr[bank] = anchor_phase ? issue_anchor_addr[bank / 2] : issue_addr[bank];
    end else begin : g_odd
      assign bank_read[bank]      = leave & issue_read[bank];
      assign bank_read_addr[bank] = issue_addr[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_done <= 1'b0;
    end else begin
      line_done <= leave & issue_token.tag.eol & issue_token.tag.use_state;
    end
  end

  // ==========================================================================
  // Fetch buffer
  // ==========================================================================

  logic [1:0]   buffer_count;
  logic         buffer_write_ptr;
  logic         buffer_read_ptr;
  logic         push;
  logic [127:0] buffer_data [2];
  logic [2:0]   buffer_slot [2];
  logic [6:0]   buffer_word [2];
  logic [1:0]   buffer_last;
  logic [1:0]   head_bank;
  logic [7:0]   head_addr;

  assign buffer_full = buffer_count == 2'd2;
  assign fill_ready  = ~buffer_full;
  assign push        = fill_valid & fill_ready;
  assign head_bank   = {buffer_slot[buffer_read_ptr][0], buffer_word[buffer_read_ptr][0]};
  assign head_addr   = {buffer_slot[buffer_read_ptr][2:1], buffer_word[buffer_read_ptr][6:1]};
  assign drain       = (buffer_count != 2'd0) & ~bank_read[head_bank];
  assign drain_last  = buffer_last[buffer_read_ptr];
  assign drain_slot  = buffer_slot[buffer_read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n || frame_start) begin
      buffer_count     <= '0;
      buffer_write_ptr <= 1'b0;
      buffer_read_ptr  <= 1'b0;
    end else begin
      buffer_count     <= buffer_count + 2'(push) - 2'(drain);
      buffer_write_ptr <= buffer_write_ptr ^ push;
      buffer_read_ptr  <= buffer_read_ptr ^ drain;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data_q;
    logic [2:0]   slot_q;
    logic [6:0]   word_q;
    logic         last_q;

    rtc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (buffer_write_ptr == 1'(entry))),
      .test_enable (test_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= fill_data;
      slot_q <= fill_slot;
      word_q <= fill_word;
      last_q <= fill_last;
    end

    assign buffer_data[entry] = data_q;
    assign buffer_slot[entry] = slot_q;
    assign buffer_word[entry] = word_q;
    assign buffer_last[entry] = last_q;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [127:0] bank_data [4];
  logic [3:0]   bank_req;
  logic [7:0]   bank_addr [4];
  logic [127:0] head_data;

  assign head_data = buffer_data[buffer_read_ptr];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_port
    assign bank_req[bank]  = bank_read[bank] | (drain & (head_bank == 2'(bank)));
    assign bank_addr[bank] = bank_read[bank] ? bank_read_addr[bank] : head_addr;
  end

  rtc_sram_256x128 u_bank0 (
    .clk     (clk),
    .test_en (test_en),
    .req     (bank_req[0]),
    .we      (~bank_read[0]),
    .addr    (bank_addr[0]),
    .wdata   (head_data),
    .rdata   (bank_data[0]),
    .rvalid  ()
  );

  rtc_sram_256x128 u_bank1 (
    .clk     (clk),
    .test_en (test_en),
    .req     (bank_req[1]),
    .we      (~bank_read[1]),
    .addr    (bank_addr[1]),
    .wdata   (head_data),
    .rdata   (bank_data[1]),
    .rvalid  ()
  );

  rtc_sram_256x128 u_bank2 (
    .clk     (clk),
    .test_en (test_en),
    .req     (bank_req[2]),
    .we      (~bank_read[2]),
    .addr    (bank_addr[2]),
    .wdata   (head_data),
    .rdata   (bank_data[2]),
    .rvalid  ()
  );

  rtc_sram_256x128 u_bank3 (
    .clk     (clk),
    .test_en (test_en),
    .req     (bank_req[3]),
    .we      (~bank_read[3]),
    .addr    (bank_addr[3]),
    .wdata   (head_data),
    .rdata   (bank_data[3]),
    .rvalid  ()
  );

  // ==========================================================================
  // Read latency
  // ==========================================================================

  logic [3:1] delay_valid;
  logic [3:1] delay_capture [2];
  token_t     delay_token [3:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid      <= '0;
      delay_capture[0] <= '0;
      delay_capture[1] <= '0;
    end else begin
      delay_valid      <= {delay_valid[2:1], leave};
      delay_capture[0] <= {delay_capture[0][2:1], anchor_phase & ~buffer_full & issue_anchor[0]};
      delay_capture[1] <= {delay_capture[1][2:1], anchor_phase & ~buffer_full & issue_anchor[1]};
    end
  end

  for (genvar stage = 1; stage <= 3; stage++) begin : g_delay
    logic   stage_clk;
    logic   stage_enable;
    token_t token_q;

    if (stage == 1) begin : g_first
      assign stage_enable = leave;
    end else begin : g_later
      assign stage_enable = delay_valid[stage-1];
    end

    rtc_clock_gate u_delay_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (test_en),
      .gclk        (stage_clk)
    );

    if (stage == 1) begin : g_load_first
      always_ff @(posedge stage_clk) begin
        token_q <= issue_token;
      end
    end else begin : g_load_later
      always_ff @(posedge stage_clk) begin
        token_q <= delay_token[stage-1];
      end
    end

    assign delay_token[stage] = token_q;
  end

  // ==========================================================================
  // Block selection
  // ==========================================================================

  token_t                    selected;
  logic [8*BLOCK_PIXELS-1:0] row_block [2];
  logic [23:0]               row_anchor [2];
  logic                      output_clk;

  assign selected = delay_token[3];

  if (WIDE) begin : g_wide_select
    logic [23:0] anchor_held [2];

    // The next block's anchor was read one cycle ahead of its pixel
    for (genvar parity = 0; parity < 2; parity++) begin : g_anchor
      logic        hold_clk;
      logic [23:0] anchor_q;

      rtc_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (delay_capture[parity][3]),
        .test_enable (test_en),
        .gclk        (hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        anchor_q <= bank_data[2*parity][23:0];
      end

      assign anchor_held[parity] = anchor_q;
    end

    for (genvar row = 0; row < 2; row++) begin : g_row
      logic parity;

      assign parity          = selected.parity[row];
      assign row_block[row]  = parity ? {bank_data[3], bank_data[2]} : {bank_data[1], bank_data[0]};
      assign row_anchor[row] = anchor_held[parity];
    end
  end else begin : g_narrow_select
    for (genvar row = 0; row < 2; row++) begin : g_row
      logic         parity;
      logic [127:0] word_even;
      logic [127:0] word_odd;
      logic [127:0] main_word;
      logic [23:0]  next_anchor;

      assign parity      = selected.parity[row];
      assign word_even   = parity ? bank_data[2] : bank_data[0];
      assign word_odd    = parity ? bank_data[3] : bank_data[1];
      assign main_word   = selected.x0[4] ? word_odd : word_even;
      assign next_anchor = selected.x0[4] ? word_even[23:0] : word_odd[23:0];

      if (BLOCK_PIXELS == 8) begin : g_eight
        assign row_block[row]  = selected.x0[3] ? main_word[127:64] : main_word[63:0];
        assign row_anchor[row] = selected.x0[3] ? next_anchor : main_word[87:64];
      end else begin : g_sixteen
        assign row_block[row]  = main_word;
        assign row_anchor[row] = next_anchor;
      end
    end
  end

  rtc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (delay_valid[3]),
    .test_enable (test_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= delay_valid[3];
    end
  end

  always_ff @(posedge output_clk) begin
    dec_tag        <= selected.tag;
    block_y0       <= row_block[0];
    block_y1       <= row_block[1];
    anchor_next_y0 <= row_anchor[0];
    anchor_next_y1 <= row_anchor[1];
    k0             <= selected.x0[LOG2L-1:0];
    x1_mode        <= selected.x1_mode;
  end

endmodule
