{
  "top": "cobia_xbar",
  "files": [
    "rtl/xbar_sync.v",
    "rtl/xbar_clock_gate.v",
    "rtl/xbar_sram_128x64.v",
    "rtl/xbar_ring_stop.v",
    "rtl/xbar_commit_link.v",
    "rtl/xbar_event_counters.v",
    "rtl/ingress_buffer.v",
    "rtl/ingress_rr_arbiter.v",
    "rtl/ingress_credit.v",
    "rtl/ingress_find_first.v",
    "rtl/ingress_decode.v",
    "rtl/ingress_pool.v",
    "rtl/ingress_request.v",
    "rtl/ingress_window.v",
    "rtl/ingress_port.v",
    "rtl/ingress_ring_node.v",
    "rtl/xbar_ingress.v",
    "rtl/switch_rr_arbiter.v",
    "rtl/switch_grant_arbiter.v",
    "rtl/switch_alloc.v",
    "rtl/switch_credit.v",
    "rtl/switch_crossbar.v",
    "rtl/switch_req_queue.v",
    "rtl/switch_ring_node.v",
    "rtl/xbar_switch.v",
    "rtl/top_ring_node.v",
    "rtl/cobia_xbar.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "cobia_xbar_tb",
    "files": [
      "tb/cobia_xbar_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "plusargs": [
      "+test=workload",
      "+test=permutation",
      "+test=uniform",
      "+test=isolation",
      "+test=latency",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=commit_traffic",
      "+test=pool_reset",
      "+test=drops",
      "+test=starvation",
      "+test=reset_cross"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xbar_model.py",
  "macros": [
    "fakeregfile_128x64",
    "xbar_ingress",
    "xbar_switch"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cobia_xbar/config.mk",
    "sdc": [
      "constraints/cobia_xbar.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
