{
  "top": "ior_lane",
  "files": [
    "rtl/ior_clock_gate.sv",
    "rtl/ior_clock_mux.sv",
    "rtl/ior_lane.sv",
    "rtl/ior_reg_bridge.sv",
    "rtl/ior_reset_sync.sv",
    "rtl/ior_sram_1p_512x64.sv",
    "rtl/ior_sram_2p_256x32.sv",
    "rtl/ior_sync.sv",
    "rtl/lane_align.sv",
    "rtl/lane_credit.sv",
    "rtl/lane_decode.sv",
    "rtl/lane_desc_queue.sv",
    "rtl/lane_elastic.sv",
    "rtl/lane_parse.sv",
    "rtl/lane_payload.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_rx_frame.sv",
    "rtl/lane_time_sync.sv",
    "rtl/ring_station.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "rx_clk",
      "period_ns": 9.997,
      "target_ns": 9.997
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ior_tb",
    "files": [
      "rtl/ior_reset_sync_edge.sv",
      "rtl/ior_sram_1p_256x64.sv",
      "rtl/ior_top.sv",
      "rtl/top_boundary.sv",
      "rtl/top_drain.sv",
      "rtl/top_epoch.sv",
      "rtl/top_merge.sv",
      "rtl/top_side.sv",
      "rtl/top_time_count.sv",
      "rtl/top_time_tap.sv",
      "tb/ior_tb_pkg.sv",
      "tb/ior_tb_adapter.sv",
      "tb/ior_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_ring",
      "+test=stalls",
      "+test=markers",
      "+test=errors",
      "+test=full",
      "+test=drain_single_lane",
      "+test=merge_order",
      "+test=offline_restart"
    ],
    "instance": "dut.u_lane0"
  },
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "spec": "doc/specification.rst",
  "model": "model/ior_model.py",
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ior_lane/config.mk",
    "sdc": [
      "constraints/ior_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}