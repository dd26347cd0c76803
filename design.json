{
  "top": "pilotfish",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sample_in.sv",
    "rtl/code_gen.sv",
    "rtl/coarse_bank.sv",
    "rtl/scheduler.sv",
    "rtl/fine_lane.sv",
    "rtl/window_sum.sv",
    "rtl/period_proc.sv",
    "rtl/report_out.sv",
    "rtl/reg_file.sv",
    "rtl/ring_if.sv",
    "rtl/pilotfish.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.555,
      "target_ns": 5.555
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
    "top": "pilotfish_tb",
    "files": [
      "tb/pilotfish_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=tracking",
      "+test=idle",
      "+test=registers",
      "+test=lags",
      "+test=backpressure",
      "+test=gaps",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=coalesce_count",
      "+test=coalesce_timeout",
      "+test=coalesce_meet"
    ],
    "timescale": "1ns/100fs"
  },
  "spec": "doc/plan.rst",
  "model": "model/pilotfish.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "hypothesis_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
