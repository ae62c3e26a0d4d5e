{
  "top": "tmu_slice",
  "files": [
    "rtl/tmu_pkg.sv",
    "rtl/tmu_clock_gate.sv",
    "rtl/tmu_bank.sv",
    "rtl/tmu_fill_port.sv",
    "rtl/tmu_slice_port.sv",
    "rtl/tmu_weight_product.sv",
    "rtl/tmu_weight.sv",
    "rtl/tmu_partial.sv",
    "rtl/tmu_slice_return.sv",
    "rtl/tmu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tmu_slice_tb",
    "files": [
      "tb/tmu_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=traffic +seed=1",
      "+test=weights +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tmu_slice/config.mk",
    "sdc": [
      "flow/sdc/tmu_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}