{
  "top": "rob_top",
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
    "build/eco/src/rtl/rob_slice.v",
    "rtl/rob_sync.v",
    "rtl/rob_clock_ctrl.v",
    "rtl/rob_issue_steer.v",
    "rtl/rob_done_steer.v",
    "rtl/rob_cmpl_merge.v",
    "rtl/rob_notice_merge.v",
    "build/eco/src/rtl/rob_ring_node.v",
    "build/eco/src/rtl/rob_core_regs.v",
    "rtl/rob_regs.v",
    "rtl/rob_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "rob_tb",
    "files": [
      "tb/models/fakeram7_256x32.v",
      "build/eco/src/model/rob_ref.sv",
      "build/eco/src/tb/rob_bus.sv",
      "build/eco/src/tb/rob_env.sv",
      "build/eco/src/tb/rob_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=errors",
      "+test=ready",
      "+test=gaps",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=registers",
      "+test=wrap"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/rob_ref.sv",
  "macros": [
    "fakeram7_256x32",
    "rob_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rob_top_func.sdc"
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
