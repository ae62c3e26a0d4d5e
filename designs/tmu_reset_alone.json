{
  "top": "tmu",
  "files": [
    "rtl/tmu_pkg.sv",
    "rtl/tmu_front_pkg.sv",
    "rtl/droop_sensor.sv",
    "build/eco/reset_alone/rtl/tmu.sv",
    "rtl/tmu_accumulate.sv",
    "build/eco/reset_alone/rtl/tmu_alert.sv",
    "rtl/tmu_back.sv",
    "rtl/tmu_bank.sv",
    "rtl/tmu_clock_gate.sv",
    "rtl/tmu_expand.sv",
    "rtl/tmu_fill_port.sv",
    "rtl/tmu_front.sv",
    "rtl/tmu_gray_counter.sv",
    "rtl/tmu_intake.sv",
    "rtl/tmu_partial.sv",
    "rtl/tmu_pick.sv",
    "rtl/tmu_release.sv",
    "rtl/tmu_request_xbar.sv",
    "rtl/tmu_reset_sync.sv",
    "rtl/tmu_return_xbar.sv",
    "build/eco/reset_alone/rtl/tmu_ring_node.sv",
    "rtl/tmu_rob.sv",
    "rtl/tmu_rob_macro.sv",
    "rtl/tmu_slice.sv",
    "rtl/tmu_slice_port.sv",
    "rtl/tmu_slice_return.sv",
    "build/eco/reset_alone/rtl/tmu_sync2.sv",
    "rtl/tmu_weight.sv",
    "rtl/tmu_weight_product.sv",
    "rtl/tmu_window.sv",
    "rtl/tmu_write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tmu_tb",
    "files": [
      "tb/droop_stim_pkg.sv",
      "build/eco/reset_alone/tb/tmu_tb_pkg.sv",
      "build/eco/reset_alone/tb/tmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=alert",
      "+test=peak",
      "+test=interleave",
      "+test=bankpattern",
      "+test=fillorder",
      "+test=alias",
      "+test=hotspot",
      "+test=reset",
      "+test=ring",
      "+test=random"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tmu_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "droop_sensor",
    "tmu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tmu/config.mk",
    "sdc": [
      "flow/sdc/tmu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_warp_cycles",
    "claimed": 11.43
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Fast frame memory access method for H.264/AVC"
    ]
  }
}
