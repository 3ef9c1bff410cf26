{
  "top": "mvcc_slice",
  "files": [
    "rtl/mvcc_pkg.sv",
    "rtl/mvcc_clock_gate.sv",
    "rtl/mvcc_sram_256x128.sv",
    "rtl/mvcc_sram_256x64.sv",
    "rtl/mvcc_slice_queue.sv",
    "rtl/mvcc_slice_issue.sv",
    "rtl/mvcc_way_bank.sv",
    "rtl/mvcc_version_select.sv",
    "rtl/mvcc_slice_update.sv",
    "rtl/mvcc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mvcc_tb",
    "files": [
      "rtl/mvcc_sync.sv",
      "rtl/mvcc_sram_256x256.sv",
      "rtl/mvcc_hash.sv",
      "rtl/mvcc_lane_ingress.sv",
      "rtl/mvcc_req_xbar.sv",
      "rtl/mvcc_rsp_gather.sv",
      "rtl/mvcc_status_table.sv",
      "rtl/mvcc_commit_ingress.sv",
      "rtl/mvcc_axi_regs.sv",
      "rtl/mvcc_clock_reset.sv",
      "rtl/mvcc_engine.sv",
      "tb/mvcc_ref_model.sv",
      "tb/mvcc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.g_slice[0].u_slice",
    "plusargs": [
      "+test=workload",
      "+test=hazard",
      "+test=slots",
      "+test=reclaim",
      "+test=links",
      "+test=resets +seed=1",
      "+test=limits",
      "+test=axi",
      "+test=starve",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mvcc_slice/config.mk",
    "sdc": [
      "constraints/mvcc_slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/spec.rst",
      "doc/interface.rst"
    ]
  }
}
