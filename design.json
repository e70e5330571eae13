{
  "top": "granville_trq",
  "files": [
    "rtl/trq_clock_gate.sv",
    "rtl/trq_sync.sv",
    "rtl/trq_reset_sync.sv",
    "rtl/trq_sram_64x256.sv",
    "rtl/trq_quantizer.sv",
    "rtl/trq_rate_lookup.sv",
    "rtl/trq_trellis.sv",
    "rtl/trq_traceback.sv",
    "rtl/trq_engine.sv",
    "rtl/trq_input.sv",
    "rtl/trq_output.sv",
    "rtl/trq_rate_control.sv",
    "rtl/trq_regs.sv",
    "rtl/trq_apb_bridge.sv",
    "rtl/granville_trq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "granville_trq_tb",
    "files": [
      "tb/trq_ref_pkg.sv",
      "tb/granville_trq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=tables",
      "+test=errors",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=quarter",
      "+test=idle",
      "+test=replay",
      "+test=mix +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/trq_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/granville_trq.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_interval_cycles",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
