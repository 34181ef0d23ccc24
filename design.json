{
  "top": "baryte_chip",
  "files": [
    "rtl/baryte_sync.sv",
    "rtl/baryte_reset_sync.sv",
    "rtl/baryte_clock_gate.sv",
    "rtl/baryte_bist_local.sv",
    "rtl/baryte_sram_rate.sv",
    "rtl/baryte_sram_queue.sv",
    "rtl/baryte_input.sv",
    "rtl/baryte_rate_monitor.sv",
    "rtl/baryte_lane_queue.sv",
    "rtl/baryte_lane_head.sv",
    "rtl/baryte_merge.sv",
    "rtl/baryte_packer.sv",
    "rtl/baryte_reload_bound.sv",
    "rtl/baryte_ring.sv",
    "rtl/baryte_bist.sv",
    "rtl/baryte_core.sv",
    "rtl/baryte_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.3167,
      "target_ns": 8.3167
    },
    {
      "port": "xing_clk",
      "period_ns": 24.9501,
      "target_ns": 24.9501
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "baryte_tb",
    "files": [
      "tb/baryte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=bist",
      "+test=masked",
      "+test=burst",
      "+test=errors",
      "+test=ring",
      "+test=phase",
      "+test=horizons",
      "+test=reload_high",
      "+test=reload_low"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/baryte_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_crossing",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Control Flow Monitoring for a Time-Triggered Communication Controller"
    ]
  }
}
