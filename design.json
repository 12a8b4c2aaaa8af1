{
  "top": "warp_top",
  "files": [
    "build/eco1/src/rtl/sram_256x48.v",
    "build/eco1/src/rtl/sram_2p_256x32.v",
    "build/eco1/src/rtl/sram_256x64.v",
    "build/eco1/src/rtl/clock_gate.v",
    "build/eco1/src/rtl/sync_bit.v",
    "build/eco1/src/rtl/reset_sync.v",
    "build/eco1/src/rtl/ahb_slave.v",
    "build/eco1/src/rtl/bridge_core.v",
    "build/eco1/src/rtl/core_regs.v",
    "build/eco1/src/rtl/grid_buffer.v",
    "build/eco1/src/rtl/sequencer.v",
    "build/eco1/src/rtl/pos_fifo.v",
    "build/eco1/src/rtl/spline_mac.v",
    "build/eco1/src/rtl/spline_set.v",
    "build/eco1/src/rtl/spline_window.v",
    "build/eco1/src/rtl/spline_eval.v",
    "build/eco1/src/rtl/tag_array.v",
    "build/eco1/src/rtl/tag_refcount.v",
    "build/eco1/src/rtl/tag_victim.v",
    "build/eco1/src/rtl/tag_window.v",
    "build/eco1/src/rtl/tag_queue.v",
    "build/eco1/src/rtl/tag_unit.v",
    "build/eco1/src/rtl/fill_queue.v",
    "build/eco1/src/rtl/fill_station.v",
    "build/eco1/src/rtl/delay_fifo.v",
    "build/eco1/src/rtl/footprint_axis.v",
    "build/eco1/src/rtl/footprint.v",
    "build/eco1/src/rtl/res_station.v",
    "build/eco1/src/rtl/output_fifo.v",
    "build/eco1/src/rtl/lane_window.v",
    "build/eco1/src/rtl/lane_hfilter.v",
    "build/eco1/src/rtl/lane_vfilter.v",
    "build/eco1/src/rtl/warp_lane.v",
    "build/eco1/src/rtl/warp_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "warp_tb",
    "files": [
      "build/eco1/src/tb/ahb_master.sv",
      "build/eco1/src/tb/fs_model.sv",
      "build/eco1/src/tb/raster_gen.sv",
      "build/eco1/src/tb/scoreboard.sv",
      "build/eco1/src/tb/warp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=identity",
      "+test=workload",
      "+test=random_warp",
      "+test=steep",
      "+test=backpressure",
      "+test=latency",
      "+test=swap",
      "+test=zoom",
      "+test=overrun",
      "+test=edges",
      "+test=resets +verilator+rand+reset+2",
      "+test=both_resets +verilator+rand+reset+2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/warp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "warp_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/warp_top/config.mk",
    "sdc": [
      "constraints/warp_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
