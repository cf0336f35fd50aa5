{
  "top": "concentrator",
  "files": [
    "build/eco/src/rtl/common/okanagan_pkg.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/reset_sync.sv",
    "build/eco/src/rtl/common/sync_2ff.sv",
    "build/eco/src/rtl/lane/column_bank.sv",
    "build/eco/src/rtl/lane/column_sum.sv",
    "build/eco/src/rtl/lane/defect_counter.sv",
    "build/eco/src/rtl/lane/event_queue.sv",
    "build/eco/src/rtl/lane/fail_log.sv",
    "build/eco/src/rtl/lane/histogram.sv",
    "build/eco/src/rtl/lane/lane_control.sv",
    "build/eco/src/rtl/lane/lane_limits.sv",
    "build/eco/src/rtl/lane/lane_ports.sv",
    "build/eco/src/rtl/lane/saturating_counter.sv",
    "build/eco/src/rtl/lane/stats_lane.sv",
    "build/eco/src/rtl/top/bin_merge.sv",
    "build/eco/src/rtl/top/concentrator.sv",
    "build/eco/src/rtl/top/lane_deskew.sv",
    "build/eco/src/rtl/top/packet_parser.sv",
    "build/eco/src/rtl/top/pixel_crossbar.sv",
    "build/eco/src/rtl/top/raw10_unpack.sv",
    "build/eco/src/rtl/top/register_block.sv",
    "build/eco/src/rtl/top/reorder_buffer.sv",
    "build/eco/src/rtl/top/site_front_end.sv",
    "build/eco/src/rtl/top/step_path.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "rx_clk",
      "period_ns": 15.037,
      "target_ns": 15.037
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
    }
  ],
  "bench": {
    "top": "concentrator_tb",
    "files": [
      "build/eco/src/model/csi2_pkg.sv",
      "build/eco/src/model/okanagan_model_pkg.sv",
      "build/eco/src/tb/concentrator_if.sv",
      "build/eco/src/tb/bench_pkg.sv",
      "build/eco/src/tb/concentrator_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=one_site",
      "+test=multicast",
      "+test=link_errors",
      "+test=skew",
      "+test=overflow",
      "+test=sizes",
      "+test=registers",
      "+test=steps",
      "+test=resets",
      "+test=lane_stress"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/okanagan_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "stats_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/concentrator.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_site_mpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
