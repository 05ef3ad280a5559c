// ----------------------------------------------------------------------------
// tb_pkg.sv  Testbench types, register map and helpers
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package tb_pkg;

  // ==========================================================================
  // Case sizes
  // ==========================================================================

  localparam int MAX_FRAMES = 96;
  localparam int MAX_PAIRS  = 2048;
  localparam int MAX_BEATS  = 256;
  localparam int TABLE_WORDS = 768;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam int REG_ID           = 16'h0000;
  localparam int REG_VERSION      = 16'h0001;
  localparam int REG_STATUS       = 16'h0002;
  localparam int REG_BUSY         = 16'h0003;
  localparam int REG_COMMIT       = 16'h0004;
  localparam int REG_CONTROL      = 16'h0010;
  localparam int REG_OUT_DELAY    = 16'h0011;
  localparam int REG_WIDTH        = 16'h0012;
  localparam int REG_HEIGHT       = 16'h0014;
  localparam int REG_BLOCK        = 16'h0016;
  localparam int REG_U0           = 16'h0018;
  localparam int REG_V0           = 16'h001C;
  localparam int REG_A            = 16'h0020;
  localparam int REG_B            = 16'h0024;
  localparam int REG_C            = 16'h0028;
  localparam int REG_D            = 16'h002C;
  localparam int REG_SCHED_BASE   = 16'h0030;
  localparam int REG_SCHED_SLOPE  = 16'h0032;
  localparam int REG_STATE_BASE0  = 16'h0040;
  localparam int REG_STATE_BASE1  = 16'h0044;
  localparam int REG_TABLE_SELECT = 16'h0100;
  localparam int REG_TABLE_ADDR   = 16'h0101;
  localparam int REG_TABLE_DATA   = 16'h0110;

  // STATUS bits
  localparam int ST_AXI_READ_ERROR   = 0;
  localparam int ST_AXI_WRITE_ERROR  = 1;
  localparam int ST_STATE_DROPPED    = 2;
  localparam int ST_INGRESS_OVERFLOW = 3;
  localparam int ST_EGRESS_UNDERFLOW = 4;
  localparam int ST_SYNC_ERROR       = 5;
  localparam int ST_TABLE_OVERRUN    = 6;
  localparam int ST_RING_ERROR       = 7;

  // Ring command byte
  localparam byte CMD_WRITE = 8'h01;
  localparam byte CMD_READ  = 8'h02;
  localparam byte CMD_DONE  = 8'h80;

  // Bits that a register byte holds; zero for COMMIT and for an address with no register
  function automatic byte field_mask(int address);
    case (address)
      REG_ID, REG_VERSION:                      return 8'hFF;
      REG_STATUS:                               return 8'hFF;
      REG_BUSY:                                 return 8'h03;
      REG_CONTROL:                              return 8'h03;
      REG_OUT_DELAY:                            return 8'h7F;
      REG_WIDTH, REG_HEIGHT:                    return 8'hFF;
      REG_WIDTH + 1, REG_HEIGHT + 1:            return 8'h0F;
      REG_BLOCK:                                return 8'hFF;
      REG_U0, REG_U0 + 1, REG_U0 + 2:           return 8'hFF;
      REG_V0, REG_V0 + 1, REG_V0 + 2:           return 8'hFF;
      REG_U0 + 3, REG_V0 + 3:                   return 8'h0F;
      REG_A, REG_A + 1, REG_B, REG_B + 1:       return 8'hFF;
      REG_C, REG_C + 1, REG_D, REG_D + 1:       return 8'hFF;
      REG_A + 2, REG_B + 2, REG_C + 2, REG_D + 2: return 8'h0F;
      REG_SCHED_BASE:                           return 8'hFF;
      REG_SCHED_SLOPE, REG_SCHED_SLOPE + 1:     return 8'hFF;
      REG_STATE_BASE0, REG_STATE_BASE1:         return 8'hF0;
      REG_STATE_BASE0 + 1, REG_STATE_BASE0 + 2, REG_STATE_BASE0 + 3: return 8'hFF;
      REG_STATE_BASE1 + 1, REG_STATE_BASE1 + 2, REG_STATE_BASE1 + 3: return 8'hFF;
      REG_TABLE_SELECT:                         return 8'h03;
      REG_TABLE_ADDR:                           return 8'hFF;
      default: begin
        if (address >= REG_TABLE_DATA && address <= REG_TABLE_DATA + 15) return 8'hFF;
        return 8'h00;
      end
    endcase
  endfunction

  function automatic bit is_register(int address);
    return address == REG_COMMIT || field_mask(address) != 8'h00;
  endfunction

  function automatic bit is_read_only(int address);
    return address == REG_ID || address == REG_VERSION || address == REG_BUSY || address == REG_BLOCK;
  endfunction

  // Plain read-write bytes whose value the ring model can predict
  function automatic bit is_storage(int address);
    return is_register(address) && !is_read_only(address) && address != REG_STATUS && address != REG_COMMIT;
  endfunction

  function automatic byte reset_value(int address, int block_pixels);
    case (address)
      REG_ID:               return 8'h57;
      REG_VERSION:          return 8'h01;
      REG_OUT_DELAY:        return 8'd64;
      REG_WIDTH + 1:        return 8'h08;
      REG_HEIGHT + 1:       return 8'h08;
      REG_BLOCK:            return byte'(block_pixels);
      REG_A + 1, REG_D + 1: return 8'h40;
      REG_STATE_BASE1 + 2:  return 8'h40;
      default:              return 8'h00;
    endcase
  endfunction

  // ==========================================================================
  // Frame configuration
  // ==========================================================================

  typedef struct {
    int enable;
    int refresh_90;
    int out_delay;
    int width;
    int height;
    int u0;
    int v0;
    int a;
    int b;
    int c;
    int d;
    int sched_base;
    int sched_slope;
    int state_base0;
    int state_base1;
  } frame_config_t;

  // Identity pose, register defaults apart from size and enable
  function automatic frame_config_t base_config(int width, int height, int out_delay);
    frame_config_t settings;
    settings.enable      = 1;
    settings.refresh_90  = 0;
    settings.out_delay   = out_delay;
    settings.width       = width;
    settings.height      = height;
    settings.u0          = 0;
    settings.v0          = 0;
    settings.a           = 'h04000;
    settings.b           = 0;
    settings.c           = 0;
    settings.d           = 'h04000;
    settings.sched_base  = 0;
    settings.sched_slope = 0;
    settings.state_base0 = 'h0000_0000;
    settings.state_base1 = 'h0040_0000;
    return settings;
  endfunction

  // Source timing of one frame, in pixel clocks
  typedef struct {
    int vsync_high;
    int lead_in;
    int line_gap;
    int tail;
    int lines;
  } frame_timing_t;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // xorshift32, so that every simulator draws the same sequence from a seed
  function automatic int unsigned xorshift(int unsigned value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

endpackage
