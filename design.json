{
  "top": "l1_cluster",
  "files": [
    "rtl/l1_pkg.sv",
    "rtl/l1_clock_gate.sv",
    "rtl/l1_sram.sv",
    "rtl/l1_bank.sv",
    "rtl/l1_remap.sv",
    "rtl/l1_skid_buffer.sv",
    "rtl/l1_core_port.sv",
    "rtl/l1_rr_arbiter.sv",
    "rtl/l1_tile_xbar.sv",
    "rtl/l1_rsp_return.sv",
    "rtl/l1_remote_out.sv",
    "rtl/l1_remote_rsp_buffer.sv",
    "rtl/l1_rsp_merge.sv",
    "rtl/l1_tile.sv",
    "rtl/l1_sync.sv",
    "rtl/l1_apb_regs.sv",
    "rtl/l1_response_fifo.sv",
    "rtl/l1_cluster_xbar.sv",
    "rtl/l1_host_port.sv",
    "rtl/l1_reset_bypass.sv",
    "rtl/l1_reset_stage.sv",
    "rtl/l1_reset_sync.sv",
    "rtl/l1_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "l1_cluster_tb",
    "files": ["tb/l1_ref_model.sv", "tb/l1_cluster_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=remote",
      "+test=latency",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=subword",
      "+test=contention",
      "+test=mapping",
      "+test=pressure",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/l1_ref_model.sv",
  "macros": ["fakeram7_256x32", "l1_tile"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/l1_cluster.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
