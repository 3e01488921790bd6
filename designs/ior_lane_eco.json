{
  "top": "ior_lane",
  "files": [
    "build/eco/src/rtl/ior_clock_gate.sv",
    "build/eco/src/rtl/ior_clock_mux.sv",
    "build/eco/src/rtl/ior_lane.sv",
    "build/eco/src/rtl/ior_reg_bridge.sv",
    "build/eco/src/rtl/ior_reset_sync.sv",
    "build/eco/src/rtl/ior_sram_1p_512x64.sv",
    "build/eco/src/rtl/ior_sram_2p_256x32.sv",
    "build/eco/src/rtl/ior_sync.sv",
    "build/eco/src/rtl/lane_align.sv",
    "build/eco/src/rtl/lane_credit.sv",
    "build/eco/src/rtl/lane_decode.sv",
    "build/eco/src/rtl/lane_desc_queue.sv",
    "build/eco/src/rtl/lane_elastic.sv",
    "build/eco/src/rtl/lane_parse.sv",
    "build/eco/src/rtl/lane_payload.sv",
    "build/eco/src/rtl/lane_rx.sv",
    "build/eco/src/rtl/lane_rx_frame.sv",
    "build/eco/src/rtl/lane_time_sync.sv",
    "build/eco/src/rtl/ring_station.sv"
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
      "build/eco/src/rtl/ior_reset_sync_edge.sv",
      "build/eco/src/rtl/ior_sram_1p_256x64.sv",
      "build/eco/src/rtl/ior_top.sv",
      "build/eco/src/rtl/top_boundary.sv",
      "build/eco/src/rtl/top_drain.sv",
      "build/eco/src/rtl/top_epoch.sv",
      "build/eco/src/rtl/top_merge.sv",
      "build/eco/src/rtl/top_side.sv",
      "build/eco/src/rtl/top_time_count.sv",
      "build/eco/src/rtl/top_time_tap.sv",
      "build/eco/src/tb/ior_tb_pkg.sv",
      "build/eco/src/tb/ior_tb_adapter.sv",
      "build/eco/src/tb/ior_tb.sv"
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
