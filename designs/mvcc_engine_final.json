{
  "top": "mvcc_engine",
  "files": [
    "build/final/rtl/mvcc_pkg.sv",
    "build/final/rtl/mvcc_sync.sv",
    "build/final/rtl/mvcc_clock_gate.sv",
    "build/final/rtl/mvcc_sram_256x128.sv",
    "build/final/rtl/mvcc_sram_256x64.sv",
    "build/final/rtl/mvcc_sram_256x256.sv",
    "build/final/rtl/mvcc_slice_queue.sv",
    "build/final/rtl/mvcc_slice_issue.sv",
    "build/final/rtl/mvcc_slice_sweep.sv",
    "build/final/rtl/mvcc_way_bank.sv",
    "build/final/rtl/mvcc_version_select.sv",
    "build/final/rtl/mvcc_slice_update.sv",
    "build/final/rtl/mvcc_slice.sv",
    "build/final/rtl/mvcc_hash.sv",
    "build/final/rtl/mvcc_lane_ingress.sv",
    "build/final/rtl/mvcc_req_xbar.sv",
    "build/final/rtl/mvcc_commit_ingress.sv",
    "build/final/rtl/mvcc_status_table.sv",
    "build/final/rtl/mvcc_rsp_gather.sv",
    "build/final/rtl/mvcc_axi_regs.sv",
    "build/final/rtl/mvcc_clock_reset.sv",
    "build/final/rtl/mvcc_engine.sv"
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
      "build/final/tb/mvcc_ref_model.sv",
      "build/final/tb/mvcc_tb.sv"
    ],
    "inc": [
      "build/final/tb"
    ],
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
      "+test=sweep_rule,sweep_floor,sweep_watermark,sweep_commit",
      "+test=sweep_hazard,sweep_reset,sweep_hint,sweep_latency,sweep_first_watermark,sweep_dr9"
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
