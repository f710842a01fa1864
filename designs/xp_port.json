{
  "top": "xp_port",
  "files": [
    "rtl/xp_pkg.sv",
    "rtl/xp_sram.sv",
    "rtl/xp_input.sv",
    "rtl/xp_output.sv",
    "rtl/xp_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "xp_tb",
    "files": [
      "rtl/xp_pkg.sv",
      "rtl/xp_sync.sv",
      "rtl/xp_reset_sync.sv",
      "rtl/xp_sram.sv",
      "rtl/xp_input.sv",
      "rtl/xp_output.sv",
      "rtl/xp_port.sv",
      "rtl/xp_wrapper_cell.sv",
      "rtl/xp_vport.sv",
      "rtl/xp_crossbar.sv",
      "rtl/xp_arbiter.sv",
      "rtl/xp_allocator.sv",
      "rtl/xp_local.sv",
      "rtl/xp_apb_regs.sv",
      "rtl/xp_core_status.sv",
      "rtl/xp_cluster_regs.sv",
      "rtl/xp_top.sv",
      "tb/fakeregfile_64x64.sv",
      "tb/xp_ref_model.sv",
      "tb/xp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single_channel",
      "+test=local_port",
      "+test=backed_up_routes",
      "+test=contention",
      "+test=bad_headers",
      "+test=credit_limit",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=error_counts",
      "+test=die_flip",
      "+test=random +seed=1"
    ],
    "instance": "dut.u_port_n"
  },
  "spec": "doc/plan.rst",
  "model": "tb/xp_ref_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/xp_port.tcl",
    "sdc": [
      "constraints/xp_port_func.sdc"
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