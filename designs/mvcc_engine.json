{
  "top": "mvcc_engine",
  "files": [
    "rtl/mvcc_pkg.sv",
    "rtl/mvcc_sync.sv",
    "rtl/mvcc_clock_gate.sv",
    "rtl/mvcc_sram_256x128.sv",
    "rtl/mvcc_sram_256x64.sv",
    "rtl/mvcc_sram_256x256.sv",
    "rtl/mvcc_slice_queue.sv",
    "rtl/mvcc_slice_issue.sv",
    "rtl/mvcc_way_bank.sv",
    "rtl/mvcc_version_select.sv",
    "rtl/mvcc_slice_update.sv",
    "rtl/mvcc_slice.sv",
    "rtl/mvcc_hash.sv",
    "rtl/mvcc_lane_ingress.sv",
    "rtl/mvcc_req_xbar.sv",
    "rtl/mvcc_commit_ingress.sv",
    "rtl/mvcc_status_table.sv",
    "rtl/mvcc_rsp_gather.sv",
    "rtl/mvcc_axi_regs.sv",
    "rtl/mvcc_clock_reset.sv",
    "rtl/mvcc_engine.sv"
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
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mvcc_tb",
    "files": [
      "tb/mvcc_ref_model.sv",
      "tb/mvcc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
    "mvcc_slice",
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mvcc_engine/config.mk",
    "sdc": [
      "constraints/mvcc_engine.sdc"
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
