{
  "top": "warp_lane",
  "files": [
    "rtl/sram_256x64.v",
    "rtl/clock_gate.v",
    "rtl/lane_window.v",
    "rtl/lane_hfilter.v",
    "rtl/lane_vfilter.v",
    "rtl/warp_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "warp_tb",
    "files": [
      "rtl/sram_256x48.v",
      "rtl/sram_2p_256x32.v",
      "rtl/sync_bit.v",
      "rtl/reset_sync.v",
      "rtl/ahb_slave.v",
      "rtl/bridge_core.v",
      "rtl/core_regs.v",
      "rtl/grid_buffer.v",
      "rtl/sequencer.v",
      "rtl/pos_fifo.v",
      "rtl/spline_mac.v",
      "rtl/spline_set.v",
      "rtl/spline_window.v",
      "rtl/spline_eval.v",
      "rtl/tag_array.v",
      "rtl/tag_refcount.v",
      "rtl/tag_victim.v",
      "rtl/tag_window.v",
      "rtl/tag_queue.v",
      "rtl/tag_unit.v",
      "rtl/fill_queue.v",
      "rtl/fill_station.v",
      "rtl/delay_fifo.v",
      "rtl/footprint_axis.v",
      "rtl/footprint.v",
      "rtl/res_station.v",
      "rtl/output_fifo.v",
      "rtl/warp_top.v",
      "tb/ahb_master.sv",
      "tb/fs_model.sv",
      "tb/raster_gen.sv",
      "tb/scoreboard.sv",
      "tb/warp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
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
  "model": "model/warp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/warp_lane/config.mk",
    "sdc": [
      "constraints/warp_lane_func.sdc"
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