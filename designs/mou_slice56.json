{
  "top": "mou_slice",
  "files": [
    "rtl/mou_pkg.sv",
    "rtl/mou_clock_gate.sv",
    "rtl/mou_sram_64x64.sv",
    "rtl/mou_ingress.sv",
    "rtl/mou_order_table.sv",
    "rtl/mou_request_queue.sv",
    "rtl/mou_return_buffer.sv",
    "rtl/mou_link_port.sv",
    "rtl/mou_slice.sv"
  ],
  "inc": [],
  "defines": {
    "MOU_OT_ENTRIES": "56"
  },
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mou_tb",
    "files": [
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
      "rtl/mou_top.sv",
      "tb/mou_ref_pkg.sv",
      "tb/mou_tb.sv"
    ],
    "inc": [
      "tb",
      "tests/cases"
    ],
    "instance": "dut.u_slice_0",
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
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mou_slice56.tcl",
    "sdc": [
      "constraints/mou_slice_func.sdc"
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
