{
  "top": "lce",
  "files": [
    "rtl/lce_sync.sv",
    "rtl/lce_clock_gate.sv",
    "rtl/lce_sram_256x64.sv",
    "rtl/lce_sram_256x128.sv",
    "rtl/lce_reset_sync.sv",
    "rtl/lce_clk_div.sv",
    "rtl/lce_cfg_regs.sv",
    "rtl/lce_in_unpack.sv",
    "rtl/lce_latent_buf.sv",
    "rtl/lce_quant_lane.sv",
    "rtl/lce_cdf_lookup.sv",
    "rtl/lce_bit_cost.sv",
    "rtl/lce_range_coder.sv",
    "rtl/lce_rate_ctrl.sv",
    "rtl/lce_byte_packer.sv",
    "rtl/lce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lce_tb",
    "files": [
      "tb/lce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=extreme",
      "+test=short",
      "+test=lambda",
      "+test=tables",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_min +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=reset_min +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/lce_func.sdc",
      "flow/constraints/lce_shift.sdc"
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
