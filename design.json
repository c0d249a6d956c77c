{
  "top": "mou_top",
  "files": [
    "rtl/mou_pkg.sv",
    "rtl/mou_clock_gate.sv",
    "rtl/mou_sram_64x64.sv",
    "rtl/mou_ingress.sv",
    "rtl/mou_order_table.sv",
    "rtl/mou_request_queue.sv",
    "rtl/mou_return_buffer.sv",
    "rtl/mou_link_port.sv",
    "rtl/mou_slice.sv",
    "rtl/mou_sync2.sv",
    "rtl/mou_reset_sync.sv",
    "rtl/mou_lane_edge.sv",
    "rtl/mou_link_edge.sv",
    "rtl/mou_token_half.sv",
    "rtl/mou_token_pick.sv",
    "rtl/mou_token_merge.sv",
    "rtl/mou_time.sv",
    "rtl/mou_ahb_regs.sv",
    "rtl/mou_config_sync.sv",
    "rtl/mou_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "clk_fab",
      "period_ns": 2.857,
      "target_ns": 2.857
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mou_tb",
    "files": [
      "tb/mou_ref_pkg.sv",
      "tb/mou_tb.sv"
    ],
    "inc": [
      "tb",
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=cross_latency",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=reset_both",
      "+test=config_switch",
      "+test=errors",
      "+test=credit_starve",
      "+test=review_cases",
      "+test=stalls",
      "+test=random",
      "+test=case_regression"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mou_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": "model/fakeregfile_64x64.v",
      "lef": "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef",
      "lib": "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
    },
    {
      "name": "mou_slice",
      "hardened": true,
      "design": "designs/mou_slice.json"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mou_top.tcl",
    "sdc": [
      "constraints/mou_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_of_target",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
