# ------------------------------------------------------------------------------
# settings.tcl  Flow settings by stage
# ------------------------------------------------------------------------------
# Plain variables only, so that every stage, the synthesis script and the
# floorplan check can source this file.

# ------------------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------------------
set design_top      whewellite_rtc
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set lib_dir         $platform_dir/lib/NLDM
set lef_dir         $platform_dir/lef

set sram_masters    {fakeram_256x128 fakeregfile_64x64}
set tech_lef        $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs       [lmap flavour {L R SL} { file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
set macro_lefs      [lmap master $sram_masters { file join $lef_dir $master.lef }]

# Constraints by mode; a speed grade's build names its own folder
set sdc_dir         constraints
if {[info exists ::env(SDC_DIR)] && $::env(SDC_DIR) ne ""} {
    set sdc_dir $::env(SDC_DIR)
}

# Liberty by corner. Registers come from the LVT library alone, so flops and
# clock gates stay LVT. The SRAM views are typical only and are read last.
foreach {corner tag} {slow SS typical TT fast FF} {
    set libs {}
    foreach flavour {LVT RVT SLVT} {
        lappend libs $lib_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
        lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib
    set lib_files($corner) [concat $libs [lmap master $sram_masters { file join $lib_dir $master.lib }]]
}

# Cells kept out of synthesis and repair. The smallest drive strengths crowd
# the pins of M1 and M2. Registers without a scan twin are barred so that the
# swap to SDFH and SDFL stays one to one.
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DHL* DLL*}

# Hold repair behind the tree may use the delay cells, which the pattern
# above bars. One of them stands for three to five buffers on a hold path.
# They are RVT, the slowest flavour.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Clock arc of the pixel mux's unused input, cut in synthesis: cell, from, to
set synth_unused_pixel_gate {u_clocks.u_pix_gfmux.u_gate1.u_icg CLK GCLK}

# Scan twins for the swap after the floorplan
set scan_twins {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
    DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
    DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
    DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}

# Timing modes, main mode first
set modes           {func120 func90 shift}
set flow_mode       func120

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The core is sized from the synthesized cell area, counting every register
# at the size of its scan twin, and grown by placed_cell_growth for taps,
# port buffers and repair (measured at placement).
set core_utilization    0.54
set core_aspect         1.5
set placed_cell_growth  1.05

# Outline frozen at RTL freeze (um): the sizing above gave 226.80 x 151.20
# for the frozen RTL at 53.9% placed utilization. Empty to size afresh.
set core_frozen_size    {226.80 151.20}
set core_margin         2.16
set site_name           asap7sc7p5t
set core_grid_x         0.432
set core_grid_y         2.16

# Macro row along the south edge, pairs facing across channels
set macro_channel       16.0
set macro_halo          1.08
set fifo_gap            2.16
set logic_band_min      45.0

# Taps
set tap_cell            TAPCELL_ASAP7_75t_L
set tap_distance        25
set physical_cells      {TAPCELL_ASAP7_75t_L}

# Pins by side, in bit order along each edge
set pin_layer_ns        M5
set pin_layer_ew        M4
set pins_north_west     {axi_ar* axi_r*}
set pins_north_east     {axi_aw* axi_w* axi_b*}
set pins_north_centre   {core_clk}
set pins_west           {pixin_*}
set pins_east           {pixout_*}
set pins_south          {fs_* ring_* rst_* scan_*}
set pins_south_centre   {pix_120 pix_90}

# Routing layers
set signal_layers       M2-M7
set macro_block_layers  {M1 M2 M3 M4}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Registers left off the chains: the glitch-free mux and the reset
# synchronizers, which all sit in the clock unit.
set scan_excluded       {u_clocks.*}
set scan_registers      {SDF[HL]x*}
set scan_chain_count    16

# Shift time follows the longest chain, so the 16 chains are shared out by
# register count: 13 core, 2 pixel, 1 ring (about 815, 490 and 845).
set scan_chains_core    13
set scan_chains_pixel   2
set scan_chains_ring    1
set scan_band_height    20.0

# Synchronizer stages, which a chain never separates from the stage after
set synchronizer_registers {*_sync.*stage_q*}

# Registers of one clock leaf are ordered in bands of this height (um)
set scan_leaf_band_height 4.32

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
# M1 and M2 rails, straps on M5 to M7 and the top's grid on M8 and M9, on
# which the block takes its supply. Each strap row: layer, width, pitch,
# offset (um).
set grid_rail_width     0.018
set grid_straps {
    M5  0.120   5.40   0.300
    M6  0.288   5.40   0.513
    M7  0.544  10.80   1.000
    M8  1.600  21.60   2.000
    M9  1.600  21.60   2.000
}
set grid_pin_layers     {M9}

# Macro grids: the 256 x 128 macros take the M5 strap row above; the FIFO
# macros take straps of their own (layer, width, pitch, offset).
set ram_masters         {fakeram_256x128}
set fifo_masters        {fakeregfile_64x64}
set fifo_grid_straps {
    M5  0.216   2.16   0.300
}

# Via rows between strap layers: V6 needs 45 nm between cuts, and the default
# arrays between M8 and M9 break the GDS's wire rules.
set grid_cut_pitch      {M6 0.080 M8 0.114}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density       0.60
set port_buffer_cell    BUFx4_ASAP7_75t_L
set setup_margin        0

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# Clock buffers are LVT, like the registers. The bound on skew leaves room
# for routing under the 80 ps limit and keeps port registers near the mean.
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_max_skew      40
set clock_wire_layer    M5
set clock_trunk_layers  M5-M6
# Clock path cells that keep the masters of the netlist through the tree
# and every repair after it
set clock_path_cells    {}
# Enable pins of those cells whose drivers get a master of their own after
# the tree, as pairs of pin and master
set clock_enable_masters {}
set pixel_mux           u_clocks.u_pix_gfmux
set clock_mux_cells     {u_clocks.u_*_tmux.u_select u_clocks.u_pix_gfmux.u_combine}

# The test muxes and the glitch-free mux sit together just north of the
# macro row, in the gap between the window and table banks
set clock_cluster_cells {u_clocks.u_*_tmux.* u_clocks.u_pix_gfmux.*}
set clock_cluster_rise  2.16

# The pixel and ring trees are delayed at their roots, in this order, to the
# step (ps, SS) past the latest mean arrival among core_clk and the trees
# before them, within the tolerance, so that scan shift meets hold between
# the domains.
set clock_delay_buffer  BUFx4_ASAP7_75t_L
set clock_roots {
    pix_120   u_clocks.u_pix_gfmux.u_combine/Y
    ring_clk  u_clocks.u_ring_tmux.u_select/Y
}
set clock_balance_step      40
set clock_balance_tolerance 10
set clock_delay_limit   16

# Roots that take at least this many delay buffers whatever the balance
set clock_delay_least   {}

# The cell that starts each domain's tree, for the hold repair record
set clock_domain_roots {
    core   u_clocks.u_core_tmux.u_select
    pixel  u_clocks.u_pix_gfmux.u_combine
    ring   u_clocks.u_ring_tmux.u_select
}

# Limits held by the clock report, in ps at SS
set clock_limits {
    core_clk  {skew 80  insertion 350}
    pixel     {skew 80  insertion 420}
    ring_clk  {skew 80}
}

# ------------------------------------------------------------------------------
# Timing repair after the tree
# ------------------------------------------------------------------------------
# Margins for the wires still to come and for sign-off's own extraction
# Ports whose own buffers hold repair leaves alone, so that it adds delay
# on the branches that miss and not on the buffer that all of them share
set hold_kept_ports     {}

# Input ports whose nets no repair may change, so that each keeps its own
# buffer as its only load
set kept_port_nets      {}

# Where set, the routed hold repair may not take setup below what routing
# left, nor below the routed setup margin
set route_hold_guard    0

# Where set, the last stage repairs setup up to the routed margin, and not
# only where it is missed
set route_setup_aim     0

set tree_setup_margin   15
set tree_hold_margin    5
set route_setup_margin  10
set route_hold_margin   4

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
set route_adjustment    0.25
set route_wns_floor     -20
# Each flavour's rows take its own fillers
set fill_cells {
    FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
set extraction_rules    $platform_dir/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
set view_modes          {func120 func90}
set view_corners        {slow SS typical TT fast FF}

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------
set check_utilization_tolerance 0.03
set check_aspect_tolerance      0.02
set check_chain_spread          0.10
set check_centre_tolerance      10.0
set check_slvt_share            0.35

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------
# A speed grade's build names settings files of its own, which override
# values above in their order.
if {[info exists ::env(GRADE_SETTINGS)]} {
    foreach settings_file $::env(GRADE_SETTINGS) {
        source $settings_file
    }
}
