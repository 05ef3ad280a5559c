// ----------------------------------------------------------------------------
// files.f  RTL sources in compile order
// ----------------------------------------------------------------------------
// Paths are relative to this folder (read with -F).

// Shared types
rtc_pkg.sv

// Wrappers
rtc_sync.sv
rtc_clock_gate.sv
rtc_clock_mux.sv
rtc_glitchfree_mux.sv
rtc_sram_64x64.sv
rtc_sram_256x128.sv

// Clocks and FIFOs
rtc_clocks.sv
rtc_async_fifo.sv

// Ring and pixel domains
rtc_ring_node.sv
rtc_pixel_in.sv
rtc_pixel_out.sv

// Core pipeline
rtc_frame_control.sv
rtc_sampler.sv
rtc_state_fetcher.sv
rtc_state_window.sv
rtc_state_decoder.sv
rtc_state_blend.sv
rtc_tables.sv
rtc_interpolator.sv
rtc_encoder.sv
rtc_axi_master.sv

// Top level
whewellite_rtc.sv
