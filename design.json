{
  "top": "uacr",
  "files": [
    "rtl/uacr_pkg.sv",
    "rtl/uacr.sv",
    "rtl/uacr_combiner.sv",
    "rtl/uacr_delay_line.sv",
    "rtl/uacr_farrow.sv",
    "rtl/uacr_fill.sv",
    "rtl/uacr_lane.sv",
    "rtl/uacr_loader.sv",
    "rtl/uacr_regfile.sv",
    "rtl/uacr_ring_node.sv",
    "rtl/uacr_sequencer.sv",
    "rtl/uacr_tracker.sv",
    "rtl/uacr_writer.sv",
    "rtl/tech/ihp/uacr_bank_ram.sv",
    "rtl/tech/ihp/uacr_clock_gate.sv",
    "rtl/tech/ihp/uacr_gain_ram.sv",
    "rtl/tech/ihp/uacr_history_ram.sv",
    "rtl/tech/ihp/uacr_reset_sync.sv",
    "rtl/tech/ihp/uacr_sync.sv",
    "rtl/tech/ihp/uacr_tracker_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.891,
      "target_ns": 7.891
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "uacr_tb",
    "files": [
      "tb/uacr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_ring",
      "+test=core_reset",
      "+test=flow",
      "+test=tracker",
      "+test=frames",
      "+test=regmap",
      "+test=core_reset +test_mode",
      "+test=commit_reset",
      "+test=loader",
      "+test=slot_rule"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/uacr_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/uacr.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
