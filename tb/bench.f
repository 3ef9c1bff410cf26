// ----------------------------------------------------------------------------
// bench.f  RTL, memory models and bench for the simulators
// ----------------------------------------------------------------------------
rtl/mvcc_pkg.sv
rtl/mvcc_sync.sv
rtl/mvcc_clock_gate.sv
rtl/mvcc_sram_256x128.sv
rtl/mvcc_sram_256x64.sv
rtl/mvcc_sram_256x256.sv
rtl/mvcc_hash.sv
rtl/mvcc_lane_ingress.sv
rtl/mvcc_req_xbar.sv
rtl/mvcc_rsp_gather.sv
rtl/mvcc_status_table.sv
rtl/mvcc_commit_ingress.sv
rtl/mvcc_axi_regs.sv
rtl/mvcc_clock_reset.sv
rtl/mvcc_slice_queue.sv
rtl/mvcc_slice_issue.sv
rtl/mvcc_way_bank.sv
rtl/mvcc_version_select.sv
rtl/mvcc_slice_update.sv
rtl/mvcc_slice.sv
rtl/mvcc_engine.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x256.sv
tb/mvcc_ref_model.sv
tb/mvcc_tb.sv
