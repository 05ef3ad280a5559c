// ----------------------------------------------------------------------------
// tb_video.sv  Pixel source, output delay model and pair checker
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_video
  import tb_pkg::*;
(
  input  logic        pix_120,
  input  logic        pix_90,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        rst_pix_n,
  input  logic        rst_ring_n,
  output logic        pixin_de,
  output logic [47:0] pixin_data,
  output logic        fs_vsync_in,
  input  logic        pixout_de,
  input  logic [47:0] pixout_data,
  input  logic        fs_vsync_out
);

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [47:0] pairs_in [MAX_FRAMES * MAX_PAIRS];
  logic [47:0] pairs_out[MAX_FRAMES * MAX_PAIRS];
  logic [47:0] pairs_alt[MAX_FRAMES * MAX_PAIRS];

  int frame_width[MAX_FRAMES];
  int frame_height[MAX_FRAMES];
  int frame_delay[MAX_FRAMES];
  bit frame_mixed[MAX_FRAMES];
  bit frame_by_cell[MAX_FRAMES];
  bit frame_late_ok[MAX_FRAMES];
  bit frame_lossy_ok[MAX_FRAMES];
  bit frame_live[MAX_FRAMES];

  // Pairs after this index of a frame were sent once the frame had lost a pair to an ingress overflow, MAX_PAIRS when
  // no loss is known
  int lost_after[MAX_FRAMES];

  // ==========================================================================
  // Source slots and delay history
  // ==========================================================================

  typedef struct {
    bit de;
    bit vsync;
    bit start;
    int frame;
    int index;
    int line;
  } slot_t;

  typedef struct {
    bit de;
    bit vsync;
    bit start;
    bit processed;
    int frame;
    int index;
  } history_t;

  // Source jobs: a frame, idle cycles, or stray lines outside any frame
  typedef struct {
    bit            is_frame;
    bit            stray;
    int            frame;
    int            count;
    frame_timing_t timing;
    int            stray_vsync_line;
  } job_t;

  job_t     jobs[$];
  job_t     job;
  bit       job_active;
  int       job_position;
  int       open_jobs;
  history_t history[128];
  int       write_pointer;

  // Refresh mode that the bench believes the mux selects, and scan_mode, in which scan_clk runs the pixel tree
  bit refresh_90;
  bit on_scan_clock;
  int delay;

  // Position of the source, frame in the upper half and line + 1 in the lower, set in one assignment
  int     drv_position;
  longint cycle;

  // Index of the last pair of the current frame that the source has sent, -1 before its first
  int     drv_index;

  // Reset count in the pixel domain
  int edges_out_of_reset;
  bit armed;

  // Results
  int     errors;
  longint matched_pixels;
  longint output_pairs;
  real    active_ns;
  real    last_fall;
  int     frames_accepted;
  real    first_start_ns;
  real    last_end_ns;
  int unsigned filler;

  // Pairs that came out as zero in a frame whose read latency is beyond the bound
  int  late_pairs;
  real first_late_ns;
  real last_late_ns;

  // Pairs that came out as zero in a frame that lost pairs to an ingress overflow
  int  lossy_pairs;

  // Pairs of each frame whose two pixels both matched
  int  exact_pairs[MAX_FRAMES];

  // Zero pairs of each lossy frame, and the indices of the first and the last
  int  zero_pairs[MAX_FRAMES];
  int  first_zero[MAX_FRAMES];
  int  last_zero[MAX_FRAMES];

  bit trace;

  // Output checks are held while the bench probes which pixel clock runs
  bit hold_checks;

  // A ring reset that overlaps a pixel or core reset returns the pixel domain's set, OUT_DELAY included, to its
  // defaults. A ring reset alone leaves the set as it is.
  localparam int DEFAULT_DELAY = 64;
  int  frame_in_progress;
  bit  default_pending;
  bit  joint_reset;
  int  quiet_slots;

  // Table reload rule: per colour and cell, once the new word shows
  bit new_seen[3][256];
  int old_words;
  int new_words;

  // Cells that hold the second table set's word, and colour values in which the two sets differ
  bit cell_alt[3][256];
  int cell_differs[3][256];

  // Colour values of a mixed frame that showed the old or the new word, per colour and cell
  int cell_old[3][256];
  int cell_new[3][256];

  // OUT_DELAY change. The cycle at which the block takes the new D cannot be seen, so every start cycle that fits the
  // outputs so far is kept, together with the case that the change has not happened yet.
  bit     change_pending;
  int     change_to;
  bit     change_waiting;
  longint change_starts[$];
  longint change_taken_at;
  int     change_gap;

  initial begin
    write_pointer      = 0;
    frame_in_progress  = -1;
    default_pending    = 1'b0;
    joint_reset        = 1'b0;
    quiet_slots        = 0;
    trace              = $test$plusargs("trace");
    hold_checks        = 1'b0;
    job_active         = 1'b0;
    job_position       = 0;
    open_jobs          = 0;
    refresh_90         = 1'b0;
    on_scan_clock      = 1'b0;
    delay              = 64;
    drv_position       = -1;
    drv_index          = -1;
    cycle              = 0;
    edges_out_of_reset = 0;
    armed              = 1'b0;
    errors             = 0;
    matched_pixels     = 0;
    output_pairs       = 0;
    active_ns          = 0.0;
    last_fall          = 0.0;
    frames_accepted    = 0;
    first_start_ns     = -1.0;
    last_end_ns        = 0.0;
    filler             = 32'h9E37_79B9;
    pixin_de           = 1'b0;
    pixin_data         = '0;
    fs_vsync_in        = 1'b0;
    for (int frame = 0; frame < MAX_FRAMES; frame++) begin
      frame_width[frame]   = 0;
      frame_height[frame]  = 0;
      frame_delay[frame]   = 64;
      frame_mixed[frame]   = 1'b0;
      frame_live[frame]    = 1'b0;
    end
    old_words          = 0;
    new_words          = 0;
    late_pairs         = 0;
    first_late_ns      = -1.0;
    last_late_ns       = -1.0;
    lossy_pairs        = 0;
    change_pending     = 1'b0;
    change_to          = 64;
    change_waiting     = 1'b0;
    change_taken_at    = -1;
    change_gap         = 0;
    for (int frame = 0; frame < MAX_FRAMES; frame++) begin
      frame_by_cell[frame]  = 1'b0;
      frame_late_ok[frame]  = 1'b0;
      frame_lossy_ok[frame] = 1'b0;
      lost_after[frame]     = MAX_PAIRS;
      exact_pairs[frame]    = 0;
      zero_pairs[frame]     = 0;
      first_zero[frame]     = -1;
      last_zero[frame]      = -1;
    end
    clear_history();
    clear_cells();
  end

  function automatic void report(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t video: %s", $time, text);
    end
  endfunction

  function automatic void clear_history();
    for (int entry = 0; entry < 128; entry++) begin
      history[entry] = '{de: 1'b0, vsync: 1'b0, start: 1'b0, processed: 1'b0, frame: -1, index: 0};
    end
  endfunction

  function automatic void clear_cells();
    for (int colour = 0; colour < 3; colour++) begin
      for (int grid_cell = 0; grid_cell < 256; grid_cell++) begin
        new_seen[colour][grid_cell]     = 1'b0;
        cell_alt[colour][grid_cell]     = 1'b0;
        cell_differs[colour][grid_cell] = 0;
        cell_old[colour][grid_cell]     = 0;
        cell_new[colour][grid_cell]     = 0;
      end
    end
  endfunction

  // ==========================================================================
  // Scenario interface
  // ==========================================================================

  function automatic void load_frame(input string folder, input int frame, input int width, input int height,
                                     input bit mixed, input bit by_cell);
    string path;
    int    pairs;
    pairs = width * height / 2;
    frame_width[frame]   = width;
    frame_height[frame]  = height;
    frame_mixed[frame]   = mixed;
    frame_by_cell[frame] = by_cell;
    path = $sformatf("%s/frame_%0d_in.hex", folder, frame);
    if (readable(path)) $readmemh(path, pairs_in, frame * MAX_PAIRS, frame * MAX_PAIRS + pairs - 1);
    path = $sformatf("%s/frame_%0d_out.hex", folder, frame);
    if (readable(path)) $readmemh(path, pairs_out, frame * MAX_PAIRS, frame * MAX_PAIRS + pairs - 1);
    if (mixed || by_cell) begin
      path = $sformatf("%s/frame_%0d_out_alt.hex", folder, frame);
      if (readable(path)) $readmemh(path, pairs_alt, frame * MAX_PAIRS, frame * MAX_PAIRS + pairs - 1);
    end
  endfunction

  function automatic bit readable(string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      report($sformatf("cannot open %s", path));
      return 1'b0;
    end
    $fclose(file);
    return 1'b1;
  endfunction

  // Queue one frame: vsync, lead-in, the lines sent (H unless cut short) and the tail
  function automatic void queue_frame(input int frame, input frame_timing_t timing, input int delay_of_frame,
                                      input int stray_vsync_line);
    job_t next;
    frame_delay[frame]    = delay_of_frame;
    next.is_frame         = 1'b1;
    next.stray            = 1'b0;
    next.frame            = frame;
    next.count            = timing.lead_in + timing.lines * (frame_width[frame] / 2 + timing.line_gap)
                            - timing.line_gap + timing.tail;
    next.timing           = timing;
    next.stray_vsync_line = stray_vsync_line;
    jobs.push_back(next);
    open_jobs++;
  endfunction

  function automatic void queue_idle(input int count);
    job_t next;
    next.is_frame         = 1'b0;
    next.stray            = 1'b0;
    next.frame            = -1;
    next.count            = count;
    next.timing           = '{vsync_high: 0, lead_in: 0, line_gap: 0, tail: 0, lines: 0};
    next.stray_vsync_line = -1;
    jobs.push_back(next);
    open_jobs++;
  endfunction

  // Lines of pixin_de with no vsync, so that no frame is accepted and the pairs are not processed
  function automatic void queue_stray(input int count, input int high, input int low);
    job_t next;
    next.is_frame         = 1'b0;
    next.stray            = 1'b1;
    next.frame            = -1;
    next.count            = count;
    next.timing           = '{vsync_high: 0, lead_in: high, line_gap: low, tail: 0, lines: 0};
    next.stray_vsync_line = -1;
    jobs.push_back(next);
    open_jobs++;
  endfunction

  function automatic bit stray_running();
    return job_active && job.stray;
  endfunction

  // Slot at a position of a job
  function automatic slot_t slot_of(job_t from, int position);
    slot_t slot;
    int    half;
    int    span;
    int    line;
    int    column;
    slot = '{de: 1'b0, vsync: 1'b0, start: 1'b0, frame: from.frame, index: 0, line: -1};
    if (from.stray) begin
      slot.de = position % (from.timing.lead_in + from.timing.line_gap) < from.timing.lead_in;
      return slot;
    end
    if (!from.is_frame) return slot;
    half = frame_width[from.frame] / 2;
    span = half + from.timing.line_gap;
    if (position < from.timing.vsync_high) begin
      slot.vsync = 1'b1;
      slot.start = position == 0;
    end else if (position >= from.timing.lead_in) begin
      line   = (position - from.timing.lead_in) / span;
      column = (position - from.timing.lead_in) % span;
      if (line >= from.timing.lines || (line == from.timing.lines - 1 && column >= half)) begin
        slot.line = frame_height[from.frame];
      end else begin
        slot.line = line;
        if (column < half) begin
          slot.de    = 1'b1;
          slot.index = line * half + column;
        end else if (column == half && line == from.stray_vsync_line) begin
          // A vsync rise inside the frame is ignored (Specification, Input frame)
          slot.vsync = 1'b1;
        end
      end
    end
    return slot;
  endfunction

  task automatic wait_sent();
    wait (open_jobs == 0);
  endtask

  task automatic wait_cycles(input int count);
    longint target;
    target = cycle + count;
    wait (cycle >= target);
  endtask

  // Stop the source in mid-frame
  function automatic void drop_queue();
    jobs.delete();
    job_active = 1'b0;
    open_jobs  = 0;
  endfunction

  // ==========================================================================
  // Pixel clock as selected by the refresh mode and scan_mode
  // ==========================================================================

  task automatic wait_rise();
    if (on_scan_clock) @(posedge scan_clk);
    else if (refresh_90) @(posedge pix_90);
    else @(posedge pix_120);
  endtask

  task automatic wait_fall();
    if (on_scan_clock) @(negedge scan_clk);
    else if (refresh_90) @(negedge pix_90);
    else @(negedge pix_120);
  endtask

  // ==========================================================================
  // Change of OUT_DELAY with slots in the delay line
  // ==========================================================================

  // Called as the COMMIT of a new D is written
  function automatic void expect_delay(input int new_delay);
    if (new_delay == delay) return;
    change_pending  = 1'b1;
    change_to       = new_delay;
    change_waiting  = 1'b1;
    change_taken_at = -1;
    change_starts.delete();
  endfunction

  function automatic history_t delayed(int by);
    return history[(write_pointer - by + 128) % 128];
  endfunction

  function automatic bit fits(history_t slot);
    return pixout_de === slot.de && fs_vsync_out === slot.vsync;
  endfunction

  function automatic void settle_change(longint start);
    delay           = change_to;
    change_pending  = 1'b0;
    change_waiting  = 1'b0;
    change_taken_at = start;
    change_starts.delete();
  endfunction

  // Slot due at the output in this cycle. A new D that is larger keeps both outputs low for the difference, so that no
  // slot leaves twice (Specification, Output and the constant delay).
  function automatic history_t due_slot();
    history_t low;
    history_t guess;
    history_t chosen;
    longint   kept[$];
    bit       found;
    int       growth;
    if (!change_pending) return delayed(delay);
    low    = '{de: 1'b0, vsync: 1'b0, start: 1'b0, processed: 1'b0, frame: -1, index: 0};
    growth = (change_to > delay) ? change_to - delay : 0;
    found  = 1'b0;
    chosen = delayed(change_to);
    if (change_waiting) begin
      change_starts.push_back(cycle);
      guess = delayed(delay);
      if (fits(guess)) begin
        chosen = guess;
        found  = 1'b1;
      end else begin
        change_waiting = 1'b0;
      end
    end
    foreach (change_starts[index]) begin
      guess = (cycle < change_starts[index] + growth) ? low : delayed(change_to);
      if (fits(guess)) begin
        kept.push_back(change_starts[index]);
        if (!found) chosen = guess;
        found = 1'b1;
      end
    end
    change_starts = kept;

    if (!found) begin
      report($sformatf("pixout_de %b fs_vsync_out %b fit no change of OUT_DELAY from %0d to %0d", pixout_de, fs_vsync_out,
                       delay, change_to));
      change_gap = growth;
      settle_change(-1);
      return chosen;
    end
    if (change_starts.size() > 4000) begin
      report($sformatf("the change of OUT_DELAY from %0d to %0d was not seen in 4000 cycles", delay, change_to));
      change_gap = growth;
      settle_change(-1);
      return chosen;
    end

    // Every start that still fits has passed its low stretch
    if (!change_waiting && cycle + 1 >= change_starts[$] + growth) begin
      change_gap = growth;
      if (trace) $display("%0t video: OUT_DELAY %0d taken at cycle %0d, %0d starts fit", $realtime, change_to,
                          change_starts[0], change_starts.size());
      settle_change(change_starts[0]);
    end
    return chosen;
  endfunction

  // ==========================================================================
  // Rising edge: reset count and acceptance of the slot just sampled
  // ==========================================================================

  // Kept until the next rising edge, because the overlap can be shorter than a pixel period
  always @(rst_ring_n or rst_pix_n or rst_core_n) begin
    if (!rst_ring_n && (!rst_pix_n || !rst_core_n)) joint_reset = 1'b1;
  end

  initial begin
    int last;
    forever begin
      wait_rise();
      if (!rst_core_n || !rst_pix_n) begin
        // A core or pixel reset clears the pipelines and abandons the frame (Specification, Resets)
        clear_history();
        for (int frame = 0; frame < MAX_FRAMES; frame++) frame_live[frame] = 1'b0;
        frame_in_progress  = -1;
        quiet_slots        = 128;
        edges_out_of_reset = 0;
        armed = 1'b1;
      end else if (edges_out_of_reset < 1000) begin
        edges_out_of_reset++;
      end
      if (joint_reset) begin
        default_pending = 1'b1;
        joint_reset     = 1'b0;
      end
      if (default_pending && frame_in_progress < 0 && quiet_slots >= 128) begin
        delay = DEFAULT_DELAY;
        default_pending = 1'b0;
      end

      last = (write_pointer + 127) % 128;
      if (!armed || edges_out_of_reset < 3) begin
        history[last] = '{de: 1'b0, vsync: 1'b0, start: 1'b0, processed: 1'b0, frame: -1, index: 0};
      end else begin
        if (history[last].start && history[last].frame >= 0) begin
          frame_live[history[last].frame] = 1'b1;
          frame_in_progress = history[last].frame;
          default_pending   = 1'b0;

          // A committed D is taken between frames, so before this vsync
          if (change_pending) begin
            change_waiting = 1'b0;
            if (change_starts.size() == 0) begin
              report($sformatf("OUT_DELAY %0d was not taken before frame %0d started", change_to, history[last].frame));
              settle_change(-1);
            end
            if (frame_delay[history[last].frame] != change_to) begin
              report($sformatf("frame %0d is planned with OUT_DELAY %0d, the change was to %0d", history[last].frame,
                               frame_delay[history[last].frame], change_to));
            end
          end else begin
            delay = frame_delay[history[last].frame];
          end
          frames_accepted++;
          if (trace) $display("%0t video: frame %0d starts, delay %0d", $realtime, history[last].frame, delay);
          if (first_start_ns < 0.0) first_start_ns = $realtime;
        end
        history[last].processed = history[last].de && history[last].frame >= 0 && frame_live[history[last].frame];
      end
    end
  end

  // ==========================================================================
  // Falling edge: output check, then the next input slot
  // ==========================================================================

  function automatic void note_zero(int frame, int index);
    if (zero_pairs[frame] == 0) first_zero[frame] = index;
    zero_pairs[frame]++;
    last_zero[frame] = index;
  endfunction

  function automatic void check_pixel(int frame, int index, int half, logic [23:0] seen, logic [23:0] main,
                                      logic [23:0] alternative, logic [23:0] target);
    logic [7:0] value, old_value, new_value;
    bit         good;
    int         grid_cell;
    good = 1'b1;
    if (frame_by_cell[frame]) begin
      // A frame without state reads the diagonal cells only, each from the word that the cell holds
      for (int colour = 0; colour < 3; colour++) begin
        old_value = main[8 * colour +: 8];
        new_value = alternative[8 * colour +: 8];
        grid_cell = 17 * (int'(target[8 * colour +: 8]) >> 4);
        value     = cell_alt[colour][grid_cell] ? new_value : old_value;
        if (old_value !== new_value) cell_differs[colour][grid_cell]++;
        if (seen[8 * colour +: 8] !== value) begin
          good = 1'b0;
          report($sformatf("frame %0d pair %0d pixel %0d colour %0d is %02h, expected %02h from the %s word of cell %0d",
                           frame, index, half, colour, seen[8 * colour +: 8], value,
                           cell_alt[colour][grid_cell] ? "second" : "first", grid_cell));
        end
      end
    end else if (!frame_mixed[frame]) begin
      good = seen === main;
      if (!good) begin
        report($sformatf("frame %0d pair %0d pixel %0d is %06h, expected %06h", frame, index, half, seen, main));
      end
    end else begin
      // Table reload in mid-frame: old or new word, and never the old after the new (Interface Specification, Ordering rules)
      for (int colour = 0; colour < 3; colour++) begin
        value     = seen[8 * colour +: 8];
        old_value = main[8 * colour +: 8];
        new_value = alternative[8 * colour +: 8];
        grid_cell = 17 * (int'(target[8 * colour +: 8]) >> 4);
        if (value !== old_value && value !== new_value) begin
          good = 1'b0;
          report($sformatf("frame %0d pair %0d pixel %0d colour %0d is %02h, neither %02h nor %02h", frame, index, half,
                           colour, value, old_value, new_value));
        end else if (old_value !== new_value && value === new_value) begin
          new_seen[colour][grid_cell] = 1'b1;
          cell_new[colour][grid_cell]++;
          new_words++;
        end else if (old_value !== new_value && new_seen[colour][grid_cell]) begin
          good = 1'b0;
          report($sformatf("frame %0d pair %0d pixel %0d colour %0d used the old word of cell %0d after the new one",
                           frame, index, half, colour, grid_cell));
        end else if (old_value !== new_value) begin
          cell_old[colour][grid_cell]++;
          old_words++;
        end
      end
    end
    if (good) matched_pixels++;
  endfunction

  initial begin
    history_t expected;
    slot_t    slot;
    int       base;
    real      now;
    longint   matched_before;
    forever begin
      wait_fall();
      cycle++;
      now = $realtime;

      // Output of the last rising edge against the input D clocks earlier (Specification, Output and the constant delay)
      if (armed && edges_out_of_reset >= 3 && !hold_checks) begin
        expected = due_slot();
        if (pixout_de !== expected.de || fs_vsync_out !== expected.vsync) begin
          report($sformatf("pixout_de %b fs_vsync_out %b, expected %b %b at delay %0d (frame %0d pair %0d)", pixout_de,
                           fs_vsync_out, expected.de, expected.vsync, delay, expected.frame, expected.index));
        end else if (!expected.processed) begin
          // Unprocessed slots and blanking carry zero data (Specification, Input frame)
          if (pixout_data !== 48'h0) begin
            report($sformatf("pixout_data %012h, expected zero (de %b, frame %0d)", pixout_data, expected.de, expected.frame));
          end
        end else begin
          base = expected.frame * MAX_PAIRS + expected.index;
          if (frame_late_ok[expected.frame] && pixout_data === 48'h0 && pairs_out[base] !== 48'h0) begin
            // A pair that reached the egress FIFO after its slot leaves as zero (Interface Specification, Status). The
            // frame stalls only at its start, so the late pairs run from its first pair.
            if (expected.index != late_pairs) begin
              report($sformatf("frame %0d pair %0d came out zero after %0d late pairs", expected.frame, expected.index,
                               late_pairs));
            end
            late_pairs++;
            if (first_late_ns < 0.0) first_late_ns = now;
            last_late_ns = now;
          end else if (frame_lossy_ok[expected.frame] && expected.index > lost_after[expected.frame]) begin
            // Once a pair of a frame is lost to an ingress overflow, every later pair of the frame leaves as zero
            // (Specification, Output and the constant delay)
            if (pixout_data !== 48'h0) begin
              report($sformatf("frame %0d pair %0d is %012h (the model's pair is %012h), expected zero: it came after a pair of the frame was lost",
                               expected.frame, expected.index, pixout_data, pairs_out[base]));
            end else begin
              lossy_pairs++;
              note_zero(expected.frame, expected.index);
            end
          end else if (frame_lossy_ok[expected.frame] && pixout_data === 48'h0 && pairs_out[base] !== 48'h0) begin
            // A pair lost to an ingress overflow, or late behind the lost ones, leaves as zero (Interface
            // Specification, Status)
            lossy_pairs++;
            note_zero(expected.frame, expected.index);
          end else begin
            matched_before = matched_pixels;
            check_pixel(expected.frame, expected.index, 0, pixout_data[23:0], pairs_out[base][23:0],
                        pairs_alt[base][23:0], pairs_in[base][23:0]);
            check_pixel(expected.frame, expected.index, 1, pixout_data[47:24], pairs_out[base][47:24],
                        pairs_alt[base][47:24], pairs_in[base][47:24]);
            if (matched_pixels == matched_before + 2) exact_pairs[expected.frame]++;
          end
          output_pairs++;
          if (expected.index == frame_width[expected.frame] * frame_height[expected.frame] / 2 - 1
              && expected.frame == frame_in_progress) begin
            frame_in_progress = -1;
          end
          last_end_ns = now;
        end
        if (pixout_de === 1'b1) active_ns += now - last_fall;
      end
      last_fall = now;

      // Next slot, away from the sampling edge
      if (!job_active && jobs.size() > 0) begin
        job          = jobs.pop_front();
        job_active   = 1'b1;
        job_position = 0;
      end
      if (job_active) begin
        slot = slot_of(job, job_position);
        job_position++;
        if (job_position >= job.count) begin
          job_active = 1'b0;
          open_jobs--;
        end
      end else begin
        slot = '{de: 1'b0, vsync: 1'b0, start: 1'b0, frame: -1, index: 0, line: -1};
      end
      history[write_pointer] = '{de: slot.de, vsync: slot.vsync, start: slot.start, processed: 1'b0,
                                 frame: slot.frame, index: slot.index};
      write_pointer = (write_pointer + 1) % 128;
      quiet_slots   = (slot.de || slot.vsync) ? 0 : (quiet_slots < 128) ? quiet_slots + 1 : quiet_slots;
      drv_position  = (slot.frame << 16) | ((slot.line + 1) & 'hFFFF);
      if (slot.start) drv_index = -1;
      else if (slot.de && slot.frame >= 0) drv_index = slot.index;
      pixin_de      = slot.de;
      fs_vsync_in   = slot.vsync;
      if (slot.de && slot.frame >= 0) begin
        pixin_data = pairs_in[slot.frame * MAX_PAIRS + slot.index];
      end else begin
        filler     = xorshift(filler);
        pixin_data = {filler[15:0], filler};
      end
    end
  end

endmodule
