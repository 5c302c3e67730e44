{
  "top": "xbar_top",
  "files": [
    "rtl/xbar_pkg.sv",
    "rtl/xbar_clock_gate.sv",
    "rtl/xbar_input_buffer.sv",
    "rtl/xbar_hash.sv",
    "rtl/xbar_order_table.sv",
    "rtl/xbar_inject.sv",
    "rtl/xbar_arbiter.sv",
    "rtl/xbar_switch.sv",
    "rtl/xbar_mask_chain.sv",
    "rtl/xbar_tile.sv",
    "rtl/xbar_reset_pipe.sv",
    "rtl/xbar_fifo.sv",
    "rtl/xbar_axi_regs.sv",
    "rtl/xbar_load_engine.sv",
    "rtl/xbar_link_end.sv",
    "rtl/xbar_express_path.sv",
    "rtl/xbar_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "aclk", "period_ns": 1.666, "target_ns": 1.666}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "xbar_tb",
    "files": ["tb/xbar_tb.sv"],
    "inc": [],
    "data": ["tb/vectors"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=random", "+test=ordering", "+test=slow_completion", "+test=mask_load", "+test=core_reset", "+test=axi_reset", "+test=registers", "+test=stray", "+test=skew", "+test=vectors"]
  },
  "spec": "doc/spec.rst",
  "model": "model/xbar_model.py",
  "macros": ["xbar_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/top_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
