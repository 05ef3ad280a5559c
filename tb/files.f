// ----------------------------------------------------------------------------
// files.f  Testbench sources in compile order
// ----------------------------------------------------------------------------
// Paths are relative to this folder (read with -F).

tb_pkg.sv
tb_clock.sv
tb_ring_master.sv
tb_axi_memory.sv
tb_video.sv
tb_whewellite.sv
