{
  "top": "cse_top",
  "files": [
    "rtl/cse_pkg.sv",
    "rtl/cse_clock_gate.sv",
    "rtl/cse_reset_sync.sv",
    "rtl/cse_sram_256x128.sv",
    "rtl/cse_combine.sv",
    "rtl/cse_ingress.sv",
    "rtl/cse_context_table.sv",
    "rtl/cse_scheduler.sv",
    "rtl/cse_prefix_network.sv",
    "rtl/cse_downsweep.sv",
    "rtl/cse_egress.sv",
    "rtl/cse_parent_link.sv",
    "rtl/cse_bus_pipe.sv",
    "rtl/cse_axi_slave.sv",
    "rtl/cse_regs.sv",
    "rtl/cse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.94,
      "target_ns": 0.94
    },
    {
      "port": "axi_aclk",
      "period_ns": 1.88,
      "target_ns": 1.88
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cse_tb",
    "files": [
      "tb/cse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/scan_cases.mem"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=downsweep",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=credits+credit_loop",
      "+test=errors+same_cycle_drops",
      "+test=resets",
      "+test=reset_access+axi_reset_valids",
      "+test=bus+axi",
      "+test=cases",
      "+test=stored_burst+age_order",
      "+test=room_credits"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cse_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/cse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_scan_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
