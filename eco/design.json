{
  "top": "baryte_chip",
  "files": [
    "build/eco/src/rtl/baryte_sync.sv",
    "build/eco/src/rtl/baryte_reset_sync.sv",
    "build/eco/src/rtl/baryte_clock_gate.sv",
    "build/eco/src/rtl/baryte_bist_local.sv",
    "build/eco/src/rtl/baryte_sram_rate.sv",
    "build/eco/src/rtl/baryte_sram_queue.sv",
    "build/eco/src/rtl/baryte_input.sv",
    "build/eco/src/rtl/baryte_rate_monitor.sv",
    "build/eco/src/rtl/baryte_lane_queue.sv",
    "build/eco/src/rtl/baryte_lane_head.sv",
    "build/eco/src/rtl/baryte_merge.sv",
    "build/eco/src/rtl/baryte_packer.sv",
    "build/eco/src/rtl/baryte_reload_bound.sv",
    "build/eco/src/rtl/baryte_ring.sv",
    "build/eco/src/rtl/baryte_bist.sv",
    "build/eco/src/rtl/baryte_core.sv",
    "build/eco/src/rtl/baryte_chip.sv"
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
      "build/eco/src/tb/baryte_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases/*"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=latency +cases=build/eco/src/tests/cases",
      "+test=resets +cases=build/eco/src/tests/cases",
      "+test=bist +cases=build/eco/src/tests/cases",
      "+test=masked +cases=build/eco/src/tests/cases",
      "+test=burst +cases=build/eco/src/tests/cases",
      "+test=errors +cases=build/eco/src/tests/cases",
      "+test=ring +cases=build/eco/src/tests/cases",
      "+test=phase +cases=build/eco/src/tests/cases",
      "+test=horizons +cases=build/eco/src/tests/cases",
      "+test=reload_high +cases=build/eco/src/tests/cases",
      "+test=reload_low +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/baryte_model.py",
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
