{
  "top": "rob_slice",
  "files": [
    "rtl/rob_clock_gate.v",
    "rtl/rob_onehot_select.v",
    "rtl/rob_ring_bank.v",
    "rtl/rob_context.v",
    "rtl/rob_done_map.v",
    "rtl/rob_ring.v",
    "rtl/rob_scanner.v",
    "rtl/rob_formatter.v",
    "rtl/rob_notice.v",
    "rtl/rob_slice_in.v",
    "build/eco/src/rtl/rob_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rob_slice_tb",
    "files": [
      "tb/models/fakeram7_256x32.v",
      "tb/rob_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=directed",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rob_ref.sv",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rob_slice_func.sdc"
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
