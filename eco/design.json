{
  "top": "granville_trq",
  "files": [
    "build/granville_trq_eco/src/rtl/trq_clock_gate.sv",
    "build/granville_trq_eco/src/rtl/trq_sync.sv",
    "build/granville_trq_eco/src/rtl/trq_reset_sync.sv",
    "build/granville_trq_eco/src/rtl/trq_sram_64x256.sv",
    "build/granville_trq_eco/src/rtl/trq_quantizer.sv",
    "build/granville_trq_eco/src/rtl/trq_rate_lookup.sv",
    "build/granville_trq_eco/src/rtl/trq_trellis.sv",
    "build/granville_trq_eco/src/rtl/trq_traceback.sv",
    "build/granville_trq_eco/src/rtl/trq_engine.sv",
    "build/granville_trq_eco/src/rtl/trq_input.sv",
    "build/granville_trq_eco/src/rtl/trq_output.sv",
    "build/granville_trq_eco/src/rtl/trq_rate_control.sv",
    "build/granville_trq_eco/src/rtl/trq_regs.sv",
    "build/granville_trq_eco/src/rtl/trq_apb_bridge.sv",
    "build/granville_trq_eco/src/rtl/granville_trq.sv"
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
      "build/granville_trq_eco/src/tb/trq_ref_pkg.sv",
      "build/granville_trq_eco/src/tb/granville_trq_tb.sv"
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
  "model": "build/granville_trq_eco/src/model/trq_model.py",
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
