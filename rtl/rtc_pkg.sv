// ----------------------------------------------------------------------------
// rtc_pkg.sv  Shared types of the compensator
// ----------------------------------------------------------------------------

package rtc_pkg;

  // Committed configuration set
  typedef struct packed {
    logic        enable;
    logic        refresh_90;
    logic [6:0]  out_delay;
    logic [11:0] width;
    logic [11:0] height;
    logic [27:0] u0;
    logic [27:0] v0;
    logic [19:0] step_a;
    logic [19:0] step_b;
    logic [19:0] step_c;
    logic [19:0] step_d;
    logic [7:0]  sched_base;
    logic [15:0] sched_slope;
    logic [27:0] state_base0;
    logic [27:0] state_base1;
  } config_t;

  // Register reset values
  localparam config_t CONFIG_DEFAULT = '{
    enable:      1'b0,
    refresh_90:  1'b0,
    out_delay:   7'd64,
    width:       12'd2048,
    height:      12'd2048,
    u0:          28'd0,
    v0:          28'd0,
    step_a:      20'h04000,
    step_b:      20'h00000,
    step_c:      20'h00000,
    step_d:      20'h04000,
    sched_base:  8'd0,
    sched_slope: 16'd0,
    state_base0: 28'h0000000,
    state_base1: 28'h0040000
  };

  // Pixel travelling down the core pipeline
  typedef struct packed {
    logic        sof;
    logic        eol;
    logic        eof;
    logic [10:0] x;
    logic [10:0] y;
    logic [23:0] target;
    logic [3:0]  wx;
    logic [3:0]  wy;
    logic [7:0]  phase;
    logic        use_state;
    logic        enable;
  } pixel_tag_t;

  // FIFO word marks
  localparam int MARK_SOF     = 48;
  localparam int MARK_EOL     = 49;
  localparam int MARK_EOF     = 50;
  localparam int MARK_DAMAGED = 51;

endpackage
