{
  "top": "xbar_tile",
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
    "rtl/xbar_reset_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.833, "target_ns": 0.833}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [],
  "bench": {
    "top": "xbar_tb",
    "files": [
      "rtl/xbar_fifo.sv",
      "rtl/xbar_axi_regs.sv",
      "rtl/xbar_load_engine.sv",
      "rtl/xbar_link_end.sv",
      "rtl/xbar_express_path.sv",
      "rtl/xbar_top.sv",
      "tb/xbar_tb.sv"
    ],
    "inc": [],
    "data": ["tb/vectors"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=random", "+test=ordering", "+test=slow_completion", "+test=mask_load", "+test=core_reset", "+test=axi_reset", "+test=registers", "+test=stray", "+test=skew", "+test=vectors"],
    "instance": "dut.g_tile[3].u_tile"
  },
  "spec": "doc/spec.rst",
  "model": "model/xbar_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile/config.mk", "sdc": ["constraints/tile_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
