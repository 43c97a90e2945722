{
  "top": "cd_estimator",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_divider.sv",
    "rtl/reset_control.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/metal_revision.sv",
    "rtl/register_file.sv",
    "rtl/capture.sv",
    "rtl/search_sequencer.sv",
    "rtl/bank_address.sv",
    "rtl/butterfly_lane.sv",
    "rtl/cost_accumulator.sv",
    "rtl/transform.sv",
    "rtl/cd_estimator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.885,
      "target_ns": 0.885
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cd_estimator_tb",
    "files": [
      "tb/cd_estimator_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=four_blocks",
      "+test=midway",
      "+test=ends",
      "+test=samples +seed=1",
      "+test=samples +seed=2",
      "+test=reset_core",
      "+test=reset_bus",
      "+test=conflicts",
      "+test=twiddle",
      "+test=golden"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hypothesis_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
