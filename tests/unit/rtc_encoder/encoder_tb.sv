// ----------------------------------------------------------------------------
// encoder_tb.sv  Unit testbench of the encoder and its round trip
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb;
  import rtc_pkg::*;

  parameter int BLOCK_PIXELS = 8;

  localparam int L               = BLOCK_PIXELS;
  localparam int CODE_BITS       = (L == 8) ? 1 : 2;
  localparam int INDEX_BITS      = $clog2(L);
  localparam int DECODER_LATENCY = $clog2(L) + 1;
  localparam int MAX_WIDTH       = 128;
  localparam int MAX_HEIGHT      = 6;
  localparam int FRAMES          = 14;
  localparam int BEAT_LATENCY    = L + 3;

  typedef logic [8*L-1:0] block_t;

  typedef enum int {NORMAL, DISABLED, DROP, RESET, CUT} frame_kind_t;

  // ==========================================================================
  // Reference encoder
  // ==========================================================================

  int clamp_hits = 0;

  function automatic int clamp(int value);
    if (value < 0) begin
      clamp_hits++;
      return 0;
    end
    if (value > 255) begin
      clamp_hits++;
      return 255;
    end
    return value;
  endfunction

  // Encodes pixels[start .. start + L - 1] of a row and returns the
  // reconstruction in rebuilt_row
  function automatic block_t encode_block(input logic [23:0] row[MAX_WIDTH], input int start,
                                          ref logic [23:0] rebuilt_row[MAX_WIDTH]);
    block_t bits;
    bits = '0;
    for (int colour = 0; colour < 3; colour++) begin
      int values[L];
      int largest;
      int shift;
      int previous;
      for (int k = 0; k < L; k++) begin
        values[k] = int'(row[start+k][8*colour +: 8]);
      end
      largest = 0;
      for (int k = 1; k < L; k++) begin
        int step;
        step = values[k] - values[k-1];
        if (step < 0) begin
          step = -step;
        end
        if (step > largest) begin
          largest = step;
        end
      end
      shift = 7;
      for (int s = 7; s >= 0; s--) begin
        if ((((1 << CODE_BITS) - 1) << s) >= largest) begin
          shift = s;
        end
      end
      bits[8*colour +: 8]   = 8'(values[0]);
      bits[24+3*colour +: 3] = 3'(shift);
      previous = values[0];
      rebuilt_row[start][8*colour +: 8] = 8'(previous);
      for (int k = 1; k < L; k++) begin
        int code;
        code = (values[k] - previous + ((1 << CODE_BITS) << shift)) >>> (shift + 1);
        if (code < 0) begin
          code = 0;
        end
        if (code > (1 << CODE_BITS) - 1) begin
          code = (1 << CODE_BITS) - 1;
        end
        previous = clamp(previous + (2 * code + 1 - (1 << CODE_BITS)) * (1 << shift));
        bits[33 + CODE_BITS*(3*(k-1)+colour) +: CODE_BITS] = CODE_BITS'(code);
        rebuilt_row[start+k][8*colour +: 8] = 8'(previous);
      end
    end
    return bits;
  endfunction

  // ==========================================================================
  // Devices under test
  // ==========================================================================

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  in_valid = 1'b0;
  pixel_tag_t            in_tag = '0;
  logic [23:0]           next_state = '0;
  logic                  write_enable = 1'b0;
  logic [27:0]           write_base = '0;
  logic                  frame_start = 1'b0;
  logic                  beat_valid;
  logic [31:0]           beat_addr;
  logic [127:0]          beat_data;
  logic                  wbuf_full = 1'b0;
  logic                  state_dropped;

  logic                  decode_valid = 1'b0;
  pixel_tag_t            decode_tag = '0;
  block_t                block_y0 = '0;
  block_t                block_y1 = '0;
  logic [23:0]           anchor_next_y0 = '0;
  logic [23:0]           anchor_next_y1 = '0;
  logic [INDEX_BITS-1:0] k0 = '0;
  logic [1:0]            x1_mode = '0;
  logic                  decoded_valid;
  pixel_tag_t            decoded_tag;
  logic [23:0]           state_00;
  logic [23:0]           state_10;
  logic [23:0]           state_01;
  logic [23:0]           state_11;

  rtc_encoder #(
    .BLOCK_PIXELS (L)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (1'b0),
    .in_valid      (in_valid),
    .in_tag        (in_tag),
    .next_state    (next_state),
    .write_enable  (write_enable),
    .write_base    (write_base),
    .frame_start   (frame_start),
    .beat_valid    (beat_valid),
    .beat_addr     (beat_addr),
    .beat_data     (beat_data),
    .wbuf_full     (wbuf_full),
    .state_dropped (state_dropped)
  );

  rtc_state_decoder #(
    .BLOCK_PIXELS (L)
  ) u_decoder (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (1'b0),
    .in_valid       (decode_valid),
    .in_tag         (decode_tag),
    .block_y0       (block_y0),
    .block_y1       (block_y1),
    .anchor_next_y0 (anchor_next_y0),
    .anchor_next_y1 (anchor_next_y1),
    .k0             (k0),
    .x1_mode        (x1_mode),
    .out_valid      (decoded_valid),
    .out_tag        (decoded_tag),
    .state_00       (state_00),
    .state_10       (state_10),
    .state_01       (state_01),
    .state_11       (state_11)
  );

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Frame under test
  // ==========================================================================

  frame_kind_t kind;
  int          width;
  int          height;
  logic [23:0] pixels  [MAX_HEIGHT][MAX_WIDTH];
  logic [23:0] rebuilt [MAX_HEIGHT][MAX_WIDTH];
  logic [7:0]  stream  [MAX_HEIGHT*MAX_WIDTH];
  longint      pixel_sent [MAX_HEIGHT*MAX_WIDTH];
  logic [7:0]  memory [logic [31:0]];

  longint cycle = 0;
  int     errors = 0;
  int     seed = 1;
  int     beats_seen = 0;
  int     beats_taken = 0;
  int     drop_at = -1;
  bit     dropped = 1'b0;
  bit     drop_pulse_due = 1'b0;
  bit     quiet = 1'b0;
  int     frames_checked = 0;
  int     pixels_decoded = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic int random_value(int style, int previous);
    int value;
    case (style)
      0: value = $urandom_range(255);
      1: value = previous + $urandom_range(6) - 3;
      2: value = ($urandom_range(1) == 1) ? 255 : 0;
      3: value = previous;
      4: value = ($urandom_range(1) == 1) ? 255 - $urandom_range(12) : $urandom_range(12);
      default: value = previous + $urandom_range(80) - 40;
    endcase
    if (value < 0) begin
      value = 0;
    end
    if (value > 255) begin
      value = 255;
    end
    return value;
  endfunction

  task automatic make_frame();
    int previous[3];
    int byte_index;
    width  = 32 * $urandom_range(1, MAX_WIDTH / 32);
    height = $urandom_range(3, MAX_HEIGHT);
    for (int y = 0; y < height; y++) begin
      for (int colour = 0; colour < 3; colour++) begin
        previous[colour] = $urandom_range(255);
      end
      for (int start = 0; start < width; start += L) begin
        int style;
        style = $urandom_range(5);
        for (int x = start; x < start + L; x++) begin
          for (int colour = 0; colour < 3; colour++) begin
            previous[colour] = random_value(style, previous[colour]);
            pixels[y][x][8*colour +: 8] = 8'(previous[colour]);
          end
        end
      end
    end

    byte_index = 0;
    for (int y = 0; y < height; y++) begin
      logic [23:0] row[MAX_WIDTH];
      logic [23:0] rebuilt_row[MAX_WIDTH];
      row = pixels[y];
      for (int start = 0; start < width; start += L) begin
        block_t bits;
        bits = encode_block(row, start, rebuilt_row);
        for (int index = 0; index < L; index++) begin
          stream[byte_index] = bits[8*index +: 8];
          byte_index++;
        end
      end
      rebuilt[y] = rebuilt_row;
    end
  endtask

  // ==========================================================================
  // Beat monitor
  // ==========================================================================

  // A beat is due once the block that holds its last byte is complete
  function automatic int last_pixel(int beat);
    int last;
    last = 16 * beat + 15;
    if (L > 16) begin
      last = (16 * beat / L) * L + L - 1;
    end
    return last;
  endfunction

  always @(negedge clk) begin
    if (kind == DROP && beat_valid && beats_seen >= drop_at) begin
      wbuf_full = 1'b1;
    end else if (beat_valid) begin
      wbuf_full = 1'b0;
    end else begin
      wbuf_full = 1'($urandom_range(1));
    end

    if (state_dropped != drop_pulse_due) begin
      fail($sformatf("state_dropped is %0d", state_dropped));
    end
    drop_pulse_due = 1'b0;

    if (beat_valid) begin
      logic [31:0]  address;
      logic [127:0] data;
      address = {write_base, 4'b0000} + 32'(16 * beats_seen);
      for (int index = 0; index < 16; index++) begin
        data[8*index +: 8] = stream[16*beats_seen + index];
      end
      if (quiet || dropped || kind == DISABLED) begin
        fail("beat where none may come");
      end else if (beats_seen >= width * height / 16) begin
        fail("more beats than the frame holds");
      end else begin
        if (beat_addr !== address) begin
          fail($sformatf("beat %0d at %h, expected %h", beats_seen, beat_addr, address));
        end
        if (beat_data !== data) begin
          fail($sformatf("beat %0d data %h, expected %h", beats_seen, beat_data, data));
        end
        if (cycle > pixel_sent[last_pixel(beats_seen)] + BEAT_LATENCY) begin
          fail($sformatf("beat %0d came %0d cycles after its last pixel", beats_seen,
                         cycle - pixel_sent[last_pixel(beats_seen)]));
        end
        if (wbuf_full) begin
          dropped        = 1'b1;
          drop_pulse_due = 1'b1;
        end else begin
          for (int index = 0; index < 16; index++) begin
            memory[beat_addr + 32'(index)] = beat_data[8*index +: 8];
          end
          beats_taken++;
        end
      end
      beats_seen++;
    end
  end

  // ==========================================================================
  // Round trip through the decoder
  // ==========================================================================

  typedef struct {
    longint      due;
    logic [23:0] state_00;
    logic [23:0] state_10;
    logic [23:0] state_01;
    logic [23:0] state_11;
  } decoded_t;

  decoded_t decoded_expected[$];

  always @(negedge clk) begin
    if (decoded_expected.size() > 0 && decoded_expected[0].due == cycle) begin
      decoded_t item;
      item = decoded_expected.pop_front();
      if (!decoded_valid) begin
        fail("decoder out_valid low where a pixel was due");
      end else if (state_00 !== item.state_00 || state_10 !== item.state_10 ||
                   state_01 !== item.state_01 || state_11 !== item.state_11) begin
        fail($sformatf("decoded %h %h %h %h, encoder rebuilt %h %h %h %h",
                       state_00, state_10, state_01, state_11,
                       item.state_00, item.state_10, item.state_01, item.state_11));
      end
      pixels_decoded++;
    end else if (decoded_valid) begin
      fail("decoder out_valid high with no pixel due");
    end
  end

  function automatic block_t read_block(int x, int y);
    block_t      bits;
    logic [31:0] address;
    address = {write_base, 4'b0000} + 32'(y * width + (x / L) * L);
    for (int index = 0; index < L; index++) begin
      if (!memory.exists(address + 32'(index))) begin
        fail($sformatf("state byte %h never written", address + 32'(index)));
        bits[8*index +: 8] = 'x;
      end else begin
        bits[8*index +: 8] = memory[address + 32'(index)];
      end
    end
    return bits;
  endfunction

  task automatic decode_frame();
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        decoded_t item;
        block_t   next0;
        block_t   next1;
        int       x1;
        int       y1;
        int       mode;
        @(negedge clk);
        x1   = (x + 1 < width) ? x + 1 : x;
        y1   = (y + 1 < height) ? y + 1 : y;
        mode = (x1 == x) ? 0 : (x1 % L == 0) ? 2 : 1;
        decode_valid = 1'b1;
        decode_tag   = pixel_tag_t'({$urandom(), $urandom(), $urandom()});
        block_y0     = read_block(x, y);
        block_y1     = read_block(x, y1);
        next0        = (mode == 2) ? read_block(x1, y) : '0;
        next1        = (mode == 2) ? read_block(x1, y1) : '0;
        anchor_next_y0 = next0[23:0];
        anchor_next_y1 = next1[23:0];
        k0           = INDEX_BITS'(x % L);
        x1_mode      = 2'(mode);
        item.due      = cycle + DECODER_LATENCY;
        item.state_00 = rebuilt[y][x];
        item.state_10 = rebuilt[y][x1];
        item.state_01 = rebuilt[y1][x];
        item.state_11 = rebuilt[y1][x1];
        decoded_expected.push_back(item);
      end
    end
    @(negedge clk);
    decode_valid = 1'b0;
    repeat (DECODER_LATENCY + 1) @(negedge clk);
  endtask

  // ==========================================================================
  // Frames
  // ==========================================================================

  always @(posedge clk) begin
    cycle++;
  end

  task automatic run_frame(int number);
    int reset_at;
    int cut_at;
    int complete;
    int sent;

    make_frame();
    case (number)
      2:       kind = DISABLED;
      5:       kind = DROP;
      8:       kind = RESET;
      11:      kind = DROP;
      3, 12:   kind = CUT;
      default: kind = NORMAL;
    endcase
    drop_at  = $urandom_range(width * height / 16 - 1);
    reset_at = $urandom_range(width * height - 1);
    cut_at   = $urandom_range(1, width * height - 2);

    @(negedge clk);
    write_base     = 28'($urandom());
    write_enable   = kind != DISABLED;
    frame_start    = 1'b1;
    beats_seen     = 0;
    beats_taken    = 0;
    dropped        = 1'b0;
    quiet          = 1'b0;
    memory.delete();
    @(negedge clk);
    frame_start = 1'b0;

    sent     = 0;
    complete = 0;
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < width; x++) begin
        // Full rate on some lines, bubbles on others
        if (y % 2 == 1) begin
          repeat ($urandom_range(3) / 2) begin
            in_valid = 1'b0;
            @(negedge clk);
          end
        end
        if (kind == RESET && sent == reset_at) begin
          // A beat may still show in the cycle the reset arrives
          in_valid = 1'b0;
          rst_n    = 1'b0;
          @(negedge clk);
          quiet = 1'b1;
          repeat (2) @(negedge clk);
          rst_n = 1'b1;
          @(negedge clk);
          return;
        end
        if (kind == CUT && sent == cut_at) begin
          // The frame ends here, most often inside a block. Every beat whose
          // pixels all came is written, and the partial block must not
          // reach the next frame.
          in_valid = 1'b0;
          repeat (BEAT_LATENCY + 4 + $urandom_range(20)) @(negedge clk);
          while (last_pixel(complete) < sent) begin
            complete++;
          end
          if (beats_taken != complete) begin
            fail($sformatf("frame %0d cut after %0d pixels: %0d beats of %0d", number, sent, beats_taken,
                           complete));
          end
          frames_checked++;
          return;
        end
        in_valid       = 1'b1;
        in_tag         = pixel_tag_t'({$urandom(), $urandom(), $urandom()});
        in_tag.x       = 11'(x);
        in_tag.y       = 11'(y);
        in_tag.sof     = x == 0 && y == 0;
        in_tag.eol     = x == width - 1;
        in_tag.eof     = x == width - 1 && y == height - 1;
        next_state     = pixels[y][x];
        pixel_sent[y * width + x] = cycle;
        sent++;
        @(negedge clk);
      end
    end
    in_valid = 1'b0;
    repeat (BEAT_LATENCY + 4) @(negedge clk);

    case (kind)
      NORMAL: begin
        if (beats_taken != width * height / 16) begin
          fail($sformatf("frame %0d: %0d beats of %0d", number, beats_taken, width * height / 16));
        end
        decode_frame();
      end
      DROP: begin
        if (!dropped || beats_taken != drop_at) begin
          fail($sformatf("frame %0d: %0d beats before the drop at %0d", number, beats_taken, drop_at));
        end
      end
      DISABLED: begin
        if (beats_seen != 0) begin
          fail("beats from a frame that writes no state");
        end
      end
      default: ;
    endcase
    frames_checked++;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int frame = 0; frame < FRAMES; frame++) begin
      run_frame(frame);
    end

    if (clamp_hits == 0) begin
      fail("no reconstruction reached a clamp");
    end
    $display("encoder L=%0d: %0d frames checked, %0d pixels decoded, %0d clamps, %0d errors",
             L, frames_checked, pixels_decoded, clamp_hits, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
