{
  "top": "stats_lane",
  "files": [
    "rtl/common/okanagan_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/lane/column_bank.sv",
    "rtl/lane/column_sum.sv",
    "rtl/lane/defect_counter.sv",
    "rtl/lane/event_queue.sv",
    "rtl/lane/fail_log.sv",
    "rtl/lane/histogram.sv",
    "rtl/lane/lane_control.sv",
    "rtl/lane/lane_limits.sv",
    "rtl/lane/lane_ports.sv",
    "rtl/lane/saturating_counter.sv",
    "rtl/lane/stats_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "stats_lane_tb",
    "files": [
      "rtl/common/okanagan_pkg.sv",
      "model/csi2_pkg.sv",
      "model/okanagan_model_pkg.sv",
      "tb/lane/stats_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=histogram",
      "+test=control",
      "+test=arming",
      "+test=read_timing",
      "+test=read_gap"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/okanagan_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/stats_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
