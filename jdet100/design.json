{
  "top": "jdet",
  "files": [
    "build/jdet100/src/rtl/jdet_sync.sv",
    "build/jdet100/src/rtl/jdet_reset_sync.sv",
    "build/jdet100/src/rtl/jdet_clock_gate.sv",
    "build/jdet100/src/rtl/jdet_sram.sv",
    "build/jdet100/src/rtl/jdet_intake.sv",
    "build/jdet100/src/rtl/jdet_estimator.sv",
    "build/jdet100/src/rtl/jdet_tables.sv",
    "build/jdet100/src/rtl/jdet_lane.sv",
    "build/jdet100/src/rtl/jdet_acs.sv",
    "build/jdet100/src/rtl/jdet_traceback.sv",
    "build/jdet100/src/rtl/jdet_output.sv",
    "build/jdet100/src/rtl/jdet_ctrl.sv",
    "build/jdet100/src/rtl/jdet_ahb.sv",
    "build/jdet100/src/rtl/jdet.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jdet_tb",
    "files": [
      "build/jdet100/src/tb/jdet_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/reliability"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=mod16",
      "+test=mod32",
      "+test=framing",
      "+test=backpressure",
      "+test=bunched",
      "+test=bunched16",
      "+test=config",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=workload",
      "+test=drops",
      "+test=disable"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/jdet.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/jdet100/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
