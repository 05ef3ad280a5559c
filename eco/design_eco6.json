{
  "top": "whewellite_rtc",
  "files": [
    "build/whewellite_rtc_eco6/rtl/rtc_pkg.sv",
    "build/whewellite_rtc_eco6/rtl/rtc_sync.sv",
    "build/whewellite_rtc_eco6/rtl/rtc_clock_gate.sv",
    "build/whewellite_rtc_eco6/rtl/rtc_clock_mux.sv",
    "build/whewellite_rtc_eco6/rtl/rtc_balanced_clock_mux.sv",
    "build/whewellite_rtc_eco6/rtl/rtc_glitchfree_mux.sv",
    "build/whewellite_rtc_eco6/rtl/rtc_sram_64x64.sv",
    "build/whewellite_rtc_eco6/rtl/rtc_sram_256x128.sv",
    "build/whewellite_rtc_eco6/rtl/rtc_clocks.sv",
    "build/whewellite_rtc_eco6/rtl/rtc_async_fifo.sv",
    "build/whewellite_rtc_eco6/rtl/rtc_ring_node.sv",
    "build/whewellite_rtc_eco6/rtl/rtc_pixel_in.sv",
    "build/whewellite_rtc_eco6/rtl/rtc_pixel_out.sv",
    "build/whewellite_rtc_eco6/rtl/rtc_frame_control.sv",
    "build/whewellite_rtc_eco6/rtl/rtc_sampler.sv",
    "build/whewellite_rtc_eco6/rtl/rtc_state_fetcher.sv",
    "build/whewellite_rtc_eco6/rtl/rtc_state_window.sv",
    "build/whewellite_rtc_eco6/rtl/rtc_state_decoder.sv",
    "build/whewellite_rtc_eco6/rtl/rtc_state_blend.sv",
    "build/whewellite_rtc_eco6/rtl/rtc_tables.sv",
    "build/whewellite_rtc_eco6/rtl/rtc_interpolator.sv",
    "build/whewellite_rtc_eco6/rtl/rtc_encoder.sv",
    "build/whewellite_rtc_eco6/rtl/rtc_axi_master.sv",
    "build/whewellite_rtc_eco6/rtl/whewellite_rtc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pix_120",
      "period_ns": 3.367,
      "target_ns": 3.367
    },
    {
      "port": "pix_90",
      "period_ns": 4.4893,
      "target_ns": 4.4893
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_whewellite",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/tb_pkg.sv",
      "tb/tb_clock.sv",
      "tb/tb_ring_master.sv",
      "tb/tb_axi_memory.sv",
      "tb/tb_video.sv",
      "tb/tb_whewellite.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=switch",
      "+test=resets",
      "+test=reset_sweep +seed=1",
      "+test=ring",
      "+test=axi_ready",
      "+test=axi_latency",
      "+test=warp",
      "+test=fifo",
      "+test=throughput",
      "+test=write_stall",
      "+test=disabled"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rtc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func120.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
