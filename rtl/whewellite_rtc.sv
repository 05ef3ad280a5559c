// ----------------------------------------------------------------------------
// whewellite_rtc.sv  LCD response-time compensator, top level
// ----------------------------------------------------------------------------

module whewellite_rtc
  import rtc_pkg::*;
#(
  parameter int BLOCK_PIXELS = 16
) (
  input  logic         core_clk,
  input  logic         pix_120,
  input  logic         pix_90,
  input  logic         ring_clk,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_pix_n,
  input  logic         rst_ring_n,

  output logic [3:0]   axi_arid,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  output logic [3:0]   axi_awid,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,

  input  logic         pixin_de,
  input  logic [47:0]  pixin_data,
  output logic         pixout_de,
  output logic [47:0]  pixout_data,
  input  logic         fs_vsync_in,
  output logic         fs_vsync_out,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Clocks and resets
  logic                            core_clock;
  logic                            pixel_clock;
  logic                            ring_clock;
  logic                            core_rst_core_n;
  logic                            core_rst_pix_n;
  logic                            core_rst_ring_n;
  logic                            pix_rst_core_n;
  logic                            pix_rst_pix_n;
  logic                            pix_rst_ring_n;
  logic                            pix_rst_select_n;
  logic                            ring_rst_core_n;
  logic                            ring_rst_pix_n;
  logic                            ring_rst_ring_n;
  logic                            core_pipe_rst_n;
  logic                            pixel_pipe_rst_n;

  // Configuration and status crossings
  config_t                         commit_config;
  logic                            commit_req_toggle;
  logic                            commit_ack_toggle;
  config_t                         pix_config;
  logic                            config_load;
  logic                            frame_toggle;
  logic [2:0]                      pix_event_toggle;
  logic [2:0]                      core_event_toggle;
  logic [1:0]                      table_colour;
  logic [7:0]                      table_addr;
  logic [127:0]                    table_data;
  logic                            table_req_toggle;
  logic                            table_ack_toggle;

  // Pixel domain
  logic                            de_q;
  logic                            vsync_q;
  logic                            processed;
  logic                            output_busy;
  logic                            egress_underflow;
  logic                            ingress_write;
  logic [51:0]                     ingress_write_data;
  logic                            ingress_full;
  logic                            egress_read;
  logic [63:0]                     egress_read_data;
  logic                            egress_empty;

  // FIFO core sides
  logic                            ingress_read_req;
  logic [63:0]                     ingress_read_data;
  logic                            ingress_read_valid;
  logic                            ingress_empty;
  logic                            egress_write_req;
  logic [63:0]                     egress_write_data;
  logic [6:0]                      egress_free_count;

  // Frame
  logic                            frame_start;
  logic                            frame_ready;
  logic                            frame_reads;
  logic                            frame_enable;
  logic [11:0]                     frame_width;
  logic [11:0]                     frame_height;
  logic [27:0]                     frame_u0;
  logic [27:0]                     frame_v0;
  logic [19:0]                     frame_step_a;
  logic [19:0]                     frame_step_b;
  logic [19:0]                     frame_step_c;
  logic [19:0]                     frame_step_d;
  logic [7:0]                      frame_sched_base;
  logic [15:0]                     frame_sched_slope;
  logic [27:0]                     read_base;
  logic [27:0]                     write_base;

  // Sampler and window
  logic                            pix_valid;
  logic                            pix_ready;
  pixel_tag_t                      pix_tag;
  logic [27:0]                     mid_row0;
  logic                            mid_ready;
  logic                            samp_valid;
  logic                            samp_ready;
  pixel_tag_t                      samp_tag;
  logic [10:0]                     samp_x0;
  logic [1:0]                      samp_x1_mode;
  logic [10:0]                     samp_y0;
  logic [10:0]                     samp_y1;
  logic                            samp_single_row;
  logic [7:0]                      slot_valid;
  logic [7:0]                      slot_avail;
  logic [87:0]                     slot_row;
  logic                            line_done;

  // Fetcher
  logic                            alloc_valid;
  logic [10:0]                     alloc_row;
  logic                            release_valid;
  logic [7:0]                      release_mask;
  logic                            fill_valid;
  logic                            fill_ready;
  logic [2:0]                      fill_slot;
  logic [6:0]                      fill_word;
  logic                            fill_last;
  logic [127:0]                    fill_data;
  logic                            rd_req_valid;
  logic                            rd_req_ready;
  logic [27:0]                     rd_req_addr;
  logic [3:0]                      rd_req_len;
  logic                            rbeat_valid;
  logic                            rbeat_ready;
  logic [127:0]                    rbeat_data;

  // Decode, blend, tables and interpolation
  logic                            dec_valid;
  pixel_tag_t                      dec_tag;
  logic [8*BLOCK_PIXELS-1:0]       block_y0;
  logic [8*BLOCK_PIXELS-1:0]       block_y1;
  logic [23:0]                     anchor_next_y0;
  logic [23:0]                     anchor_next_y1;
  logic [$clog2(BLOCK_PIXELS)-1:0] k0;
  logic [1:0]                      x1_mode;
  logic                            decoded_valid;
  pixel_tag_t                      decoded_tag;
  logic [23:0]                     state_00;
  logic [23:0]                     state_10;
  logic [23:0]                     state_01;
  logic [23:0]                     state_11;
  logic                            blend_valid;
  pixel_tag_t                      blend_tag;
  logic [23:0]                     blend_state;
  logic                            table_valid;
  pixel_tag_t                      table_tag;
  logic [23:0]                     table_state;
  logic [127:0]                    word_blue;
  logic [127:0]                    word_green;
  logic [127:0]                    word_red;
  logic                            interp_valid;
  pixel_tag_t                      interp_tag;
  logic [23:0]                     drive;
  logic [23:0]                     next_state;

  // Encoder and AXI
  logic                            beat_valid;
  logic [31:0]                     beat_addr;
  logic [127:0]                    beat_data;
  logic                            wbuf_full;
  logic                            state_dropped;
  logic                            master_idle;
  logic                            read_error;
  logic                            write_done;
  logic                            write_error;
  logic [9:0]                      writes_open;

  // The chains are stitched in layout
  assign scan_out = 16'd0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  rtc_clocks u_clocks (
    .core_clk         (core_clk),
    .pix_120          (pix_120),
    .pix_90           (pix_90),
    .ring_clk         (ring_clk),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .refresh_90       (pix_config.refresh_90),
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

  // A core or pixel reset clears both pipelines and both FIFOs
  assign core_pipe_rst_n  = core_rst_core_n & core_rst_pix_n;
  assign pixel_pipe_rst_n = pix_rst_core_n & pix_rst_pix_n;

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  rtc_ring_node #(
    .BLOCK_PIXELS (BLOCK_PIXELS)
  ) u_ring (
    .clk               (ring_clock),
    .test_en           (scan_en),
    .rst_ring_n        (ring_rst_ring_n),
    .rst_pix_n         (ring_rst_pix_n),
    .rst_core_n        (ring_rst_core_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .commit_config     (commit_config),
    .commit_req_toggle (commit_req_toggle),
    .commit_ack_toggle (commit_ack_toggle),
    .table_colour      (table_colour),
    .table_addr        (table_addr),
    .table_data        (table_data),
    .table_req_toggle  (table_req_toggle),
    .table_ack_toggle  (table_ack_toggle),
    .core_event_toggle (core_event_toggle),
    .pix_event_toggle  (pix_event_toggle)
  );

  // ==========================================================================
  // Pixel domain
  // ==========================================================================

  rtc_pixel_in u_pixel_in (
    .clk               (pixel_clock),
    .test_en           (scan_en),
    .rst_pix_n         (pix_rst_pix_n),
    .rst_core_n        (pix_rst_core_n),
    .rst_ring_n        (pix_rst_ring_n),
    .rst_select_n      (pix_rst_select_n),
    .pixin_de          (pixin_de),
    .pixin_data        (pixin_data),
    .fs_vsync_in       (fs_vsync_in),
    .de_q              (de_q),
    .vsync_q           (vsync_q),
    .processed         (processed),
    .output_busy       (output_busy),
    .egress_underflow  (egress_underflow),
    .ingress_write     (ingress_write),
    .ingress_data      (ingress_write_data),
    .ingress_full      (ingress_full),
    .commit_config     (commit_config),
    .commit_req_toggle (commit_req_toggle),
    .commit_ack_toggle (commit_ack_toggle),
    .pix_config        (pix_config),
    .config_load       (config_load),
    .frame_toggle      (frame_toggle),
    .pix_event_toggle  (pix_event_toggle)
  );

  rtc_pixel_out u_pixel_out (
    .clk          (pixel_clock),
    .test_en      (scan_en),
    .rst_pix_n    (pix_rst_pix_n),
    .rst_core_n   (pix_rst_core_n),
    .out_delay    (pix_config.out_delay),
    .config_load  (config_load),
    .load_delay   (commit_config.out_delay),
    .de_q         (de_q),
    .vsync_q      (vsync_q),
    .processed    (processed),
    .output_busy  (output_busy),
    .underflow    (egress_underflow),
    .egress_read  (egress_read),
    .egress_data  (egress_read_data[47:0]),
    .egress_empty (egress_empty),
    .pixout_de    (pixout_de),
    .pixout_data  (pixout_data),
    .fs_vsync_out (fs_vsync_out)
  );

  // ==========================================================================
  // FIFOs
  // ==========================================================================

  rtc_async_fifo u_ingress (
    .test_en         (scan_en),
    .wclk            (pixel_clock),
    .wrst_n          (pixel_pipe_rst_n),
    .write_req       (ingress_write),
    .write_data      ({12'd0, ingress_write_data}),
    .full            (ingress_full),
    .free_count      (),
    .overflow        (),
    .rclk            (core_clock),
    .rrst_n          (core_pipe_rst_n),
    .read_req        (ingress_read_req),
    .read_data       (ingress_read_data),
    .read_valid      (ingress_read_valid),
    .empty           (ingress_empty),
    .available_count (),
    .underflow       ()
  );

  rtc_async_fifo u_egress (
    .test_en         (scan_en),
    .wclk            (core_clock),
    .wrst_n          (core_pipe_rst_n),
    .write_req       (egress_write_req),
    .write_data      (egress_write_data),
    .full            (),
    .free_count      (egress_free_count),
    .overflow        (),
    .rclk            (pixel_clock),
    .rrst_n          (pixel_pipe_rst_n),
    .read_req        (egress_read),
    .read_data       (egress_read_data),
    .read_valid      (),
    .empty           (egress_empty),
    .available_count (),
    .underflow       ()
  );

  // ==========================================================================
  // Core pipeline
  // ==========================================================================

  rtc_frame_control u_frame (
    .clk                (core_clock),
    .rst_n              (core_pipe_rst_n),
    .test_en            (scan_en),
    .pix_config         (pix_config),
    .frame_toggle       (frame_toggle),
    .frame_start        (frame_start),
    .frame_ready        (frame_ready),
    .frame_reads        (frame_reads),
    .frame_enable       (frame_enable),
    .frame_width        (frame_width),
    .frame_height       (frame_height),
    .frame_u0           (frame_u0),
    .frame_v0           (frame_v0),
    .frame_step_a       (frame_step_a),
    .frame_step_b       (frame_step_b),
    .frame_step_c       (frame_step_c),
    .frame_step_d       (frame_step_d),
    .frame_sched_base   (frame_sched_base),
    .frame_sched_slope  (frame_sched_slope),
    .read_base          (read_base),
    .write_base         (write_base),
    .ingress_read_req   (ingress_read_req),
    .ingress_read_data  (ingress_read_data),
    .ingress_read_valid (ingress_read_valid),
    .ingress_empty      (ingress_empty),
    .egress_write_req   (egress_write_req),
    .egress_write_data  (egress_write_data),
    .egress_free_count  (egress_free_count),
    .pix_valid          (pix_valid),
    .pix_ready          (pix_ready),
    .pix_tag            (pix_tag),
    .back_valid         (interp_valid),
    .back_tag           (interp_tag),
    .back_drive         (drive),
    .state_dropped      (state_dropped),
    .read_error         (read_error),
    .write_done         (write_done),
    .write_error        (write_error),
    .writes_open        (writes_open),
    .core_event_toggle  (core_event_toggle)
  );

  rtc_sampler #(
    .BLOCK_PIXELS (BLOCK_PIXELS)
  ) u_sampler (
    .clk             (core_clock),
    .rst_n           (core_pipe_rst_n),
    .test_en         (scan_en),
    .frame_start     (frame_start),
    .width           (frame_width),
    .height          (frame_height),
    .u0              (frame_u0),
    .v0              (frame_v0),
    .step_a          (frame_step_a),
    .step_b          (frame_step_b),
    .step_c          (frame_step_c),
    .step_d          (frame_step_d),
    .sched_base      (frame_sched_base),
    .sched_slope     (frame_sched_slope),
    .mid_row0        (mid_row0),
    .mid_ready       (mid_ready),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_tag         (pix_tag),
    .slot_valid      (slot_valid),
    .slot_avail      (slot_avail),
    .slot_row        (slot_row),
    .samp_valid      (samp_valid),
    .samp_ready      (samp_ready),
    .samp_tag        (samp_tag),
    .samp_x0         (samp_x0),
    .samp_x1_mode    (samp_x1_mode),
    .samp_y0         (samp_y0),
    .samp_y1         (samp_y1),
    .samp_single_row (samp_single_row)
  );

  // A state row is W/16 beats long
  rtc_state_fetcher u_fetcher (
    .clk           (core_clock),
    .rst_n         (core_pipe_rst_n),
    .test_en       (scan_en),
    .frame_start   (frame_start),
    .frame_ready   (frame_ready),
    .frame_reads   (frame_reads),
    .row_beats     (frame_width[11:4]),
    .height        (frame_height),
    .step_d        (frame_step_d),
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

  rtc_state_window #(
    .BLOCK_PIXELS (BLOCK_PIXELS)
  ) u_window (
    .clk             (core_clock),
    .rst_n           (core_pipe_rst_n),
    .test_en         (scan_en),
    .frame_start     (frame_start),
    .samp_valid      (samp_valid),
    .samp_ready      (samp_ready),
    .samp_tag        (samp_tag),
    .samp_x0         (samp_x0),
    .samp_x1_mode    (samp_x1_mode),
    .samp_y0         (samp_y0),
    .samp_y1         (samp_y1),
    .samp_single_row (samp_single_row),
    .alloc_valid     (alloc_valid),
    .alloc_row       (alloc_row),
    .release_valid   (release_valid),
    .release_mask    (release_mask),
    .slot_valid      (slot_valid),
    .slot_avail      (slot_avail),
    .slot_row        (slot_row),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_slot       (fill_slot),
    .fill_word       (fill_word),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .line_done       (line_done),
    .dec_valid       (dec_valid),
    .dec_tag         (dec_tag),
    .block_y0        (block_y0),
    .block_y1        (block_y1),
    .anchor_next_y0  (anchor_next_y0),
    .anchor_next_y1  (anchor_next_y1),
    .k0              (k0),
    .x1_mode         (x1_mode)
  );

  rtc_state_decoder #(
    .BLOCK_PIXELS (BLOCK_PIXELS)
  ) u_decoder (
    .clk            (core_clock),
    .rst_n          (core_pipe_rst_n),
    .test_en        (scan_en),
    .in_valid       (dec_valid),
    .in_tag         (dec_tag),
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

  rtc_state_blend u_blend (
    .clk       (core_clock),
    .rst_n     (core_pipe_rst_n),
    .test_en   (scan_en),
    .in_valid  (decoded_valid),
    .in_tag    (decoded_tag),
    .state_00  (state_00),
    .state_10  (state_10),
    .state_01  (state_01),
    .state_11  (state_11),
    .out_valid (blend_valid),
    .out_tag   (blend_tag),
    .state     (blend_state)
  );

  rtc_tables u_tables (
    .clk              (core_clock),
    .rst_n            (core_pipe_rst_n),
    .rst_ring_n_core  (core_rst_ring_n),
    .test_en          (scan_en),
    .in_valid         (blend_valid),
    .in_tag           (blend_tag),
    .state            (blend_state),
    .out_valid        (table_valid),
    .out_tag          (table_tag),
    .out_state        (table_state),
    .word_blue        (word_blue),
    .word_green       (word_green),
    .word_red         (word_red),
    .table_req_toggle (table_req_toggle),
    .table_colour     (table_colour),
    .table_addr       (table_addr),
    .table_data       (table_data),
    .table_ack_toggle (table_ack_toggle)
  );

  rtc_interpolator u_interp (
    .clk        (core_clock),
    .rst_n      (core_pipe_rst_n),
    .test_en    (scan_en),
    .in_valid   (table_valid),
    .in_tag     (table_tag),
    .state      (table_state),
    .word_blue  (word_blue),
    .word_green (word_green),
    .word_red   (word_red),
    .out_valid  (interp_valid),
    .out_tag    (interp_tag),
    .drive      (drive),
    .next_state (next_state)
  );

  rtc_encoder #(
    .BLOCK_PIXELS (BLOCK_PIXELS)
  ) u_encoder (
    .clk           (core_clock),
    .rst_n         (core_pipe_rst_n),
    .test_en       (scan_en),
    .in_valid      (interp_valid),
    .in_tag        (interp_tag),
    .next_state    (next_state),
    .write_enable  (frame_enable),
    .write_base    (write_base),
    .frame_start   (frame_start),
    .beat_valid    (beat_valid),
    .beat_addr     (beat_addr),
    .beat_data     (beat_data),
    .wbuf_full     (wbuf_full),
    .state_dropped (state_dropped)
  );

  // ==========================================================================
  // AXI master
  // ==========================================================================

  rtc_axi_master u_axi (
    .clk            (core_clock),
    .rst_axi_n      (core_rst_core_n),
    .pipeline_rst_n (core_pipe_rst_n),
    .test_en        (scan_en),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .rd_req_valid   (rd_req_valid),
    .rd_req_ready   (rd_req_ready),
    .rd_req_addr    (rd_req_addr),
    .rd_req_len     (rd_req_len),
    .rbeat_valid    (rbeat_valid),
    .rbeat_ready    (rbeat_ready),
    .rbeat_data     (rbeat_data),
    .beat_valid     (beat_valid),
    .beat_addr      (beat_addr),
    .beat_data      (beat_data),
    .wbuf_full      (wbuf_full),
    .idle           (master_idle),
    .read_error     (read_error),
    .write_done     (write_done),
    .write_error    (write_error),
    .writes_open    (writes_open)
  );

endmodule
